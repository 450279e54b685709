# Vertical crossings of the partition, counted from its routing guides (runs/r16_port_vertical_tracks.rst)
#   make crossings-lanai_port [CROSSINGS_DIR=build/lanai_port] [CROSSINGS_LINES=90,170,210]
#   make crossings-selftest

CROSSINGS_DIR ?= build/lanai_port
CROSSINGS_OUT ?= build/crossings
CROSSINGS_LINES ?= 90,170,210
CROSSINGS_SCRIPTS = scripts/crossings

.PHONY: crossings-lanai_port crossings-selftest

crossings-lanai_port:
	@mkdir -p $(CROSSINGS_OUT)
	CROSSINGS_DB=$(CROSSINGS_DIR)/5_1_grt.odb CROSSINGS_OUT=$(CROSSINGS_OUT)/5_1_grt.netlist \
	  openroad -no_init -exit -threads 1 $(CROSSINGS_SCRIPTS)/netlist.tcl
	$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_OUT)/5_1_grt.netlist $(CROSSINGS_DIR)/route.guide \
	  --lines $(CROSSINGS_LINES) --groups 30 | tee $(CROSSINGS_OUT)/crossings.txt
	$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/markers.py $(CROSSINGS_DIR)/5_route_drc.rpt $(CROSSINGS_OUT)/5_1_grt.netlist \
	  $(CROSSINGS_DIR)/route.guide | tee $(CROSSINGS_OUT)/markers.txt

# A small case with known counts, then each script on a bad input, which must fail
CROSSINGS_CASES = tests/cases/crossings
crossings-selftest:
	@mkdir -p $(CROSSINGS_OUT)
	@$$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/tiny.guide \
	  --lines 30,70 > $(CROSSINGS_OUT)/tiny.txt
	@grep -q "^== y = 70 um: M3 1 M5 1 total 2, nets 1$$" $(CROSSINGS_OUT)/tiny.txt \
	  && grep -q "1 where one net crosses again" $(CROSSINGS_OUT)/tiny.txt \
	  && echo "PASS crossings tiny case" || { echo "FAIL crossings tiny case, see $(CROSSINGS_OUT)/tiny.txt"; exit 1; }
	@! $$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/open.guide \
	  && echo "PASS crossings fails on a cut guide"
	@! $$PYTHON_EXE $(CROSSINGS_SCRIPTS)/count.py $(CROSSINGS_CASES)/tiny.netlist $(CROSSINGS_CASES)/missing.guide \
	  && echo "PASS crossings fails on a missing guide"
	@! $$PYTHON_EXE $(CROSSINGS_SCRIPTS)/markers.py $(CROSSINGS_CASES)/unparsed_drc.rpt $(CROSSINGS_CASES)/tiny.netlist \
	  $(CROSSINGS_CASES)/tiny.guide && echo "PASS markers fails on an unparsed report line"
	@! CROSSINGS_DB=$(CROSSINGS_CASES)/missing.odb CROSSINGS_OUT=$(CROSSINGS_OUT)/missing.netlist \
	  openroad -no_init -exit -threads 1 $(CROSSINGS_SCRIPTS)/netlist.tcl \
	  && echo "PASS netlist fails on a missing database"
