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

The layout of record is run 38 at the top (runs/r38_top_incremental_eco.rst) and run 37 in the
partition (runs/r37_port_grt_edits_top_side_by_side.rst), both built from synthesis on the RTL of
ef30d34, on eight threads. The partition (86.5 x 226.3 um) takes out hold buffers in excess and gives its
bare ports buffers at global route, routes clean after 22 passes (3 h 5 min) and goes to GDS from its
routed database. The top was laid out against the partition's global-route abstract with 30% of slew and
load and 30 ps of setup in hand at global route, routes clean after seven passes, and goes to GDS after
its ECO, which routes only the nets that it changes (clean after eight passes). The partition's sign-off passes 22 checks, among them routing, drc, lvs, equiv, gate-level simulation, power, IR drop (0.59%) and record, with hold met at every corner; setup (-59.2 ps at SS, 162 endpoints), slew on 13 pins, clock slew on one register, mutants and rtl (`tool:`) are open. The top's sign-off passes 25 checks, among them drc, lvs, routing, equiv, rtl, clocks, crossings, mutants and IR drop (0.75%), and its electrical and gate-level checks pass once their stale pending rows are removed (the registers test had failed in run 37 on a testbench check that the interface specification does not ask for, runs/r38_top_incremental_eco.rst); its slack (setup -32.7 ps at SS into partition 7's fabric inputs, output setup -7.6 ps) and levels are open. Flat across both levels, setup misses by 100.9 ps at SS and hold by up to 18.5 ps in shift mode. The design is
**not signed off**; the open items stand in `signoff/pending` and in the table below. The row for the
partition's rtl check is a fault of the sign-off command (`tool:`), with a testbench assertion standing in.

The partition's ECO (`flow/lib/eco.tcl` with `flow/lanai_port/eco.tcl`) sizes cells, adds slew buffers
and a clock buffer for a register far from its leaf, and routes only the nets that it changes. It stays
outside the default flow (`FINAL_FROM_lanai_port=5_3_eco` runs it): on run 37's partition it took setup
from -59.2 to +15.1 ps on its own extraction in run 38, but its detailed route costs about what the
partition's own does, and it did not finish in run 38 (stopped in its third pass).

The clock plan (doc/clock_plan.rst, `make clock-plan`) gives the latency of each domain at each corner
on run 38's top and run 37's partition.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of the RTL it ran on. Timing
figures before routing are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the 5% derate and
the specification's uncertainties, on placement parasitics.

| target | specification | measured | run, RTL commit |
| --- | --- | --- | --- |
| ingress and egress throughput | 2 flits per core cycle per port | 2.000 and 2.000 (minimum over the eight ports), all VCs and one VC; ingress with the VC chosen at random for each packet 2.000 at depths 8 and 15, seeds 0 to 7 (1.915 to 1.967 on the RTL before d3b09c9) | bench `workload`, `workload_one_vc`, fe064cc; `workload_random_vc`, d3b09c9 |
| ingress latency without contention | at most 8 core cycles | 5 cycles, also for the first packet on an idle VC | bench `workload`, fe064cc |
| throughput at `BUFFER_FLITS` 8 and 15 | 2 flits per core cycle | 2.000 at both depths, latency 5 | `make bench-depths`, fe064cc |
| partition cells | about 26,000 placed | 65,134 synthesized cells with scan flops at depth 8, the nearest of 8 to 15, 11,136 um2 of cells routed (run 37); 5,010 hold buffers from the clock stage, 10 of them taken out at global route, where 594 port buffers were added (run 37); 57,323 to 62,942 placed on earlier RTL | runs 02, 09 and 37, ef30d34 |
| core clock, partition | 941 ps at SS | sign-off on the routed partition (run 37, no ECO; the same figures again in run 38's sign-off of it): setup -59.2 ps at SS (162 of 22,463 endpoints, worst `u_rx/frame_seq[5]_reg` into `u_seq_rx/c1_gap[1]_reg`, and fabric inputs through six hold buffers at -49.6 ps), +74.2 ps at TT, met at FF; hold met in both modes at every corner (at least +4.9 ps). Run 38's partition ECO read +15.1 ps on its own extraction, on a route that did not finish | runs 37 and 38, ef30d34 |
| core clock, top | 941 ps at SS | run 38's top after its ECO, with run 37's final partition views (sign-off): setup -32.7 ps at SS into partition 7's `fab_in_data` (43 of 13,344 endpoints), output setup -7.6 ps at SS to `fab_out_data[353]` (2 endpoints), hold met in both modes at every corner (at least +0.9 ps); run 37 without its ECO: -49.1 ps. Flat across both levels with run 37's partition (`make flat-timing`): setup -100.9 ps at SS, +28.5 ps at TT, +86.4 ps at FF; hold -1.9 / +1.4 / -0.4 ps in function mode and -18.5 / -6.3 / -16.1 ps in shift mode at SS / TT / FF (miss) | run 38, ef30d34 |
| partition utilization | 56% | 59.4% routed, 11,220.5 of 18,890.3 um2 core (miss; run 37's final partition, 86.5 x 226.3 um) | `make targets-lanai_port`, run 37 |
| outline | about 2.5:1, long side east-west | 728.0 x 329.4 um, 2.21:1 (miss: the partition is 2.5 times its planned area and sets the top's height; the columns follow the SRAM pairs at the 12 um channel limit); 632 x 364.2 um, 1.74:1 before the partition was widened (run 11) | `make targets-lanai_slr` on run 38's final top, ef30d34 |
| SLVT cells | at most 25% | partition 1.76% routed (1,283 of 72,800, run 37); top 5.60% after its ECO (902 of 16,100, run 38) | `make targets-LEVEL`, runs 37 and 38 |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | flat across both levels on run 38's top after its ECO with run 37's partition: 831.2 / 865.9 / 837.6 ps at SS, 661.5 / 667.8 / 650.6 ps at TT, 535.3 / 540.4 / 550.6 ps at FF to the registers of core / half / quarter (miss at SS and on core at TT); run 37's top without its ECO: 787.3 / 840.1 / 845.4 ps at SS | `make clock-skew`, run 38 |
| skew within a domain and at core crossings | at most 100 ps | flat across both levels on run 38's top after its ECO with run 37's partition: at SS core 157.1 ps, half 190.5 ps, quarter 50.1 ps, between core and half 191.2 / 217.7 ps and between core and quarter 139.3 / 138.1 ps; at FF 98.5 / 104.4 / 39.8 and 102.8 / 120.1 / 109.6 / 82.0 ps (miss; core runs from the generator's registers at the root to the partitions' registers, and the worst crossings are the retimed resets); run 37 without the top's ECO, at SS: 112.9 / 176.6 / 56.5 and 165.0 / 235.1 / 146.2 / 171.2 ps | `make clock-skew`, run 38 |
| top channels | at most 12 um wide | 12.000 um, 94 gaps | `make targets-lanai_slr` on the top placement of run 20 |
| static IR drop, partition / top | 1% / 2% of the supply | partition 0.59% on VDD and 0.48% on VSS (4.11 and 3.38 mV) at 31.87 mW on the `workload` test at TT, on its routed database (run 37); top 0.75% on VDD and 0.72% on VSS (5.23 and 5.07 mV) at 445.5 mW, run 38's top after its ECO with run 37's partition merged; partition and top together 1.33% on VDD (`make targets-lanai_slr`, at most 3%) | runs 37 and 38, `signoff run` |
| mutants caught, all / control draws | at least 85% / 70% | partition 25 of 30 / 19 of 20 on ef30d34 (miss: survivor 14, bit 2 of a VC's waiting count, cannot be reached at depth 8; runs 37 and 38's sign-off and CI); top 27 of 30 / 18 of 20 on ef30d34 (run 38's sign-off) | runs 37 and 38, `signoff run` |
| line and branch coverage of the RTL by the testbench | at least 90% of lines and of branches | partition 98.86% of lines (1,122 of 1,135) and 98.60% of branches (634 of 643) on ef30d34 (run 37's sign-off); the top's coverage check passes in run 37's sign-off | run 37, `signoff run` |
| four-state simulation | no control output unknown after reset | 382,134 bits checked after six reset sequences, none unknown | `make four-state`, this RTL |
| scan shift | every chain flushes | partition 4 of 4 chains on its routed netlist (run 25); top 32 of 32 on its routed netlist with the partition's (run 25), and 32 of 32 on run 27's routed top, whose own flops are in port 0's chains, with run 27's post-tree partition netlist | `make scan-flush`, runs 25 and 27 |
| partition routing | M1 to M6, routed clean | **0 violations after 22 passes** (33,025 after the first, 1,152 after the fourth), 3 h 5 min on eight threads, at most 28.3 GB, no antenna violation, 677,052 um of wire; global route with 59 gcells over, most in the north-east corner (run 34: 263); sign-off's routing, drc (42 of 207 windows, no judged marker) and lvs checks pass (run 37). Run 34: 0 after 22 passes | runs 34 and 37 |
| top routing | up to M7, routed clean | run 38, laid out against the partition's global-route abstract with 30% of slew and load and 30 ps of setup in hand at global route: 6,096 violations after the first pass, **0 after the seventh** (1,968 s), 1,128,658 um, at most 11.9 GB; its ECO routed 2,004 changed nets again, **0 after the eighth pass** (31 minutes, at most 12.8 GB); sign-off's routing, drc and lvs checks pass. Run 37: 0 after the eighth pass, no ECO | runs 37 and 38 |
| sign-off | SIGNOFF PASS at every level | partition, run 37's routed database and GDS, signed off again in run 38: SIGNOFF OPEN, 22 checks pass, among them routing, drc (no judged marker), lvs, structure, equiv, gate-level simulation (24 of 24), crossings, power, ir, bench, coverage, constrained, sdc and record; slack (setup -59.2 ps at SS), electrical (13 slew pins, worst 328.7 ps), clocks (clock slew 68.95 ps at TT on `half_rst_n_reg`), mutants and rtl (`tool:`) open. Top, run 38 after its ECO: SIGNOFF FAIL; 25 checks pass, among them drc (482 windows, no judged marker), lvs, routing, structure, equiv, rtl, clocks, crossings, mutants, power and ir; slack and levels open; gatesim, electrical and record failed only on their stale pending rows, now removed, and gatesim and electrical pass in a run of those two checks alone | runs 37 and 38, `signoff run` |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
