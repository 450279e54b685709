# Port partition repair and legal placement

# Port buffers
# On run 33's routed partition, which had no ECO, sign-off's electrical check found 537
# ports that meet logic with no buffer between; the ECO of run 32 added 622 such buffers
# after routing, and the whole partition had to be routed again for them. Each port whose
# net reaches a cell other than a buffer now gets a BUFx4 beside its pin before repair,
# so that placement, the trees and routing see them. The ECO adds one to any port that
# timing repair has left bare.
source [file join $flow_root flow lib partition_repair.tcl]
buffer_bare_ports BUFx4_ASAP7_75t_L port

# Repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 20

# Legal placement
detailed_placement
optimize_mirroring
