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

The RTL of both levels is complete at full size. It was **frozen** at commit 6aef72f, and one change has
been made since, for a timing report (commit 5fe2522): the partition's fabric input clock gate opens on
`in_ready` alone, because its enable from `fab_in_valid[0]` missed setup by 74.1 ps at global route
(run 28). An RTL change needs a reason from a report, a review or a failing test (plan document, section
RTL freeze). On this RTL the self-checking testbench passes all twelve of its runs, coverage is 98.99% of
the top's lines and 98.86% of its branches (98.85% and 98.74% in the partition), and sign-off's mutant
checks catch 26 of 30 at each level, with 18 of 20 control draws in the partition (17 of 20 at the top,
run 27). Scan flops are swapped in and stitched into 4 chains in the partition and 32 at the top.

Run 29 (runs/r29_port_full_route.rst) rebuilt the partition (86.5 x 229.2 um) from synthesis and, for the
first time on this RTL, let the detailed router run its whole schedule: global route has no overflow, and
the router reaches **0 violations after twelve passes** (31,585, 8,482 and 6,850 after the first three,
where runs 27 and 28 were stopped, then 634 after the fourth), in 2 h 59 min on eight threads, with no
antenna violation. The partition was taken to GDS from the routed database without the ECO, and a full
`signoff run` judged it: routing, drc, lvs and gate-level simulation now
pass, with equiv, crossings, power (30.99 mW), IR drop (0.70%) and the source checks; slack is open
(setup -42.2 ps at SS on 79 endpoints, shift-mode hold -80.6 ps at the SRAM read data), as are slew (142
pins at SS, worst 411.3 ps) and clock slew (one pin at 91.2 ps at TT), all of which the ECO is meant to
repair and which it was not run to do, because its routing pass would take the time of another route.
The constrained check newly finds `scan_in[0]` timed in no mode, and the record check the wire length
moved (`runs/signoff.csv` has since taken run 29's figures with `--record`). Utilization is 57.9% (within 2 points of 56%) and SLVT 0.70%.

The top was built against run 29's post-tree partition views: it routes clean (0 after seven passes),
and its ECO now repairs slew on the extracted parasitics, so that its electrical check passes. After
that ECO every register endpoint meets setup and hold against the post-tree views, and seven
`fab_in_ready` outputs miss by 20.0 ps. Against the routed partition's views, with the GDS of both levels
merged, sign-off passes routing, gate-level simulation, equiv, rtl, clocks, crossings, power (188.6 mW),
IR drop and electrical; slack is open, because the views moved: setup -72.3 ps at the `fab_in_data`
inputs and output hold down to -72.4 ps at `phy_rx_credit_vc`. An ECO of the routed top against the
routed partition's views was started and had not finished at hand-in (runs/r29_port_full_route.rst). Its drc (about 40 GB, alone on the machine) and lvs were not run in this session.
Flat across both levels at SS on run 25, the partitions' core registers sat 822.4 ps after `clk_core`
(limit 600) with 148.0 ps of skew (limit 100); that was not measured again. The design is **not signed
off**. The open items stand in `signoff/pending` and in the table below; the rtl check's row for the
partition is a fault of the sign-off command (`tool:`), with a testbench assertion standing in for the
proof it could not give.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of the RTL it ran on. Timing
figures before routing are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the 5% derate and
the specification's uncertainties, on placement parasitics.

| target | specification | measured | run, RTL commit |
| --- | --- | --- | --- |
| ingress and egress throughput | 2 flits per core cycle per port | 2.000 and 2.000 (minimum over the eight ports), all VCs and one VC | bench `workload`, `workload_one_vc`, fe064cc |
| ingress latency without contention | at most 8 core cycles | 5 cycles, also for the first packet on an idle VC | bench `workload`, fe064cc |
| throughput at `BUFFER_FLITS` 8 and 15 | 2 flits per core cycle | 2.000 at both depths, latency 5 | `make bench-depths`, fe064cc |
| partition cells | about 26,000 placed | 70,372 routed with 2,957 hold buffers from the clock stage (run 29, RTL 5fe2522); 66,163 placed in run 28; 65,379 placed with scan flops at depth 8, the nearest of 8 to 15 (57,323 to 62,942 on earlier RTL) | runs 02, 09, 28 and 29 |
| core clock, partition | 941 ps at SS | sign-off on the routed partition without the ECO (run 29): setup -42.2 ps at SS (79 endpoints, `u_tx/buffer.select` into `u_tx/crc.e1_data`), met at TT (+109.2 ps) and FF (+152.3 ps); functional hold -17.9 / -8.6 / -8.4 ps at SS / TT / FF (13 to 98 endpoints); shift-mode hold -80.6 / -55.3 / -38.6 ps (519 to 612 endpoints, SRAM read data into `u_tx/pack`); the ECO that repairs these was not run on this route. Run 25: setup -45.3 ps, shift hold -78.4 ps | run 29, 5fe2522 |
| core clock, top | 941 ps at SS | run 29, routed top after its ECO, against run 29's post-tree partition views: setup and hold met on every register endpoint, output setup -20.0 ps at `fab_in_ready[0]` (7 of 4,610 outputs); the same top against run 29's routed partition views (sign-off, before an ECO against them): setup -72.3 ps at SS at the `fab_in_data` inputs into port 5 (927 endpoints), output hold -64.5 / -69.7 / -72.4 ps at SS / TT / FF at `phy_rx_credit_vc` (1,088 to 2,353 outputs), shift hold -95.3 ps at SS (4 endpoints). Flat across both levels on run 25 at SS: functional setup -93.1 ps, hold -35.8 ps inside partition 7, shift hold -67.9 ps | run 29, top RTL e3bb652 with partition 5fe2522; `make flat-timing` on run 25 |
| partition utilization | 56% | 57.9% routed, 11,091.4 of 19,140.6 um2 (within 2 points); 55% placed (run 29, 86.5 x 229.2 um) | run 29, `make targets-lanai_port`, 5fe2522 |
| outline | about 2.5:1, long side east-west | 728 x 331.8 um, 2.19:1 (miss: the partition is 2.5 times its planned area and sets the top's height; the columns follow the SRAM pairs at the 12 um channel limit); 632 x 364.2 um, 1.74:1 before the partition was widened (run 11) | `make targets-lanai_slr` on the top placement of run 20, top RTL e3bb652 with partition ee1446e; the same 728.0 x 331.83 um in run 27's floorplan report at the RTL freeze, 6aef72f |
| SLVT cells | at most 25% | partition 0.70% routed (491 of 70,372, run 29); top 1.38% routed (215 of 15,597, run 25) | runs 25 and 29, `make targets-LEVEL` |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | flat across both levels on run 25: 822.4 / 831.7 / 802.4 ps at SS to the registers of core / half / quarter (miss), 656.8 / 647.0 / 629.9 ps at TT and 564.5 / 543.8 / 532.4 ps at FF; the top was routed against run 22's post-tree partition view, before the partition's balancing step; run 18: 877.3 / 872.4 / 968.6 ps | run 25, `make clock-skew` |
| skew within a domain and at core crossings | at most 100 ps | flat across both levels at SS on run 25: core 148.0 ps, half 165.9 ps (miss), quarter 69.9 ps; between core and half 149.4 / 180.2 ps and between core and quarter 119.0 / 102.1 ps, each way (miss); at FF 127.8 / 99.4 / 58.7 ps and 107.1 ps from core to half; run 18 at SS: 276.1 / 114.8 / 289.4 ps | run 25, `make clock-skew` |
| top channels | at most 12 um wide | 12.000 um, 94 gaps | `make targets-lanai_slr` on the top placement of run 20 |
| static IR drop, partition / top | 1% / 2% of the supply | partition 0.70% (4.88 mV) at 30.99 mW on the `workload` test at TT, on its routed database (run 29); top 0.66% on VDD and 0.77% on VSS (4.63 and 5.4 mV) at 187.6 mW with ideal supplies at its M7 pin shapes, the partitions and SRAMs counted only through their views (run 26); the top of run 29 against the routed partition's views passes the ir check at 188.6 mW | runs 26 and 29, `signoff run` |
| mutants caught, all / control draws | at least 85% / 70% | top 26 of 30 / 17 of 20 (run 27, survivors as in run 21, argued there), partition 26 of 30 / 18 of 20 on RTL 5fe2522 (run 29; control survivors 92 and 110 argued in the verification document) | runs 27 and 29 |
| line and branch coverage of the RTL by the testbench | at least 90% of lines and of branches | top 98.99% of lines (1,271 of 1,284) and 98.86% of branches (696 of 704), partition 98.85% (1,113 of 1,126) and 98.74% (627 of 635); no input reaches the 13 lines and 8 branches left (doc/verification.rst) | `make coverage` on RTL 5fe2522 (run 29), the same as on 6aef72f |
| four-state simulation | no control output unknown after reset | 382,134 bits checked after six reset sequences, none unknown | `make four-state`, this RTL |
| scan shift | every chain flushes | partition 4 of 4 chains on its routed netlist (run 25); top 32 of 32 on its routed netlist with the partition's (run 25), and 32 of 32 on run 27's routed top, whose own flops are in port 0's chains, with run 27's post-tree partition netlist | `make scan-flush`, runs 25 and 27 |
| partition routing | M1 to M6, routed clean | **0 violations after twelve passes** (31,585, 8,482 and 6,850 after the first three, 634 after the fourth), 2 h 59 min on eight threads, no antenna violation, 647,111 um of wire; global route without overflow; sign-off's routing, drc (42 of 207 windows, 0 judged markers) and lvs checks pass (run 29). Runs 27 and 28 were stopped after two or three passes at 6,560 to 7,785 | runs 27 to 29 |
| top routing | up to M7, routed clean | run 27, against the partition's post-tree views: 5,764 violations after the first pass, 0 after the eighth; 728 um outline with the gap wires at the default width (run 26): 6,720 violations after the first pass, 0 after the seventh, no antenna violation, and sign-off's routing check passes (run 26); with the gap wires twice as wide, 24,773 after two passes, 19,482 of the 20,798 in the router's report on those wires (run 25); 632 um outline: 4 after 64 passes (run 18) | runs 18, 25, 26 and 27 |
| sign-off | SIGNOFF PASS at every level | partition, every check on its routed database and GDS without the ECO (run 29): SIGNOFF FAIL; routing, drc, lvs, gate-level simulation, equiv, crossings, power, ir, grid, bench, coverage, mutants and the rest pass; slack, electrical and clocks open with the figures above; constrained fails on `scan_in[0]` (timed in no mode) and record on the wire length against `runs/signoff.csv`; rtl open by a fault of the command (`tool:` row). Top of run 29 (`--only` every check but the source checks, drc and lvs), against the routed partition's views: routing, gatesim, equiv, rtl, clocks, crossings, power, ir, sdc, constrained, exceptions and electrical pass, slack open; drc and lvs not run in this session (run 26: drc stopped at 465 of 497 windows at 39.7 GB) | runs 26 and 29, `signoff run` |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
