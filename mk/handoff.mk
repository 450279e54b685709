# Hand-off views of each level for chip integration (doc/integration.rst, Hand-off views)
#   make handoff                 both levels, partition first
#   make handoff-lanai_port      one level, into build/handoff/lanai_port
# The views are made from the files a level's flow has left, and no flow stage is run.
# HANDOFF_STAGE=5_1_grt HANDOFF_GDS=0 makes a development set from an earlier
# database, which its manifest marks as not for integration.
#   make clock-plan              the clock plan document from the current build

HANDOFF_STAGE ?= 6_final
# Folder of the level's databases, the flow's build folder unless given
HANDOFF_SOURCE ?=
HANDOFF_GDS ?= 1
HANDOFF_THREADS ?= 2
HANDOFF_OUT ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -exit -threads $(HANDOFF_THREADS)

handoff_source = $(or $(HANDOFF_SOURCE),$(call flow_build,$(1)))

# The top's hand-off reads the partition's views from the partition's hand-off.
HANDOFF_PARTITION_DIR ?= $(abspath $(HANDOFF_OUT)/lanai_port)
handoff_env = BLOCK=$(1) BUILD_DIR=$(call handoff_source,$(1)) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
  HANDOFF_STAGE=$(HANDOFF_STAGE) FLOW_THREADS=$(HANDOFF_THREADS) PARTITION_DIR=$(HANDOFF_PARTITION_DIR) \
  CLOCK_PLAN_DATA=$(HANDOFF_OUT)/clock_plan/$(1)

# An input that is missing or empty stops the hand-off.
handoff_need = test -s $(2) || { echo "handoff-$(1): $(2) is missing or empty$(if $(3),; $(3))"; exit 1; }

# One tool session with its log. The hand-off's own lines are printed, and on failure
# the last errors, and the snippet's status is false. It is expanded inside
# handoff_level, hence the doubled dollars.
define handoff_step
log=$(HANDOFF_OUT)/log/$(1)_$(2).log; \
if $(call handoff_env,$(1)) $(3) > $$$$log 2>&1; then \
  grep -E '^(handoff|HANDOFF-FAIL)' $$$$log || true; \
  echo "handoff-$(1): $(2) done"; \
else \
  grep -E '^(handoff|HANDOFF-FAIL|FLOW-ERROR)|ERROR|Error' $$$$log | tail -12; \
  echo "handoff-$(1): $(2) failed, see $$$$log"; \
  false; \
fi
endef

# Clock latency of one level, one session for each mode and corner. The partition's
# sessions also write its latency views, which the top's sessions read.
define handoff_clock_plan
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_step,$(1),clock_plan_$$$${mode}_$$$$corner,HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner \
      $(HANDOFF_OPENROAD) flow/lib/handoff_clock_plan.tcl) || exit 1; \
  done; \
done
endef

define handoff_level
.PHONY: handoff-$(1) clock-plan-$(1)
handoff-$(1):
	@$(call handoff_need,$(1),$(call handoff_source,$(1))/$(HANDOFF_STAGE).odb)
	@$(call handoff_need,$(1),$(call handoff_source,$(1))/$(HANDOFF_STAGE).v)
ifeq ($(1),lanai_slr)
	@$(call handoff_need,$(1),$(HANDOFF_OUT)/lanai_port/manifest.txt,make handoff-lanai_port first)
endif
ifeq ($(HANDOFF_GDS),1)
	@$(call handoff_need,$(1),$(call handoff_source,$(1))/$(HANDOFF_STAGE).gds,the gds stage writes only 6_final.gds and HANDOFF_GDS=0 makes a development set without it)
else
	@echo "handoff-$(1): development run without GDS (HANDOFF_GDS=$(HANDOFF_GDS))"
endif
	@rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/clock_plan/$(1) $(HANDOFF_OUT)/log/$(1)_*
	@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/clock_plan/$(1) $(HANDOFF_OUT)/log
	@cp $(call handoff_source,$(1))/$(HANDOFF_STAGE).v $(HANDOFF_OUT)/$(1)/$(1).v
ifeq ($(HANDOFF_GDS),1)
	@cp $(call handoff_source,$(1))/$(HANDOFF_STAGE).gds $(HANDOFF_OUT)/$(1)/$(1).gds
endif

# Views
	@$(call handoff_step,$(1),layout,$(HANDOFF_OPENROAD) flow/lib/handoff_layout.tcl) || exit 1
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_step,$(1),timing_$$$$corner,HANDOFF_CORNER=$$$$corner $(HANDOFF_OPENROAD) flow/lib/handoff_timing.tcl) || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,$(1),sdc_$$$$mode,HANDOFF_MODE=$$$$mode $(HANDOFF_OPENROAD) flow/lib/handoff_sdc.tcl) || exit 1; \
	done
	@$(call handoff_clock_plan,$(1))
	@$(call handoff_step,$(1),clock_plan,CLOCK_PLAN_RUN="$(CLOCK_PLAN_RUN)" $$$$PYTHON_EXE flow/lib/clock_plan.py $(HANDOFF_OUT)/$(1)/clock_plan.rst \
	  "$(1) clock plan" "make handoff-$(1) HANDOFF_STAGE=$(HANDOFF_STAGE)" \
	  $(1) $(HANDOFF_OUT)/clock_plan/$(1) $(HANDOFF_OUT)/log/$(1)_layout.log) || exit 1

# Checks
# Every check runs, and the target fails after the last one if any failed.
	@failed=0; \
	$(call handoff_step,$(1),check_views,$(HANDOFF_STA) flow/lib/handoff_check.tcl) || failed=$$$$((failed + 1)); \
	$(call handoff_step,$(1),check_lef,$(HANDOFF_OPENROAD) flow/lib/handoff_check_lef.tcl) || failed=$$$$((failed + 1)); \
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,$(1),check_sdc_$$$$mode,HANDOFF_MODE=$$$$mode $(HANDOFF_STA) flow/lib/handoff_check_sdc.tcl) \
	    || failed=$$$$((failed + 1)); \
	done; \
	$(if $(filter 1,$(HANDOFF_GDS)),$(call handoff_step,$(1),check_gds,$$$$PYTHON_EXE -c "$(handoff_gds_check)" \
	  $(HANDOFF_OUT)/$(1)/$(1).gds $(1)) || failed=$$$$((failed + 1));) \
	if [ $$$$failed -gt 0 ]; then echo "handoff-$(1): $$$$failed checks failed"; exit 1; fi

# The manifest is written only for a checked set, and the top's hand-off looks for it.
	@$(call handoff_step,$(1),manifest,tclsh flow/lib/handoff_manifest.tcl $(1) $(HANDOFF_OUT)/$(1) \
	  $(HANDOFF_STAGE) $(HANDOFF_GDS) $(HANDOFF_OUT)/log/$(1)_layout.log) || exit 1
	@cat $(HANDOFF_OUT)/$(1)/manifest.txt

# Parasitics and clock latency alone, for the clock plan document
clock-plan-$(1):
	@$(call handoff_need,$(1),$(call handoff_source,$(1))/$(HANDOFF_STAGE).odb)
	@rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/clock_plan/$(1) $(HANDOFF_OUT)/log/$(1)_*
	@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_OUT)/clock_plan/$(1) $(HANDOFF_OUT)/log
	@$(call handoff_step,$(1),layout,$(HANDOFF_OPENROAD) flow/lib/handoff_layout.tcl) || exit 1
	@$(call handoff_clock_plan,$(1))
endef

# The GDS holds one top cell, named after the level.
handoff_gds_check = import sys, klayout.db as db; \
layout = db.Layout(); layout.read(sys.argv[1]); \
names = [cell.name for cell in layout.top_cells()]; \
print('handoff: GDS top cells', len(names), names[:4]); \
sys.exit(0 if names == [sys.argv[2]] else 1)

$(eval $(call handoff_level,lanai_port))
$(eval $(call handoff_level,lanai_slr))

.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory handoff-lanai_port
	@$(MAKE) --no-print-directory handoff-lanai_slr

# Clock plan document from the flow's databases, the partition first
#   make clock-plan CLOCK_PLAN_LEVELS=lanai_port HANDOFF_STAGE=4_cts
# The top's sessions take the partition's views and latency from its abstract, as the
# top's flow does. A level left out of CLOCK_PLAN_LEVELS is listed as not measured, and
# CLOCK_PLAN_RUN names the run record that the figures belong to, as in "run N".
CLOCK_PLAN_LEVELS ?= lanai_port lanai_slr
CLOCK_PLAN_RUN ?=
CLOCK_PLAN_OUT ?= build/clock-plan
CLOCK_PLAN_DOC ?= doc/clock_plan.rst
clock_plan_measured = $(if $(filter $(1),$(CLOCK_PLAN_LEVELS)),$(CLOCK_PLAN_OUT)/clock_plan/$(1) \
  $(CLOCK_PLAN_OUT)/log/$(1)_layout.log,- -)

.PHONY: clock-plan
clock-plan:
	@for level in $(filter lanai_port lanai_slr,$(CLOCK_PLAN_LEVELS)); do \
	  $(MAKE) --no-print-directory clock-plan-$$level HANDOFF_OUT=$(CLOCK_PLAN_OUT) \
	    HANDOFF_PARTITION_DIR=$(abspath $(call flow_build,lanai_port)) || exit 1; \
	done
	@CLOCK_PLAN_RUN="$(CLOCK_PLAN_RUN)" $$PYTHON_EXE flow/lib/clock_plan.py $(CLOCK_PLAN_DOC) "Lanai-SLR clock plan" \
	  "make clock-plan CLOCK_PLAN_LEVELS='$(CLOCK_PLAN_LEVELS)' HANDOFF_STAGE=$(HANDOFF_STAGE)" \
	  lanai_port $(call clock_plan_measured,lanai_port) lanai_slr $(call clock_plan_measured,lanai_slr)
