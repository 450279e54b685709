# Port partition settings

set design lanai_port

# Sources
# The clock gate's RTL model is replaced by the flow's cell view.
set rtl_files [concat \
  $flow_root/rtl/lanai_port.v \
  [lsort [glob -nocomplain $flow_root/rtl/port_*.v]] \
  $flow_root/rtl/lanai_sync.v \
  $flow_root/flow/lib/cells/lanai_clock_gate.v]
# The RTL's default depth of 8 brings the placed partition nearest the planned size
# (see the flow document). BUFFER_FLITS on the make command line builds another.
set rtl_params {}
if {[env_or BUFFER_FLITS ""] ne ""} {
  set rtl_params [list BUFFER_FLITS $::env(BUFFER_FLITS)]
}
# Synchronizers stay whole so that no stage is merged with a twin that samples the same signal.
# The CRC groups and folds stay whole so that mapping cannot spread a term's XOR tree over the
# bit-stacked datapath.
set kept_modules {port_rx port_seq_rx port_seq_tx port_credit port_tx port_regs lanai_sync \
  port_crc_slice port_crc_fold}

# Constraints
set sdc_file [env_or FLOW_SDC $flow_root/constraints/lanai_port.sdc]
set core_period_ps 941

# Floorplan
set die_width 86.5
set target_utilization 0.56
# Placed area over synthesized area (buffers removed) in the last placement of this
# RTL: repair buffers and sizing add about a tenth.
set placed_area_growth 1.10
set core_margin 1.08
set top_routing_layer M6

# Placement padding, in sites, on each side of every cell
# The partition did not route clean with abutted cells: after pass 1 of run 27, 2,331 of
# M2's 3,553 violations were end-of-line keep-outs at pins and 1,430 of M3's were metal
# spacing, where the pin accesses of neighbouring cells meet. One free site beside every
# cell (11 sites on average) leaves room for those accesses; with it the cells take about
# 66% of the core instead of 56% in placement.
set placement_pad_sites 1

# Power grid
# M5 straps run north-south and M6 straps east-west; the M6 straps are the supply pins.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
