# Port partition placement

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 20

# Legal placement
detailed_placement
optimize_mirroring
