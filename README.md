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

The layout of record is run 37 (runs/r37_port_grt_edits_top_side_by_side.rst), both levels built from
synthesis on the RTL of ef30d34 with the flow of 158b49b, on eight threads. The partition (86.5 x 226.3 um)
takes out hold buffers in excess and gives its bare ports buffers at global route, routes clean after 22
passes (3 h 5 min) and goes to GDS from its routed database. The top was laid out against the partition's
global-route abstract while the partition routed (its stages run by hand with that abstract in a folder of
its own, which `make layout-abstract-lanai_port` writes again byte for byte), routes clean after eight
passes and goes to GDS without its ECO. The partition's sign-off passes 21 checks, among them routing, drc, lvs, equiv, gate-level simulation, power and IR drop (0.59%), with hold met at every corner; setup (-59.2 ps at SS, 162 endpoints), slew on 13 pins, clock slew on one register, mutants and rtl (`tool:`) are open. The top's sign-off without its ECO passes 24 checks, among them drc (no judged marker), lvs, routing, equiv, rtl, clocks, mutants and IR drop (0.81%); its slack (setup -49.1 ps at SS into a partition's fabric inputs, output setup -23.0 ps, shift-mode hold -13.8 ps in the ring hub), slew at the core reset register and levels are open, gate-level simulation fails the registers test (cause not yet read), and its record is open until the top's figures after its ECO are recorded. Its crossings check failed on a scan hop from a ring output register to `scan_out[0]`, which the chain order of run 37 made; with that hop added to the listed scan-data crossing it passes. The design is **not signed off**;
the open items stand in `signoff/pending` and in the table below. The row for the partition's rtl check is
a fault of the sign-off command (`tool:`), with a testbench assertion standing in.

The partition's ECO stage (`flow/lib/eco.tcl` with `flow/lanai_port/eco.tcl` and
`flow/lib/eco_partition.tcl`) stays in the tree, outside the default flow: `FINAL_FROM_lanai_port=5_3_eco`
runs it. It routes the whole partition again, and it last ran in run 36 at commit 617cb15, whose route was
stopped after 43 passes with 3 violations. The top's ECO is part of the default flow and had not finished
on run 37's top when this was written.

The clock plan (doc/clock_plan.rst, `make clock-plan`) gives the latency of each domain at each corner
on run 37's layout of both levels, the top without its ECO.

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
| core clock, partition | 941 ps at SS | sign-off on the routed partition (run 37, no ECO): setup -59.2 ps at SS (162 of 22,463 endpoints, worst `u_rx/frame_seq[5]_reg` into `u_seq_rx/c1_gap[1]_reg`, and fabric inputs through six hold buffers at -49.6 ps), +74.2 ps at TT, met at FF; hold met in both modes at every corner (at least +4.9 ps). Run 34: setup -116.8 ps | run 37, ef30d34 |
| core clock, top | 941 ps at SS | run 37's top without its ECO, with run 37's final partition views (sign-off): setup -49.1 ps at SS into partition 7's `fab_in_data` (70 endpoints), output setup -23.0 ps at SS from partition 3's `fab_in_ready` (6 endpoints), shift-mode hold -13.8 ps at FF in the ring hub's request synchronizer (11 endpoints), met elsewhere; flat across both levels: see the flat timing item in `signoff/pending` | run 37, ef30d34 |
| partition utilization | 56% | 59% routed, 11,136 of 18,890 um2 core (run 37, 86.5 x 226.3 um) | run 37, ef30d34 |
| outline | about 2.5:1, long side east-west | 728 x 331.8 um, 2.19:1 (miss: the partition is 2.5 times its planned area and sets the top's height; the columns follow the SRAM pairs at the 12 um channel limit); 632 x 364.2 um, 1.74:1 before the partition was widened (run 11) | `make targets-lanai_slr` on the top placement of run 20, top RTL e3bb652 with partition ee1446e; the same 728.0 x 331.83 um in run 27's floorplan report at the RTL freeze, 6aef72f |
| SLVT cells | at most 25% | partition 0.70% routed (491 of 70,372, run 29); top 1.38% routed (215 of 15,597, run 25) | runs 25 and 29, `make targets-LEVEL` |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | flat across both levels on run 37 (top without its ECO): 787.3 / 840.1 / 845.4 ps at SS to the registers of core / half / quarter (miss); run 32 with run 29's partition: 837.7 / 844.1 / 806.8 ps | `make clock-skew`, run 37 |
| skew within a domain and at core crossings | at most 100 ps | flat across both levels on run 37 (top without its ECO), at SS: core 112.9 ps, half 176.6 ps, quarter 56.5 ps; between core and half 165.0 / 235.1 ps and between core and quarter 146.2 / 171.2 ps (miss, the worst pairs at the retimed resets); run 32: 144.1 / 182.6 / 35.7 and 141.5 / 176.5 / 95.9 / 116.4 ps | `make clock-skew`, run 37 |
| top channels | at most 12 um wide | 12.000 um, 94 gaps | `make targets-lanai_slr` on the top placement of run 20 |
| static IR drop, partition / top | 1% / 2% of the supply | partition 0.59% on VDD and 0.48% on VSS (4.11 and 3.38 mV) at 31.87 mW on the `workload` test at TT, on its routed database (run 37); top 0.81% (5.67 mV), run 37's top without its ECO with run 37's partition merged | run 37, `signoff run` |
| mutants caught, all / control draws | at least 85% / 70% | partition 25 of 30 / 19 of 20 on ef30d34 (miss: survivor 14, bit 2 of a VC's waiting count, cannot be reached at depth 8; run 37's sign-off and CI); top 27 of 30 / 18 of 20 on ef30d34 (run 37's sign-off) | run 37, `signoff run` |
| line and branch coverage of the RTL by the testbench | at least 90% of lines and of branches | partition 98.86% of lines (1,122 of 1,135) and 98.60% of branches (634 of 643) on ef30d34 (run 37's sign-off); the top's coverage check passes in run 37's sign-off | run 37, `signoff run` |
| four-state simulation | no control output unknown after reset | 382,134 bits checked after six reset sequences, none unknown | `make four-state`, this RTL |
| scan shift | every chain flushes | partition 4 of 4 chains on its routed netlist (run 25); top 32 of 32 on its routed netlist with the partition's (run 25), and 32 of 32 on run 27's routed top, whose own flops are in port 0's chains, with run 27's post-tree partition netlist | `make scan-flush`, runs 25 and 27 |
| partition routing | M1 to M6, routed clean | **0 violations after 22 passes** (33,025 after the first, 1,152 after the fourth), 3 h 5 min on eight threads, at most 28.3 GB, no antenna violation, 677,052 um of wire; global route with 59 gcells over, most in the north-east corner (run 34: 263); sign-off's routing, drc (42 of 207 windows, no judged marker) and lvs checks pass (run 37). Run 34: 0 after 22 passes | runs 34 and 37 |
| top routing | up to M7, routed clean | run 37, laid out against the partition's global-route abstract: global route without overflow, 5,961 violations after the first pass, **0 after the eighth** (1,750 s), no antenna violation, 1,130,825 um, at most 14.9 GB; sign-off's routing and lvs checks pass; no ECO. Run 34: 0 after the sixth | runs 34 and 37 |
| sign-off | SIGNOFF PASS at every level | partition, run 37's routed database and GDS: SIGNOFF FAIL, 21 checks pass, among them routing, drc (no judged marker), lvs, structure, equiv, gate-level simulation (24 of 24), crossings, power, ir, bench, coverage, constrained and sdc; slack (setup -59.2 ps at SS), electrical (13 slew pins, worst 328.7 ps), clocks (clock slew 68.95 ps at TT on `half_rst_n_reg`), mutants and rtl (`tool:`) open, and record, which failed only on its stale pending row, now removed. Top, run 37 without its ECO: SIGNOFF FAIL; 24 checks pass, among them drc (482 windows, no judged marker), lvs, routing, structure, equiv, rtl, clocks, mutants, power and ir; slack, electrical (slew 441.4 ps at `rst_core_q_reg/D`), levels and record open; gatesim fails the registers test; crossings passes with the scan hop from `ring_out_data[7]_reg` listed (a run of that check alone) | run 37, `signoff run` |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
