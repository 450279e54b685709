# Targets of the specification that sign-off does not measure (doc/targets.rst)
#   make targets-lanai_port targets-lanai_slr clock-skew flat-timing shift-gates targets-selftest
# Each ends in a line "N passed, M failed" and fails if anything failed. The databases
# and sign-off outputs can be given on the command line, for example
#   make targets-lanai_port TARGETS_PORT_DB=build/lanai_port/3_place.odb

TARGETS_OUT ?= build/targets
TARGETS_PORT_DB ?= build/lanai_port/6_final.odb
TARGETS_SLR_DB ?= build/lanai_slr/6_final.odb
TARGETS_CORNERS ?= SS TT FF
TARGETS_MODES ?= func shift
TARGETS_CHECK = scripts/targets/check.sh
TARGETS_OPENROAD = openroad -no_init -exit -threads 1
TARGETS_STA = sta -no_init -exit

.PHONY: targets-lanai_port targets-lanai_slr clock-skew flat-timing shift-gates targets-selftest

# Sum the tally, print it and fail on any miss
define targets_total
	@awk '{ passed += $$1; failed += $$2 } END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }' $(1)
endef

targets-lanai_port:
	@mkdir -p $(TARGETS_OUT)/lanai_port && rm -f $(TARGETS_OUT)/lanai_port/tally
	@TARGET_DB=$(TARGETS_PORT_DB) $(TARGETS_CHECK) $(TARGETS_OUT)/lanai_port/tally $(TARGETS_OUT)/lanai_port/slvt.log \
	  $(TARGETS_OPENROAD) scripts/targets/slvt.tcl
	@TARGET_DB=$(TARGETS_PORT_DB) $(TARGETS_CHECK) $(TARGETS_OUT)/lanai_port/tally $(TARGETS_OUT)/lanai_port/utilization.log \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl
	$(call targets_total,$(TARGETS_OUT)/lanai_port/tally)

targets-lanai_slr:
	@mkdir -p $(TARGETS_OUT)/lanai_slr && rm -f $(TARGETS_OUT)/lanai_slr/tally
	@for script in slvt channels outline; do \
	  TARGET_DB=$(TARGETS_SLR_DB) $(TARGETS_CHECK) $(TARGETS_OUT)/lanai_slr/tally $(TARGETS_OUT)/lanai_slr/$$script.log \
	    $(TARGETS_OPENROAD) scripts/targets/$$script.tcl; \
	done
	@$(TARGETS_CHECK) $(TARGETS_OUT)/lanai_slr/tally $(TARGETS_OUT)/lanai_slr/ir_split.log tclsh scripts/targets/ir_split.tcl
	$(call targets_total,$(TARGETS_OUT)/lanai_slr/tally)

# One sta session per corner, flat across both levels from the sign-off outputs
clock-skew:
	@mkdir -p $(TARGETS_OUT)/clocks && rm -f $(TARGETS_OUT)/clocks/tally
	@for corner in $(TARGETS_CORNERS); do \
	  TARGET_CORNER=$$corner TARGET_WORK=$(TARGETS_OUT)/work \
	  $(TARGETS_CHECK) $(TARGETS_OUT)/clocks/tally $(TARGETS_OUT)/clocks/$$corner.log \
	    $(TARGETS_STA) scripts/targets/clocks.tcl; \
	done
	$(call targets_total,$(TARGETS_OUT)/clocks/tally)

flat-timing:
	@mkdir -p $(TARGETS_OUT)/timing && rm -f $(TARGETS_OUT)/timing/tally
	@for corner in $(TARGETS_CORNERS); do \
	  for mode in $(TARGETS_MODES); do \
	    TARGET_CORNER=$$corner TARGET_MODE=$$mode TARGET_WORK=$(TARGETS_OUT)/work \
	    $(TARGETS_CHECK) $(TARGETS_OUT)/timing/tally $(TARGETS_OUT)/timing/$$corner-$$mode.log \
	      $(TARGETS_STA) scripts/targets/timing.tcl; \
	  done; \
	done
	$(call targets_total,$(TARGETS_OUT)/timing/tally)

# Shift-mode timing of the partition's registers behind the clock gates that the timer
# takes as stopped, one sta session per corner, from the partition's sign-off outputs;
# it stands in for the pending constrained item of the partition (scripts/targets/shift_gates.tcl)
shift-gates:
	@mkdir -p $(TARGETS_OUT)/shift_gates && rm -f $(TARGETS_OUT)/shift_gates/tally
	@for corner in $(TARGETS_CORNERS); do \
	  TARGET_CORNER=$$corner TARGET_WORK=$(TARGETS_OUT)/work \
	  $(TARGETS_CHECK) $(TARGETS_OUT)/shift_gates/tally $(TARGETS_OUT)/shift_gates/$$corner.log \
	    $(TARGETS_STA) scripts/targets/shift_gates.tcl; \
	done
	$(call targets_total,$(TARGETS_OUT)/shift_gates/tally)

# Every script on inputs of tests/cases/targets, once passing and once failing
TARGETS_CASE = $(TARGETS_OUT)/selftest
TARGETS_TALLY = $(TARGETS_CASE)/tally
targets_good = $(TARGETS_CHECK) $(TARGETS_TALLY) $(TARGETS_CASE)/$(1).log
targets_bad = $(TARGETS_CHECK) --expect-fail $(TARGETS_TALLY) $(TARGETS_CASE)/$(1).log
targets_flat = TARGET_SDC=tests/cases/targets/flat.sdc TARGET_WORK=$(TARGETS_CASE)/work \
  TOP_NETLIST=$(TARGETS_CASE)/$(1)/lanai_slr.v PORT_NETLIST=$(TARGETS_CASE)/$(1)/lanai_port.v \
  TOP_SPEF_DIR=$(TARGETS_CASE)/$(1)/top PORT_SPEF_DIR=$(TARGETS_CASE)/$(1)/port

shift_gates_case = PORT_NETLIST=tests/cases/targets/shift_gates/$(1) TARGET_SDC=tests/cases/targets/shift_gates/$(2) \
  TARGET_TOP=gate_case TARGET_SPEF=0 TARGET_WORK=$(TARGETS_CASE)/work

targets-selftest:
	@rm -rf $(TARGETS_CASE) && mkdir -p $(TARGETS_CASE)
	@for layout in port_good port_bad top_good top_wide top_tall; do \
	  TARGET_CASE=$(TARGETS_CASE) TARGET_LAYOUT=$$layout $(TARGETS_OPENROAD) tests/cases/targets/layout_case.tcl \
	    > $(TARGETS_CASE)/$$layout.build.log 2>&1 || { echo "FAIL building $$layout"; exit 1; }; \
	done
	@for variant in good late; do \
	  tclsh tests/cases/targets/flat_case.tcl $(TARGETS_CASE)/$$variant $$variant || exit 1; \
	done
	@for script in slvt utilization; do \
	  TARGET_DB=$(TARGETS_CASE)/port_good.odb $(call targets_good,$$script-good) $(TARGETS_OPENROAD) scripts/targets/$$script.tcl; \
	  TARGET_DB=$(TARGETS_CASE)/port_bad.odb $(call targets_bad,$$script-bad) $(TARGETS_OPENROAD) scripts/targets/$$script.tcl; \
	done
	@for script in channels outline; do \
	  TARGET_DB=$(TARGETS_CASE)/top_good.odb $(call targets_good,$$script-good) $(TARGETS_OPENROAD) scripts/targets/$$script.tcl; \
	done
	@TARGET_DB=$(TARGETS_CASE)/top_wide.odb $(call targets_bad,channels-wide) $(TARGETS_OPENROAD) scripts/targets/channels.tcl
	@TARGET_DB=$(TARGETS_CASE)/top_tall.odb $(call targets_bad,outline-tall) $(TARGETS_OPENROAD) scripts/targets/outline.tcl
	@TARGET_DB=$(TARGETS_CASE)/none.odb $(call targets_bad,slvt-missing) $(TARGETS_OPENROAD) scripts/targets/slvt.tcl
	@for case in good over early; do \
	  if [ $$case = good ]; then check="$(call targets_good,ir_split-$$case)"; else check="$(call targets_bad,ir_split-$$case)"; fi; \
	  $$check tclsh scripts/targets/ir_split.tcl tests/cases/targets/ir_$$case/lanai_port.json tests/cases/targets/ir_$$case/lanai_slr.json; \
	done
	@$(call targets_flat,good) $(call targets_good,clocks-good) $(TARGETS_STA) scripts/targets/clocks.tcl
	@$(call targets_flat,late) $(call targets_bad,clocks-late) $(TARGETS_STA) scripts/targets/clocks.tcl
	@$(call targets_flat,good) $(call targets_good,timing-good) $(TARGETS_STA) scripts/targets/timing.tcl
	@$(call targets_flat,late) $(call targets_bad,timing-late) $(TARGETS_STA) scripts/targets/timing.tcl
	@$(call targets_flat,good) PORT_SPEF_DIR=$(TARGETS_CASE)/none $(call targets_bad,timing-no-parasitics) \
	  $(TARGETS_STA) scripts/targets/timing.tcl
	@$(call shift_gates_case,held.v,shift.sdc) $(call targets_good,shift_gates-good) $(TARGETS_STA) scripts/targets/shift_gates.tcl
	@$(call shift_gates_case,held.v,tight.sdc) $(call targets_bad,shift_gates-hold) $(TARGETS_STA) scripts/targets/shift_gates.tcl
	@$(call shift_gates_case,open.v,shift.sdc) $(call targets_bad,shift_gates-none-held) $(TARGETS_STA) scripts/targets/shift_gates.tcl
	@$(call shift_gates_case,held.v,shift.sdc) TARGET_SPEF=1 PORT_SPEF_DIR=$(TARGETS_CASE)/none \
	  $(call targets_bad,shift_gates-no-parasitics) $(TARGETS_STA) scripts/targets/shift_gates.tcl
	$(call targets_total,$(TARGETS_TALLY))
