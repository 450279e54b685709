# Port partition repair and legal placement

# Repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 20

# Legal placement
detailed_placement
optimize_mirroring
