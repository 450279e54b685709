# Port partition lanai_port: the specification's limits for one hardened port

kind = "block"
kit = "asap7"

# planned 26,000 cells; synthesis settings alone move the count by half
cells = 52000

# 3% static drop per rail, shared between the levels
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clocks
[[timing.clock]]
name = ["core*"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["half*"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["quarter*"]
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.008, 0.090]

# Scan shift, every flop on one clock
[[timing.clock]]
name = ["scan*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]
