# Port partition repair and legal placement

# Port buffers are left to the ECO. Run 34 put a BUFx4 beside the pin of each of the
# 1,151 ports whose net reached a cell other than a buffer, before this repair; global
# routing then overflowed by 2,135 (M3 1,321, M5 625) in the top and bottom 20 um, under
# the north and south pin rows, where run 33 without them had no overflow.

# Repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 20

# Legal placement
detailed_placement
optimize_mirroring
