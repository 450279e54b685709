# Lanai-SLR: build, test and sign-off entry points
# Each area adds its own targets in mk/<area>.mk.

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6
CI_DIR := build/ci
CI_STEP_SECONDS := 3600

.DEFAULT_GOAL := help
.PHONY: help ci signoff signoff-lanai_port signoff-lanai_slr scan-flush-lanai_port scan-flush-lanai_slr \
  rtl-signoff-lanai_port rtl-signoff-lanai_slr early-lanai_port early-lanai_slr \
  floorplan-check-lanai_port floorplan-check-lanai_slr

help:
	@echo "make ci                    the CI run: RTL sign-off checks, partition placement, early sign-off"
	@echo "                           of both levels, floorplan check and model tests"
	@echo "make rtl-signoff-LEVEL     signoff lock, design, bench and mutant checks of lanai_port or lanai_slr"
	@echo "make early-LEVEL           signoff constraint checks on the placed partition or the synthesized top"
	@echo "make signoff               both levels rebuilt to GDS, the sign-off command on each, and the"
	@echo "                           project's own scripts (four-state, scan flush, targets, flat timing,"
	@echo "                           shift-mode timing behind the clock gates that the timer takes as stopped)"
	@echo "make four-state            four-state reset simulation of the top RTL (mk/sim.mk)"
	@echo "make targets-selftest      each target script seen failing on a bad input (mk/targets.mk)"
	@echo "make bench                 the testbench on the RTL (mk/bench.mk)"
	@echo "make place-lanai_port      the flow through placement (mk/flow.mk)"
	@echo "make floorplan-check-LEVEL floorplan targets on the placed partition, or the top's supply straps"
	@echo "                           clear of the partitions' pin rows on its floorplan"

-include mk/*.mk

# Sign-off checks that need only the sources
rtl-signoff-lanai_slr:
	$(SIGNOFF) run signoff/lanai_slr.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff-ci/slr

rtl-signoff-lanai_port:
	$(SIGNOFF) run signoff/lanai_port.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff-ci/port

# Constraints and taps before routing
early-lanai_port: global-place-lanai_port
	$(SIGNOFF) run signoff/lanai_port.toml -j $(SIGNOFF_CORES) --early build/lanai_port/3_1_global.odb \
	  --out build/signoff-ci/port-early

early-lanai_slr: synth-lanai_slr
	$(SIGNOFF) run signoff/lanai_slr.toml -j $(SIGNOFF_CORES) --early build/lanai_slr/1_synth.v \
	  --out build/signoff-ci/slr-early

# Floorplan and scan targets on the placed partition
floorplan-check-lanai_port: global-place-lanai_port
	BLOCK=lanai_port CHECK_DB=build/lanai_port/3_1_global.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Top supply straps clear of the partitions' pin rows
floorplan-check-lanai_slr: floorplan-lanai_slr
	CHECK_DB=$(call flow_build,lanai_slr)/2_floorplan.odb openroad -no_init -exit scripts/check_strap_clearance.tcl

# Full sign-off, partition first because the top takes its views and its verdict. Every
# step runs even when an earlier one fails, and the run ends with the count of both.
SIGNOFF_DIR := build/signoff-run
SIGNOFF_STEPS := signoff-lanai_port signoff-lanai_slr four-state scan-flush-lanai_port scan-flush-lanai_slr \
  targets-lanai_port targets-lanai_slr floorplan-check-lanai_slr clock-skew flat-timing shift-gates

signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    echo "PASS $$step" | tee -a $(SIGNOFF_DIR)/results.txt; \
	  else \
	    echo "FAIL $$step, see $(SIGNOFF_DIR)/$$step.log" | tee -a $(SIGNOFF_DIR)/results.txt; \
	  fi; \
	done
	@passed=$$(grep -c '^PASS ' $(SIGNOFF_DIR)/results.txt); \
	failed=$$(grep -c '^FAIL ' $(SIGNOFF_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

scan-flush-lanai_port: gds-lanai_port
	$(MAKE) --no-print-directory scan-flush LEVEL=lanai_port

scan-flush-lanai_slr: gds-lanai_slr
	$(MAKE) --no-print-directory scan-flush LEVEL=lanai_slr

signoff-lanai_port: gds-lanai_port
	$(SIGNOFF) run signoff/lanai_port.toml -j $(SIGNOFF_CORES)

signoff-lanai_slr: gds-lanai_slr signoff-lanai_port
	$(SIGNOFF) run signoff/lanai_slr.toml -j $(SIGNOFF_CORES)

# CI
# Three lanes run side by side: the top's source checks, the partition's source checks with
# the four-state simulation and the self-tests of the project's own scripts, and the
# partition's layout with the testbench from random starts. Mutants take most of a source
# lane. Each step is a make target with its log in build/ci, and a failed step does not stop
# the others. A step that runs past an hour is stopped and counts as failed.
CI_SOURCE_STEPS := rtl-signoff-lanai_slr model-test early-lanai_slr
CI_PORT_STEPS := rtl-signoff-lanai_port four-state scan-flush-cases targets-selftest crossings-selftest coverage
CI_LAYOUT_STEPS := global-place-lanai_port early-lanai_port floorplan-check-lanai_port bench-random

define ci_lane
	for step in $(1); do \
	  start=$$SECONDS; \
	  if timeout $(CI_STEP_SECONDS) $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "PASS $$step ($$((SECONDS - start)) s)" | tee -a $(CI_DIR)/results.txt; \
	  else \
	    echo "FAIL $$step ($$((SECONDS - start)) s), last lines of $(CI_DIR)/$$step.log:" | tee -a $(CI_DIR)/results.txt; \
	    tail -n 25 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	  fi; \
	done
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@( $(call ci_lane,$(CI_SOURCE_STEPS)) ) & \
	( $(call ci_lane,$(CI_PORT_STEPS)) ) & \
	( $(call ci_lane,$(CI_LAYOUT_STEPS)) ) & \
	wait
	@steps=$$(echo $(CI_SOURCE_STEPS) $(CI_PORT_STEPS) $(CI_LAYOUT_STEPS) | wc -w); \
	passed=$$(grep -c '^PASS ' $(CI_DIR)/results.txt); \
	failed=$$((steps - passed)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
