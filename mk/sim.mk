# Four-state simulation of the RTL and scan shift simulation of the netlists

SIM_DIR := build/h-sim
SIM_PYTHON ?= python3
SIM_THREADS := 4

.PHONY: four-state scan-flush scan-flush-cases

# FOUR_STATE_PATCH applies a patch to a scratch copy of the RTL first.
four-state:
	$(SIM_PYTHON) scripts/four_state.py --out $(SIM_DIR)/four_state \
	  $(if $(FOUR_STATE_PATCH),--patch $(FOUR_STATE_PATCH))

# The top reads the partition netlist of PORT_STAGE beside its own.
LEVEL ?=
STAGE ?= 6_final
PORT_STAGE ?= $(STAGE)
SCAN_SIMULATOR ?= verilator

scan-flush:
	@test -n "$(LEVEL)" || { echo "scan-flush needs LEVEL=lanai_port or LEVEL=lanai_slr"; exit 1; }
	$(SIM_PYTHON) scripts/scan_flush.py --level $(LEVEL) --stage $(STAGE) \
	  --partition-netlist build/lanai_port/$(PORT_STAGE).v --simulator $(SCAN_SIMULATOR) \
	  --threads $(SIM_THREADS) --out $(SIM_DIR)/scan_flush/$(LEVEL)-$(STAGE)

# The hand-written cases: name, level, netlist, partition netlist, chain file, expected verdict
SCAN_CASES := tests/cases/scan_flush
SCAN_CASE_LIST := \
	port:lanai_port:port.v::port_chains.txt:pass \
	port_long:lanai_port:port.v::port_chains_long.txt:fail \
	port_short:lanai_port:port.v::port_chains_short.txt:fail \
	port_parity:lanai_port:port.v::port_chains_parity.txt:fail \
	port_broken:lanai_port:port_broken.v::port_chains.txt:fail \
	top:lanai_slr:top.v:port.v:top_chains.txt:pass \
	top_short:lanai_slr:top.v:port.v:top_chains_short.txt:fail

scan-flush-cases:
	@failed=0; \
	for entry in $(SCAN_CASE_LIST); do \
	  IFS=: read -r name level netlist partition chains expected <<< "$$entry"; \
	  log=$(SIM_DIR)/scan_flush/cases/$$name.log; \
	  mkdir -p $(SIM_DIR)/scan_flush/cases; \
	  if $(SIM_PYTHON) scripts/scan_flush.py --level $$level --netlist $(SCAN_CASES)/$$netlist \
	    $${partition:+--partition-netlist $(SCAN_CASES)/$$partition} --chains $(SCAN_CASES)/$$chains \
	    --simulator $(SCAN_SIMULATOR) --threads $(SIM_THREADS) --out $(SIM_DIR)/scan_flush/cases/$$name \
	    > $$log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  if [ $$verdict = $$expected ]; then \
	    echo "as expected  $$name: $$verdict, $$(grep -m 1 FAIL, $$log || tail -n 1 $$log)"; \
	  else \
	    echo "UNEXPECTED   $$name: $$verdict, expected $$expected (see $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
