# Floorplan stage: outline, pins, macros, taps and power grid

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constraints

# ABC's fanout buffers go; placement buffers the nets again where their loads lie.
remove_buffers

source $flow_root/flow/lib/scan_swap.tcl

source $flow_root/flow/$block/floorplan.tcl

# Taps and end caps
# Every cell must lie within 30 um of a tap along both wells, so taps stand 25 um apart.
# Rows around macros are already cut by the block's floorplan.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

source $flow_root/flow/$block/pdn.tcl
foreach net {VDD VSS} {
  strict check_power_grid -net $net
}

write_stage 2_floorplan
report_design_area
