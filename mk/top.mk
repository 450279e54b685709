# Top-level RTL lint

TOP_LINT_DIR := build/top/lint
TOP_RAM_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
TOP_MODULES := lanai_clock_gate lanai_sync lanai_clock_mux slr_clock_gen slr_ring_hub slr_replay_ram port_regs lanai_slr

.PHONY: lint-top

# The kit's SRAM model is read for its ports only, so its own warnings are switched off by file.
# Its specify block warns while it is parsed, before the file rule applies, so that one is off everywhere.
lint-top:
	mkdir -p $(TOP_LINT_DIR)
	printf '`verilator_config\nlint_off -file "*/fakeram7_256x256.v"\n' > $(TOP_LINT_DIR)/kit.vlt
	for module in $(TOP_MODULES); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module $$module -y rtl $(TOP_LINT_DIR)/kit.vlt \
	    rtl/$$module.v -v $(TOP_RAM_MODEL) || exit 1; \
	done
