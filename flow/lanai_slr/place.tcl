# Top level repair and legal placement

# Repair on placement parasitics
estimate_parasitics -placement
repair_design

# test_mode is held at 0 in functional mode and at 1 in shift mode, so no repair sees its
# net as a signal, yet it switches at every mode change and reaches every partition, SRAM
# and the ring mux (run 15: 2.10 ns slew at SS, unbuffered). Its net is repaired with the
# case analysis lifted, and the case analysis is then set again.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_passes 20

# Legal placement
detailed_placement
optimize_mirroring
