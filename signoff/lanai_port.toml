# Port partition lanai_port, as the flow builds it
include = "signoff/lanai_port.limits.toml"
design = "designs/lanai_port.json"
# Half and quarter are divided from core at the top and enter on pins of their own,
# so they keep a fixed phase with core.
related_clocks = [["core", "half"], ["core", "quarter"]]

[files]
synth = "build/lanai_port/1_synth.v"
odb = "build/lanai_port/6_final.odb"
gds = "build/lanai_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lanai_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanai_port.sdc"]

# The bench stands at the top, so the replay SRAMs are simulated there
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL leaves scan_in unread and ties scan_out low"

# Port budgets of the partition, derived from the top's in the constraints document
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
load_ff = 5

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.595]
load_ff = 20

[[timing.port]]
name = ["arb_*"]
modes = ["func"]
input_ns = [0.0, 2.330]
output_ns = [0.0, 2.330]
load_ff = 25

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.450]
output_ns = [0.0, 2.450]

[[timing.port]]
name = ["rp_addr*", "rp_ce*", "rp_we*", "rp_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 20

[[timing.port]]
name = ["rp_rdata*"]
modes = ["func"]
input_ns = [0.090, 0.410]

# Resets come from the top's reset registers, not from its pins
[[timing.port]]
name = ["rst_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Read data leaves the SRAM no sooner than its clock to output in shift mode too, where the
# scan clock reaches the SRAMs through the same tree (constraints document, port budgets)
[[timing.port]]
name = ["rp_rdata*"]
modes = ["shift"]
input_ns = [0.090, 5.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.450]
output_ns = [0.0, 5.450]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
