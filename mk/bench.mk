# Top-level testbench on the RTL, with Verilator

BENCH_DIR ?= build/bench
BENCH_TESTS := workload workload_one_vc workload_random_vc crc_late replay_window replay_release_all poison credits \
  credits_ceiling replay_one_credit reset_core reset_half reset_quarter ring_reset replay_timer replay_ack_expiry registers
BENCH_DEPTH_TESTS := workload workload_one_vc workload_random_vc credits_ceiling reset_quarter registers
BENCH_DEPTHS := 8 15
BENCH_PLUSARGS :=
BENCH_SOURCES := tb/fakeram7_256x256.v tb/lanai_slr_tb.sv
BENCH_PERIOD_NS := 0.941
BENCH_JOBS := 4
BENCH_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module lanai_slr_tb -j $(BENCH_JOBS)

.PHONY: bench bench-depths

# $(1) build folder, $(2) RTL folder
define bench_build
	rm -rf $(1)/obj $(1)/logs
	mkdir -p $(1)/logs
	verilator $(BENCH_FLAGS) -Mdir $(1)/obj -o Vlanai_slr_tb $(BENCH_SOURCES) $(2)/*.v \
	  > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) tests, $(3) extra plusargs. A run passes only when its last line before
# Verilator's closing report is BENCH PASS, and it printed no BENCH FAIL or error.
define bench_run
	printf '%s\n' $(2) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  '$(1)/obj/Vlanai_slr_tb +test={} $(3) +period_ns=$(BENCH_PERIOD_NS) > $(1)/logs/{}.log 2>&1; true'
	for test in $(2); do \
	  log=$(1)/logs/$$test.log; \
	  last=$$(sed '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/,$$d' $$log | grep -v '^FIGURE \|^ *$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test: $$(grep -m 1 'BENCH FAIL\|%Error' $$log || tail -n 1 $$log)"; \
	  fi; \
	done | tee $(1)/summary.txt
	@echo "Figures:"; \
	grep -H "^FIGURE" $(1)/logs/*.log | sed 's|.*/\(.*\)\.log:|  \1 |' || true
endef

bench:
	$(call bench_build,$(BENCH_DIR),rtl)
	$(call bench_run,$(BENCH_DIR),$(BENCH_TESTS),$(BENCH_PLUSARGS))
	! grep -q "^FAIL" $(BENCH_DIR)/summary.txt

# The depth is set in a copy of the RTL, because Verilator overrides parameters of the top
# module only, and the testbench is the top here. The partition holds the buffer, and the top
# may pass the depth down as well, so both defaults are set.
BENCH_DEPTH_PARAM := parameter[[:space:]]+BUFFER_FLITS[[:space:]]*=[[:space:]]*

bench-depths:
	for depth in $(BENCH_DEPTHS); do \
	  mkdir -p $(BENCH_DIR)/depth$$depth/rtl; \
	  cp rtl/*.v $(BENCH_DIR)/depth$$depth/rtl/; \
	  sed -i -E "s/($(BENCH_DEPTH_PARAM))[0-9]+/\1$$depth/" \
	    $(BENCH_DIR)/depth$$depth/rtl/lanai_port.v $(BENCH_DIR)/depth$$depth/rtl/lanai_slr.v; \
	  grep -Eq "$(BENCH_DEPTH_PARAM)$$depth\b" $(BENCH_DIR)/depth$$depth/rtl/lanai_port.v \
	    || { echo "BUFFER_FLITS of lanai_port not set to $$depth"; exit 1; }; \
	  ! grep -E "$(BENCH_DEPTH_PARAM)[0-9]+" $(BENCH_DIR)/depth$$depth/rtl/lanai_slr.v | grep -Evq "=[[:space:]]*$$depth\b" \
	    || { echo "BUFFER_FLITS of lanai_slr not set to $$depth"; exit 1; }; \
	done
	$(call bench_build,$(BENCH_DIR)/depth8,$(BENCH_DIR)/depth8/rtl)
	$(call bench_run,$(BENCH_DIR)/depth8,$(BENCH_DEPTH_TESTS),+buffer_flits=8 $(BENCH_PLUSARGS))
	$(call bench_build,$(BENCH_DIR)/depth15,$(BENCH_DIR)/depth15/rtl)
	$(call bench_run,$(BENCH_DIR)/depth15,$(BENCH_DEPTH_TESTS),+buffer_flits=15 $(BENCH_PLUSARGS))
	! grep -q "^FAIL" $(BENCH_DIR)/depth8/summary.txt $(BENCH_DIR)/depth15/summary.txt
