# Protocol models and the port reference model

MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
MODEL_PYTHON ?= python3

# name:model:constant overrides:result. A result of "pass" must end with no
# error; any other word must appear in the error that the run reports.
MODEL_RUNS := \
	link:link::pass \
	pipeline:pipeline::pass \
	pipeline_squeeze:pipeline:PHY_SQUEEZE=true,CHECK_PROGRESS=false:pass \
	pipeline_wide:pipeline:WINDOW=4,TABLE=4,SEQ_MOD=16,TAG_MOD=32,CHECK_PROGRESS=false:pass

# Each design decision taken away again, with the error it must produce
MODEL_COUNTEREXAMPLES := \
	link_no_timer:link:TIMER=false,LOSSY=false,CORRUPT_HEADS=false:deadlock \
	link_lossy_no_timer:link:TIMER=false:deadlock \
	link_ack_errors:link:CORRUPT_ACKS=true:aliases \
	link_large_table:link:TABLE=4:duplicate \
	pipeline_no_rollback:pipeline:ROLLBACK=false:twice \
	pipeline_no_lane_kill:pipeline:KILL_LATER_LANE=false:twice \
	pipeline_early_reack:pipeline:PHY_SQUEEZE=true,CHECK_PROGRESS=false,RE_ACK_CHECKED=false:seen \
	pipeline_replay_from_pair:pipeline:REPLAY_FROM_HEAD=false:outside \
	pipeline_no_odd_write:pipeline:ODD_FLIT_ALONE=false:differs \
	pipeline_packer_drops_odd:pipeline:PACKER_KEEPS_ODD=false:differs \
	pipeline_replay_mid_packet:pipeline:FINISH_PACKET=false:inside \
	pipeline_no_head_reserve:pipeline:HEAD_RESERVE=false:violated \
	pipeline_window_in_flits:pipeline:WINDOW=4,TABLE=4,SEQ_MOD=16,TAG_MOD=32,CHECK_PROGRESS=false,WINDOW_IN_PAIRS=false,HEAD_RESERVE=false:overwrites

.PHONY: model model-test

model:
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@failed=0; \
	: > $(MODEL_DIR)/summary.txt; \
	for run in $(MODEL_RUNS) $(MODEL_COUNTEREXAMPLES); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  source=$$(echo $$run | cut -d: -f2); \
	  overrides=$$(echo $$run | cut -d: -f3); \
	  expect=$$(echo $$run | cut -d: -f4); \
	  cp model/$$source.m $(MODEL_DIR)/$$name.m; \
	  for setting in $$(echo $$overrides | tr , ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$constant: " $(MODEL_DIR)/$$name.m || { echo "$$name: no constant $$constant"; failed=1; continue 2; }; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  if ! rumur --threads $(MODEL_THREADS) --pack-state off --colour off --quiet --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m \
	     || ! cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; then \
	    echo "$$name: does not build"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 </dev/null; \
	  code=$$?; seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log | tail -n 1 | cut -d' ' -f1); \
	  if [ $$code -eq 124 ]; then \
	    verdict="FAIL (time-out after $(MODEL_TIMEOUT) s)"; failed=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$$name.log; then verdict=pass; \
	    else verdict="FAIL (error found, see $(MODEL_DIR)/$$name.log)"; failed=1; fi; \
	  else \
	    if [ $$code -ne 0 ] && grep -q "error(s) found" $(MODEL_DIR)/$$name.log \
	       && sed -n '/error trace for\|violated/,+3p' $(MODEL_DIR)/$$name.log | grep -q "$$expect"; then \
	      verdict="pass (counterexample: $$expect)"; \
	    else verdict="FAIL (expected a counterexample with '$$expect')"; failed=1; fi; \
	  fi; \
	  printf '%-28s %9s states %4d s  %s\n' $$name "$${states:-?}" $$seconds "$$verdict" | tee -a $(MODEL_DIR)/summary.txt; \
	done; \
	exit $$failed

model-test:
	$(MODEL_PYTHON) -m pytest -q model/test_lanai_port.py
