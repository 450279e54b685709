# Lanai-SLR top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 16,000 cells; synthesis settings alone move the count by half
cells = 32000

# 3% static drop per rail, shared between the levels
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# replay SRAM power, an estimate
[power]
macro_mw.fakeram7_256x256 = 9.0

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

[[timing.clock]]
name = ["ring*"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift, every flop on one clock
[[timing.clock]]
name = ["scan*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PHY adapter abuts the block
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
load_ff = 5

# Fabric crossbar is far
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
load_ff = 20

# Central arbiter, quarter clock
[[timing.port]]
name = ["arb_*"]
modes = ["func"]
input_ns = [0.0, 1.88]
output_ns = [0.0, 1.88]

# Register ring, ring clock
[[timing.port]]
name = ["ring_*", "rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Resets and test pins, half a core cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Scan shift, half a shift cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_ingress_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_egress_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_ingress_latency_cycles"
max = 8
