# Transmit unit lint

EGRESS_MODULES := port_tx port_seq_tx port_tx_pack port_tx_unpack port_tx_crc

.PHONY: lint-egress

lint-egress:
	for module in $(EGRESS_MODULES); do \
	  verilator --lint-only -Wall --top-module $$module -y rtl rtl/$$module.v || exit 1; \
	done
