# Port partition lanai_port, the flow's variant
# scan_en and test_mode stay free so that placement and the tree repair hold on gated and shift
# paths, which case analysis would leave untimed.
set ::TEST_CONTROLS_FREE 1
source [file join [file dirname [info script]] lanai_port.sdc]
