# Top level timing repair settings
# Rows exist only in the strips and channels, so repair may fill them densely.

set setup_margin 5
set hold_margin 12
set repair_utilization 92
# Every PHY and fabric input reaches a partition pin with 30 to 75 ps of hold to find at
# the fast corner, and the generator's registers at the root meet registers clocked
# about 400 ps later, so hold repair needs more buffers than the tool's default allows.
set hold_buffer_percent 60

# Shift mode hold
# Sign-off times the scan chains in shift mode, where the ring side's registers take the
# core clock through the ring mux. The flow's functional variant leaves hold between the
# ring clock and the block clocks unchecked, so chain hops between them are repaired by
# repair_shift_hold.
source [file join $flow_root flow lib shift_hold.tcl]
