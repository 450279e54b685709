# Lanai-SLR

Lanai-SLR is a scale-up link relay for eight ports of a GPU interconnect switch, in ASAP7 at a
1.0625 GHz core clock. Each port takes two 128-bit flits per core cycle from its PHY adapter and
forwards them to the switch fabric before the tail CRC arrives, and in the other direction numbers,
protects and replays the fabric's packets towards the PHY. The design has two levels: a port
partition (`lanai_port`), hardened once and placed eight times, and a top (`lanai_slr`) with the
sixteen replay SRAMs, the clock generator and the register ring hub.

![lanai_slr after placement: eight port partitions along the south edge, sixteen replay SRAMs above them](runs/lanai_slr_place.png)

The specification is the interface specification in `doc/`, and the other documents there give the
plan, the constraints, the flow and the integration notes.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level, together with
Yosys, OpenROAD, Verilator, Icarus Verilog and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.
The protocol models (`make model`) also need `rumur`.

## Build and test

    make ci                  the test command: the CI run, ending in a line "N passed, M failed"
    make bench               the testbench on the RTL
    make bench-random        the testbench's workload on the RTL from 16 random initial states
    make four-state          four-state reset simulation of the top RTL
    make coverage            line and branch coverage of the RTL by the testbench, both levels
    make route-lanai_port    the partition through detailed routing (stages in doc/flow.rst)
    make signoff             both levels rebuilt to GDS, the sign-off command on each level and the
                             project's own scripts, ending in a line "N passed, M failed"

`bash .ci/run` installs what the run needs and then runs `make ci`. `make help` lists the main
targets. Every output goes under `build/`.

## Status

The RTL of both levels is complete at full size. It was **frozen** at commit 6aef72f, and three changes
have been made since, each for a failing report or test: the partition's fabric input clock gate opens on
`in_ready` alone (5fe2522, a setup miss at global route in run 28); the replay and credit repairs of
d3b09c9 (the replay timer against an ack in the same cycle, the window base with nothing outstanding, a
replayed pair on one transmit credit, and one request target of 56 fabric credits on every VC, idle or
not), each with a testbench run that fails on the RTL before it; and ef30d34, where the credit unit's want
stops at 63 so that the 6-bit balance cannot wrap at depth 15, found by a review of that target (design
review R17 to R20). The testbench passes its 17 tests, which sign-off runs as 12 runs. Sign-off's mutant checks
pass at the top; in the partition the draw on ef30d34 catches 25 of 30 (against 85%), with one survivor
that no input reaches at depth 8, and the item stands open. Scan flops are swapped in and stitched into 4 chains in the partition and 32 at
the top.

Run 33 (runs/r33_replay_credit_rtl.rst) rebuilt the partition (86.5 x 229.2 um) from synthesis on d3b09c9
with the constraints of run 32, which keep 38 ps of hold between core and the divided clocks. Global route
has no overflow and the router reaches **0 violations after eight passes** (2 h 24 min on eight threads,
no antenna violation). Taken to GDS from the routed database without the ECO, it passes sign-off's routing, drc, lvs, gate-level
simulation, equiv, crossings, power (31.14 mW), IR drop (0.51%), coverage, mutants and the constraint
checks, and the constrained check that stood as a fault of the command passes too. Slack (setup -47.6 ps at
SS, hold -38.0 ps at FF), slew and clock skew at the ports are open. The partition's ECO, which repairs slack, slew and
hold after routing, has not run on this RTL, nor has the top: the top's figures below are run 32's, against
run 29's partition on RTL 5fe2522, and flat timing, clock skew and insertion across both levels are from
that pair. The layout does not yet carry ef30d34. The design is **not signed off**; the open items stand in
`signoff/pending` and in the table below. The row for the partition's rtl check is a fault of the
sign-off command (`tool:`), with a testbench assertion standing in.

Run 34 (runs/r34_port_grt_repair.rst) rebuilt the partition (86.5 x 226.3 um) from synthesis on
ef30d34, with slew, setup and hold repaired again at global route and far clock sinks moved at the
clock stage. It routes clean after 22 passes; its sign-off without the ECO (build/signoff-port-r34)
passes 21 checks, clocks and hold at every corner among them, and leaves setup -116.8 ps at SS,
27 slew pins, 537 unbuffered ports, mutants, rtl (`tool:`) and record open. The top was rebuilt
from its floorplan on that partition's outline and routed clean (0 after six passes), without its
ECO; sign-off's timing group with the final partition views gives setup -100.8 ps at SS and 3 slew
pins, with clocks passing. The figures in the table below that name runs before 34 are not of
this layout.

Run 35 (runs/r35_port_eco_reference.rst) took run 34's routed partition into its ECO, which repaired
setup to +25.1 ps on its own extraction and added 591 port buffers and 132 slew buffers. Its fresh route
converged far more slowly than run 34's (5,925 violations after seven passes, 3 h 21 min) and was stopped,
so the partition's figures below stay run 34's. The run found that every stage of the flow picks the port
budgets' reference register before it loads parasitics. That put the fabric inputs 22.7 ps better than
sign-off in the ECO, and made the clock stage add the input hold buffers that cost run 34 its setup. The
ECO reads the wires first since run 36; the clock stage and global route keep the old order until the
partition is built again from its clock stage.
Run 34's top, taken to GDS with run 34's partition, passes 19 checks of sign-off's logic, layout, decks,
timing and gatesim groups (build/signoff-slr-r34full), among them **drc (no judged marker)**, lvs, routing,
IR drop (0.76%), power (445.9 mW) and clocks; its slack (setup -100.8 ps at SS into the partitions' fabric
inputs) and slew on 3 reset pins stay open until both ECOs have run.

Run 36 (runs/r36_port_eco_logic_buffers.rst) took run 34's routed partition into its ECO again, with the
extracted wires read before the constraints (setup -117.2 ps before repair, against sign-off's -116.8 ps on
the same database), 383 hold buffers removed where setup missed and hold had room, and the 591 port buffers
placed at the logic that they serve rather than beside the pin rows. Repair reached setup +25.0 ps and hold
+8.1 ps on the ECO's own extraction with 288 cells resized. Its fresh route converges as run 34's did
(38,107 violations after the first pass, 21 after the 27th pass, unchanged since the 22nd, still routing); the partition's final database, its sign-off and the
top's ECO follow that route and had not run when this was written, so the partition's figures below stay
run 34's.

The clock plan (doc/clock_plan.rst, `make clock-plan`) gives the latency of each domain at each corner;
it holds the partition of run 33 and not yet the top.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of the RTL it ran on. Timing
figures before routing are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the 5% derate and
the specification's uncertainties, on placement parasitics.

| target | specification | measured | run, RTL commit |
| --- | --- | --- | --- |
| ingress and egress throughput | 2 flits per core cycle per port | 2.000 and 2.000 (minimum over the eight ports), all VCs and one VC; ingress with the VC chosen at random for each packet 2.000 at depths 8 and 15, seeds 0 to 7 (1.915 to 1.967 on the RTL before d3b09c9) | bench `workload`, `workload_one_vc`, fe064cc; `workload_random_vc`, d3b09c9 |
| ingress latency without contention | at most 8 core cycles | 5 cycles, also for the first packet on an idle VC | bench `workload`, fe064cc |
| throughput at `BUFFER_FLITS` 8 and 15 | 2 flits per core cycle | 2.000 at both depths, latency 5 | `make bench-depths`, fe064cc |
| partition cells | about 26,000 placed | 71,080 at global route with 4,541 hold buffers from the clock stage (run 33, RTL d3b09c9; run 29: 70,372 with 2,957); 65,379 placed with scan flops at depth 8, the nearest of 8 to 15 (57,323 to 62,942 on earlier RTL) | runs 02, 09, 29 and 33 |
| core clock, partition | 941 ps at SS | sign-off on the routed partition without the ECO (run 33): setup -47.6 ps at SS (57 endpoints, `u_tx/buffer.select` into `u_tx/crc.e1_data`); functional hold -0.7 / -18.6 / -38.0 ps at SS / TT / FF (1, 42 and 630 endpoints, the worst `u_tx/e3_flit[9]_reg` into `u_tx/pack.stage_pair[8]_reg`); shift-mode hold -6.0 / -23.9 / -38.0 ps (8 to 484 endpoints). Run 29 (RTL 5fe2522): setup -42.2 ps, shift hold -80.6 ps. The ECO that repairs these has not run on run 33 | run 33, d3b09c9 |
| core clock, top | 941 ps at SS | run 32, top from run 31's placement with its trees apart, against run 29's partition views, after its ECO (sign-off's timing group): setup -27.5 ps at SS on the input `rst_half_n`, hold -0.6 ps at FF on one partition input, outputs met (run 31: output setup -12.3 ps at SS); flat with run 29's partition at SS: setup -73.3 ps, hold -46.2 ps (run 31: -99.7 / -72.8 ps) | run 32, e3bb652 |
| partition utilization | 56% | 59% after the clock stage and at global route, 11,095 of 18,959 um2 core; 55% placed (run 33, 86.5 x 229.2 um) | run 33, d3b09c9 |
| outline | about 2.5:1, long side east-west | 728 x 331.8 um, 2.19:1 (miss: the partition is 2.5 times its planned area and sets the top's height; the columns follow the SRAM pairs at the 12 um channel limit); 632 x 364.2 um, 1.74:1 before the partition was widened (run 11) | `make targets-lanai_slr` on the top placement of run 20, top RTL e3bb652 with partition ee1446e; the same 728.0 x 331.83 um in run 27's floorplan report at the RTL freeze, 6aef72f |
| SLVT cells | at most 25% | partition 0.70% routed (491 of 70,372, run 29); top 1.38% routed (215 of 15,597, run 25) | runs 25 and 29, `make targets-LEVEL` |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | flat across both levels on run 32 (top, after its ECO) with run 29 (partition): 837.7 / 844.1 / 806.8 ps at SS to the registers of core / half / quarter (miss); run 31: 804.1 / 848.6 / 805.0 ps at SS, 549.4 / 551.7 / 524.6 ps at FF | `make clock-skew`, runs 31 and 32 |
| skew within a domain and at core crossings | at most 100 ps | flat across both levels on run 32 (top, after its ECO) with run 29 (partition), at SS: core 144.1 ps, half 182.6 ps, quarter 35.7 ps; between core and half 141.5 / 176.5 ps and between core and quarter 95.9 / 116.4 ps (miss, the worst pairs inside the partition); run 31: 109.5 / 158.4 / 71.1 and 145.0 / 203.9 / 96.4 / 115.5 ps | `make clock-skew`, runs 31 and 32 |
| top channels | at most 12 um wide | 12.000 um, 94 gaps | `make targets-lanai_slr` on the top placement of run 20 |
| static IR drop, partition / top | 1% / 2% of the supply | partition 0.51% on VSS and 0.49% on VDD (3.55 and 3.44 mV) at 31.14 mW on the `workload` test at TT, on its routed database (run 33); top 0.76% on VSS and on VDD (5.32 and 5.31 mV) at 445.9 mW, run 34's top without its ECO with run 34's partition merged (run 35) | runs 33 and 35, `signoff run` |
| mutants caught, all / control draws | at least 85% / 70% | partition 26 of 30 / 19 of 20 on RTL d3b09c9 (run 33's sign-off) and 25 of 30 / 19 of 20 on ef30d34 (miss: survivor 14, bit 2 of a VC's waiting count, cannot be reached at depth 8; CI's sign-off run); top 26 of 30 / 17 of 20 on d3b09c9, 27 of 30 / 18 of 20 on ef30d34 with the testbench of 4d8e821 (CI) | run 33, CI on 4d8e821 |
| line and branch coverage of the RTL by the testbench | at least 90% of lines and of branches | partition 98.85% of lines (1,120 of 1,133) and 98.75% of branches (633 of 641) on d3b09c9 (run 33's sign-off); top 98.99% and 98.86% on 5fe2522 (run 29), not measured again | run 33, `signoff run`; run 29, `make coverage` |
| four-state simulation | no control output unknown after reset | 382,134 bits checked after six reset sequences, none unknown | `make four-state`, this RTL |
| scan shift | every chain flushes | partition 4 of 4 chains on its routed netlist (run 25); top 32 of 32 on its routed netlist with the partition's (run 25), and 32 of 32 on run 27's routed top, whose own flops are in port 0's chains, with run 27's post-tree partition netlist | `make scan-flush`, runs 25 and 27 |
| partition routing | M1 to M6, routed clean | **0 violations after eight passes** (29,962, 7,431 and 6,174 after the first three, 417 after the fourth), 2 h 24 min on eight threads, at most 28.6 GB, no antenna violation, 641,645 um of wire; global route without overflow; sign-off's routing, drc (42 of 207 windows, no judged marker) and lvs checks pass (run 33). Run 29: 0 after twelve passes | runs 29 and 33 |
| top routing | up to M7, routed clean | run 34, on run 34's partition outline: global route without overflow, 10,022 violations after the first pass, **0 after the sixth**, no antenna violation, no ECO. Run 31, against run 29's partition views written again: global route without overflow, 6,994 violations after the first pass, 0 after the eighth (1,916 s); after the ECO, routed afresh: 6,874 after the first pass, 0 after the eighth, no antenna violation. Run 30: 0 after the eighth, and 0 after the ECO's 28th; run 18 (632 um outline): 4 after 64 passes | runs 18, 30, 31 and 34 |
| sign-off | SIGNOFF PASS at every level | partition, every check on run 33's routed database and GDS without the ECO: SIGNOFF FAIL; routing, drc, lvs, gate-level simulation (24 of 24), equiv, crossings, power, ir, grid, bench, coverage, mutants, constrained, sdc, exceptions and the rest pass; slack, electrical (slew on 30 pins at SS, worst 443.9 ps against 320 ps; 537 ports meet logic with no buffer between) and clocks (port skew 54.0 ps at SS against 47.05 ps, 105 of 2,723 port registers; clock slew 95.7 ps at TT on `half_rst_n_reg`) open; rtl open by a fault of the command (`tool:` row); record fails until the new figures are recorded. Top, run 34's top without its ECO with run 34's partition (run 35, every group but function and project): SIGNOFF FAIL, 19 checks pass, **drc among them (no judged marker on the command's 482 windows)**, lvs, routing, gatesim, power, ir and clocks; slack (setup -100.8 ps at SS, shift hold -0.15 ps at FF), electrical (3 slew pins) and levels open | runs 33 and 35, `signoff run` |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
