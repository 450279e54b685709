# Lanai-SLR top level, as the flow builds it
include = "signoff/lanai_slr.limits.toml"
design = "design.json"

# Where the partition's views are read from
[vars]
port_build = "build/lanai_port"

[files]
synth = "build/lanai_slr/1_synth.v"
odb = "build/lanai_slr/6_final.odb"
gds = "build/lanai_slr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lanai_slr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanai_slr.sdc"]

# Replay SRAM with the project's simulation model
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.v"]

# Hardened port partition, from its own build
[[macro]]
name = "lanai_port"
lef = "$port_build/lanai_port.lef"
gds = "$port_build/6_final.gds"
lib = { slow = "$port_build/lanai_port_slow.lib", typical = "$port_build/lanai_port_typical.lib", fast = "$port_build/lanai_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low and leaves scan_in unread"

# Scan hops: the scan_in ports feed the partitions' chains, and the top's own scan
# registers are stitched into port 0's chains behind the partition, the ring side's
# first, so a ring hub register can end a chain and drive a scan_out port. Which ones
# do follows the stitch by location, so every ring hub register is named here, and
# the entry takes only hops into a partition's scan_in or a scan_out port, where no
# functional path ends. It stands ahead of the qualified entries, which would
# otherwise take these hops.
[[crossing]]
scheme = "other"
from = ["scan_in", "u_ring_hub.*_reg", "ring_out_data[*]_reg"]
to = ["g_port[*].u_port.scan_in", "scan_out[*]"]
modes = ["func"]
reason = "scan data moves only in shift mode, where one scan clock reaches both sides; in functional mode scan_en holds every scan register on its functional input, and the top's scan pins are cut from functional timing"

# Ring hub crossings, by the final netlist's register names
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.req_reg", "u_ring_hub.flag_ack_reg"]
modes = ["func"]
reason = "ring-side request and reset-flag acknowledge, each into a two-flop synchronizer on quarter"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.ack_reg", "u_ring_hub.reset_flag_reg"]
modes = ["func"]
reason = "quarter-side acknowledge and reset flag, each into a two-flop synchronizer on the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["quarter_rst_n_reg"]
modes = ["func"]
reason = "the quarter-domain reset, synchronized so that the ring side answers accesses to a block in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.access_write_reg", "u_ring_hub.access_port[*]_reg", "u_ring_hub.access_addr[*]_reg", "u_ring_hub.access_wdata[*]_reg"]
modes = ["func"]
reason = "the access is held in ring flops from before the request rises until the acknowledge is seen, and the quarter side reads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.reply_data[*]_reg"]
modes = ["func"]
reason = "the read data is loaded with the acknowledge and held until the request falls, and the ring side reads it only on the synchronized acknowledge"
