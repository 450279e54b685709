# Vertical crossings of the partition, counted from its routing guides (runs/r16_port_vertical_tracks.rst)
#   make crossings-lanai_port [CROSSINGS_DIR=build/lanai_port] [CROSSINGS_LINES=90,170,210]
#   make crossings-trial [TRIAL=north TRIAL_CELLS_PATTERN='^u_tx/(?!seq/)' TRIAL_BOX="1.08 150 73.386 260.01"]
#   make crossings-selftest

CROSSINGS_DIR ?= build/lanai_port
CROSSINGS_OUT ?= build/crossings
CROSSINGS_LINES ?= 90,170,210
CROSSINGS_SCRIPTS = scripts/crossings

.PHONY: crossings-lanai_port crossings-trial crossings-selftest

crossings-lanai_port:
	@mkdir -p $(CROSSINGS_OUT)
	CROSSINGS_DB=$(CROSSINGS_DIR)/5_1_grt.odb CROSSINGS_OUT=$(CROSSINGS_OUT)/5_1_grt.netlist \
	  openroad -no_init -exit -threads 1 $(CROSSINGS_SCRIPTS)/netlist.tcl
	$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_OUT)/5_1_grt.netlist $(CROSSINGS_DIR)/route.guide \
	  --lines $(CROSSINGS_LINES) --groups 30 | tee $(CROSSINGS_OUT)/crossings.txt
	$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/markers.py $(CROSSINGS_DIR)/5_route_drc.rpt $(CROSSINGS_OUT)/5_1_grt.netlist \
	  $(CROSSINGS_DIR)/route.guide | tee $(CROSSINGS_OUT)/markers.txt

# Global placement and route of the partition from its floorplan, with one region if a
# pattern of cell names is given, and the crossings on lines 10 um apart
TRIAL ?= base
TRIAL_DIR = $(CROSSINGS_OUT)/trials
crossings-trial:
	@mkdir -p $(TRIAL_DIR)
	cp $(CROSSINGS_DIR)/2_floorplan.odb $(TRIAL_DIR)/2_floorplan.odb
	CROSSINGS_DB=$(TRIAL_DIR)/2_floorplan.odb CROSSINGS_OUT=$(TRIAL_DIR)/2_floorplan.netlist \
	  openroad -no_init -exit -threads 1 $(CROSSINGS_SCRIPTS)/netlist.tcl
	$(if $(TRIAL_CELLS_PATTERN),$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/band.py $(TRIAL_DIR)/2_floorplan.netlist \
	  '$(TRIAL_CELLS_PATTERN)' --names > $(TRIAL_DIR)/$(TRIAL).cells)
	BLOCK=lanai_port BUILD_DIR=$(TRIAL_DIR) TRIAL=$(TRIAL) \
	  TRIAL_CELLS="$(if $(TRIAL_CELLS_PATTERN),$(TRIAL_DIR)/$(TRIAL).cells)" TRIAL_BOX="$(TRIAL_BOX)" \
	  openroad -no_init -exit -threads $(FLOW_THREADS) $(CROSSINGS_SCRIPTS)/place_trial.tcl > $(TRIAL_DIR)/$(TRIAL).place.log
	BLOCK=lanai_port BUILD_DIR=$(TRIAL_DIR) TRIAL=$(TRIAL) \
	  openroad -no_init -exit -threads $(FLOW_THREADS) $(CROSSINGS_SCRIPTS)/route_trial.tcl > $(TRIAL_DIR)/$(TRIAL).route.log
	CROSSINGS_DB=$(TRIAL_DIR)/$(TRIAL)_grt.odb CROSSINGS_OUT=$(TRIAL_DIR)/$(TRIAL)_grt.netlist \
	  openroad -no_init -exit -threads 1 $(CROSSINGS_SCRIPTS)/netlist.tcl
	$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(TRIAL_DIR)/$(TRIAL)_grt.netlist $(TRIAL_DIR)/$(TRIAL).guide \
	  --profile 10 | tee $(TRIAL_DIR)/$(TRIAL).profile.txt

# A small case with known counts, then each script on a bad input, which must fail
CROSSINGS_CASES = tests/cases/crossings
crossings-selftest:
	@mkdir -p $(CROSSINGS_OUT)
	@$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/tiny.guide \
	  --lines 30,70 > $(CROSSINGS_OUT)/tiny.txt
	@grep -q "^== y = 70 um: M3 1 M5 1 total 2, nets 1$$" $(CROSSINGS_OUT)/tiny.txt \
	  && grep -q "1 where one net crosses again" $(CROSSINGS_OUT)/tiny.txt \
	  && echo "PASS crossings tiny case" || { echo "FAIL crossings tiny case, see $(CROSSINGS_OUT)/tiny.txt"; exit 1; }
	@$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/tiny.guide \
	  --profile 10 | grep -q "^max 2 mean 1 over 9 lines$$" \
	  && echo "PASS crossings tiny profile" || { echo "FAIL crossings tiny profile"; exit 1; }
	@! $$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/open.guide \
	  && echo "PASS crossings fails on a cut guide"
	@! $$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/missing.guide \
	  && echo "PASS crossings fails on a missing guide"
	@! $$PYTHON_EXE $(CROSSINGS_SCRIPTS)/markers.py $(CROSSINGS_CASES)/unparsed_drc.rpt $(CROSSINGS_CASES)/tiny.netlist \
	  $(CROSSINGS_CASES)/tiny.guide && echo "PASS markers fails on an unparsed report line"
	@! CROSSINGS_DB=$(CROSSINGS_CASES)/missing.odb CROSSINGS_OUT=$(CROSSINGS_OUT)/missing.netlist \
	  openroad -no_init -exit -threads 1 $(CROSSINGS_SCRIPTS)/netlist.tcl \
	  && echo "PASS netlist fails on a missing database"
