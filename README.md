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

The RTL of both levels is complete at full size and **frozen** at commit 6aef72f, with the top at
728.0 x 331.83 um (241,572 um2, 2.19 to 1) and the partition at 86.5 x 228.69 um (run 27); from here on an
RTL change needs a reason from a report, a review or a failing test (plan document, section RTL freeze). The self-checking testbench passes all twelve of its
runs on it, also from 16 random initial states (`make bench-random`), and covers 98.99% of the top's lines
and 98.86% of its branches. Sign-off's mutant checks pass at both levels, 26 of 30 at each, and the control draws catch 18 of 20 in the
partition and 17 of 20 at the top (run 27, with a new check that catches the partition's survivor 91). Scan
flops are swapped in and stitched into 4 chains in the partition and 32 at the top.

The partition is 86.5 x 228.7 um, with its CRC terms formed per 16-bit group (`make crc-equiv` proves them
equal to the earlier terms) and its core clock branches balanced on the timer (run 23). Run 25 took it to GDS
and through a full sign-off run with two detailed routing passes and no ECO: global route had no overflow,
the router left 9,296 violations (most on M2 and M3, in the northeast corner under the fabric pins and in the
east half), and sign-off found 486 shorts in LVS, 231 DRC markers in that corner, setup -45.3 ps at SS and
shift-mode hold -78.4 ps; the other checks pass, or stand open with their figures. Run 27 rebuilt it on the
frozen RTL with its side pins in the top fifth of the west and east edges, next to the top's channel, and with
45% of M2 held back in global routing. Global route again has no overflow, with a fifth less demand on M2, and
the router's first two passes leave 31,604 and 7,785 violations against 37,252 and 9,296, but the third only
6,565 after another 71 minutes. Run 28 added one free site beside every cell in placement and held back 25%
of M3: the first two passes take 61 minutes together and leave 28,975 and 6,560 violations, still most of them
end-of-line keep-outs on M2 and spacing on M3 in the east half, and global route now has 135 overflows under
the fabric pins, so no GDS or sign-off of the partition on the frozen RTL exists yet (runs/r28_port_padding.rst). On the post-tree
scan netlist of run 27 the gate-level runs pass from every start, so the ready outputs now stay low in test
mode; one setup path misses by 42.1 ps in the flow's estimate after the clock stage, the fabric input clock
gate's enable from `fab_in_valid[0]` (run 28: -74.1 ps at global route). On run 28's post-tree netlist the
rtl check again reports the same nine registers as its `tool:` row.

The top stands on a 728 x 331.8 um outline (2.19 to 1) with the SRAM pairs centred in 90.5 um columns. With
its gap wires at the default width (run 26) the top routes clean, and its sign-off against run 25's partition
passes routing, gate-level simulation, equiv, rtl, clocks and crossings; there setup missed by 168.0 ps on five
scan hops that the flow did not repair, and 30 pins were over the slew limit at the gap-wire buffers. Its drc
was stopped at 465 of 497 windows, when the sign-off process had grown to 39.7 GB, and its lvs was not run.
Run 27 built the top against the partition's post-tree views, with the top's own flops in port 0's chains as
the plan has them and setup kept on the scan hops in the flow's constraints. It routes clean (5,764
violations after the first pass, none after the eighth), all 32 chains flush, and crossings and clocks pass.
The scan hops now meet timing, and the slew misses fell from 30 pins to 2, behind the reset port buffers.
Against post-tree views its other timing figures are estimates (setup -74.2 ps at the fabric outputs, hold
-28.3 ps at FF). Flat across both levels at SS on run 25, the partitions' core registers sit 822.4 ps after
`clk_core` (limit 600) with 148.0 ps of skew (limit 100). The design is **not signed off**. The open items
stand in `signoff/pending` and in the table below; the rtl check's row for the partition is a fault of the
sign-off command (`tool:`), with a testbench assertion standing in for the proof it could not give; it was
run again on run 25 and gave the same nine registers.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of the RTL it ran on. Timing
figures before routing are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the 5% derate and
the specification's uncertainties, on placement parasitics.

| target | specification | measured | run, RTL commit |
| --- | --- | --- | --- |
| ingress and egress throughput | 2 flits per core cycle per port | 2.000 and 2.000 (minimum over the eight ports), all VCs and one VC | bench `workload`, `workload_one_vc`, fe064cc |
| ingress latency without contention | at most 8 core cycles | 5 cycles, also for the first packet on an idle VC | bench `workload`, fe064cc |
| throughput at `BUFFER_FLITS` 8 and 15 | 2 flits per core cycle | 2.000 at both depths, latency 5 | `make bench-depths`, fe064cc |
| partition cells | about 26,000 placed | 71,121 routed with 3,463 hold buffers from the clock stage, 65,939 placed, on the CRC RTL at 86.5 um (run 25, with run 22's placement); 65,379 placed with scan flops at depth 8, the nearest of 8 to 15 (57,323 to 62,942 on earlier RTL) | runs 02, 09, 22 and 25, ee1446e |
| core clock, partition | 941 ps at SS | sign-off on the routed partition without the ECO (run 25): setup -45.3 ps at SS (309 endpoints, TNS -3.05 ns), met at TT (+89.3 ps) and FF; functional hold -10.9 ps at FF (7 endpoints); shift-mode hold -78.4 / -49.6 / -38.1 ps at SS / TT / FF (519 to 545 endpoints, SRAM read data into `u_tx/pack`); run 14 at 74.5 um: setup -131.6 ps | run 25, ee1446e |
| core clock, top | 941 ps at SS | run 27, routed top against the partition's post-tree views (estimates until the routed partition's views): the scan hops meet timing; setup -56.1 ps at SS at the `fab_in_valid` pins (the partition's fabric input clock gate), output setup -74.2 ps at the fabric outputs (467 endpoints), functional hold -28.3 ps at FF (688 endpoints at the `phy_tx_credit` inputs), shift hold -11.5 ps at FF. Sign-off on the routed top with default-width gap wires, against run 25's routed partition, without the ECO (run 26): functional setup -168.0 ps at SS on 5 scan hops that sign-off times at functional speed (`g_port[3].u_port/scan_out[1]` into `rst_quarter_q_reg/SI`), which the flow does not repair; functional hold -5.4 ps at FF (6 endpoints, `fab_in_data` ports into the partitions); shift mode met. Run 25 (wide gap wires): setup -76.3 ps at the `fab_in_data` inputs, output hold -64.8 ps. Flat across both levels on run 25 at SS: functional setup -93.1 ps (`fab_in_data` into partition 6), hold -35.8 ps inside partition 7, shift hold -67.9 ps; at FF setup +83.0 ps and functional hold -32.4 ps | runs 25, 26 and 27, top RTL e3bb652 with partition ee1446e (runs 25 and 26) and 6aef72f (run 27), `make flat-timing` on run 25 |
| partition utilization | 56% | 58.4% routed, 11,146.7 of 19,095.1 um2 (miss by 0.4 points); 55% placed (run 25, 86.5 x 228.7 um) | run 25, `make targets-lanai_port`, ee1446e |
| outline | about 2.5:1, long side east-west | 728 x 331.8 um, 2.19:1 (miss: the partition is 2.5 times its planned area and sets the top's height; the columns follow the SRAM pairs at the 12 um channel limit); 632 x 364.2 um, 1.74:1 before the partition was widened (run 11) | `make targets-lanai_slr` on the top placement of run 20, top RTL e3bb652 with partition ee1446e; the same 728.0 x 331.83 um in run 27's floorplan report at the RTL freeze, 6aef72f |
| SLVT cells | at most 25% | partition 0.58% routed (409 of 71,121), top 1.38% routed (215 of 15,597) | run 25, `make targets-LEVEL` |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | flat across both levels on run 25: 822.4 / 831.7 / 802.4 ps at SS to the registers of core / half / quarter (miss), 656.8 / 647.0 / 629.9 ps at TT and 564.5 / 543.8 / 532.4 ps at FF; the top was routed against run 22's post-tree partition view, before the partition's balancing step; run 18: 877.3 / 872.4 / 968.6 ps | run 25, `make clock-skew` |
| skew within a domain and at core crossings | at most 100 ps | flat across both levels at SS on run 25: core 148.0 ps, half 165.9 ps (miss), quarter 69.9 ps; between core and half 149.4 / 180.2 ps and between core and quarter 119.0 / 102.1 ps, each way (miss); at FF 127.8 / 99.4 / 58.7 ps and 107.1 ps from core to half; run 18 at SS: 276.1 / 114.8 / 289.4 ps | run 25, `make clock-skew` |
| top channels | at most 12 um wide | 12.000 um, 94 gaps | `make targets-lanai_slr` on the top placement of run 20 |
| static IR drop, partition / top | 1% / 2% of the supply | partition 0.60% on VDD and 0.63% on VSS (4.2 and 4.4 mV) at 31.15 mW on the `workload` test at TT, on its routed database with the router's faults (run 25); top 0.66% on VDD and 0.77% on VSS (4.63 and 5.4 mV) at 187.6 mW with ideal supplies at its M7 pin shapes, the partitions and SRAMs counted only through their views (run 26) | runs 25 and 26, `signoff run` |
| mutants caught, all / control draws | at least 85% / 70% | top 26 of 30 / 17 of 20 (survivors as in run 21, argued there), partition 26 of 30 / 18 of 20 (control survivors 92 and 110 argued in the verification document) | run 27, RTL 6aef72f, bench a657a6a |
| line and branch coverage of the RTL by the testbench | at least 90% of lines and of branches | top 98.99% of lines (1,271 of 1,284) and 98.86% of branches (696 of 704), partition 98.85% (1,113 of 1,126) and 98.74% (627 of 635); no input reaches the 13 lines and 8 branches left (doc/verification.rst) | `make coverage` in CI on 4fd6227, frozen RTL 6aef72f |
| four-state simulation | no control output unknown after reset | 382,134 bits checked after six reset sequences, none unknown | `make four-state`, this RTL |
| scan shift | every chain flushes | partition 4 of 4 chains on its routed netlist (run 25); top 32 of 32 on its routed netlist with the partition's (run 25), and 32 of 32 on run 27's routed top, whose own flops are in port 0's chains, with run 27's post-tree partition netlist | `make scan-flush`, runs 25 and 27 |
| partition routing | M1 to M6, routed clean | 86.5 um wide, run 28 (one padded site beside every cell, 25% of M3 held back): 135 global-route overflows in the northeast corner, 28,975 and 6,560 violations after the first two passes in 61 minutes (miss; stopped there); run 27 (side pins near the channel, 45% of M2 held back): global route without overflow, 31,604, 7,785 and 6,565 violations after the first three passes (miss, still routing at hand-in); run 25: 9,296 after two passes, most on M2 and M3 in the northeast corner and the east half; 74.5 um wide: 8,936 after three passes (run 14) | runs 14, 25 and 27 |
| top routing | up to M7, routed clean | run 27, against the partition's post-tree views: 5,764 violations after the first pass, 0 after the eighth; 728 um outline with the gap wires at the default width (run 26): 6,720 violations after the first pass, 0 after the seventh, no antenna violation, and sign-off's routing check passes (run 26); with the gap wires twice as wide, 24,773 after two passes, 19,482 of the 20,798 in the router's report on those wires (run 25); 632 um outline: 4 after 64 passes (run 18) | runs 18, 25, 26 and 27 |
| sign-off | SIGNOFF PASS at every level | partition, every check on its routed database and GDS without the ECO (run 25): lvs, drc, routing, slack, electrical, clocks and gate-level simulation open, rtl open by a fault of the command (`tool:` row), `runs/signoff.csv` holds run 25's figures, the other checks pass; the gate-level runs pass from every start on run 27's post-tree scan netlist (`--only gatesim`). Top (run 26, against run 25's partition), every check but drc, lvs and the source checks, which CI runs: routing, gate-level simulation, equiv, rtl, clocks, crossings and the rest pass, slack and electrical open; drc stopped at 465 of 497 windows with the sign-off process at 39.7 GB, lvs not run. Top of run 27 against the post-tree partition views (`--only crossings,slack,electrical,clocks`): crossings 8 of 8 with the scan entry for this stitch, clocks 16 of 16, slack and electrical open with the figures above | runs 25, 26 and 27, `signoff run` |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
