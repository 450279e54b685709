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

Run 29 (runs/r29_port_full_route.rst) rebuilt the partition (86.5 x 229.2 um) from synthesis and let the
detailed router run its whole schedule: global route has no overflow, and the router reaches **0
violations after twelve passes** in 2 h 59 min on eight threads, with no antenna violation. Taken to GDS
from the routed database without the ECO, the partition passes sign-off's routing, drc, lvs and gate-level
simulation, with equiv, crossings, power (30.99 mW), IR drop (0.70%) and the source checks. Slack (setup
-42.2 ps at SS, shift-mode hold -80.6 ps at the SRAM read data), slew (142 pins, worst 411.3 ps; 570 ports
that meet logic with no buffer between) and clock slew (one pin at 91.2 ps at TT) are open: the ECO is meant
to repair them.

Run 30 (runs/r30_eco_top_routed_views.rst) gave the partition's ECO steps for each of those findings: a
buffer at each of the 622 ports that meet logic directly, slew and load repair with 30% in hand, and a move
of the one register 100 um from its clock leaf, ahead of hold, setup and shift-mode hold repair. The
constrained finding (`scan_in[0]` and chain 0's first register timed in no mode) is the timer's reading of
the receive lanes' clock gates in shift mode, where `test_mode` holds their enable at 0 and `scan_en` opens
them; it stands as a `tool:` row, and `make shift-gates` stands in: it times the 256 registers behind those
gates with `test_mode` left free (run 29: hold +38.1 / +20.9 / +12.4 ps at SS / TT / FF, all 512 pins
timed).

Run 31 (runs/r31_views_parasitics_top_tree.rst) found why run 30's top met timing against the partition's
views while flat timing missed: **the abstract stage extracted the partition but wrote its timing models
without reading the parasitics back**, so the views put the core registers' mean clock latency at 93.9 ps
at FF where sign-off's parasitics give 182.2 ps. Every extraction in the flow now sets the kit's via
resistances and writes a SPEF, the abstract reads it back, and it also writes each clock port's mean
register latency for the top. The SRAM read data keeps its 90 ps clock-to-output bound in shift mode too,
which takes the partition's shift-mode hold buffers from 1,840 to 302; with that, the partition's ECO adds
1,654 cells instead of 3,192 and routes the partition afresh (34,468, 9,207 and 7,828 violations after the
first three passes, 2 after the sixteenth, when it was stopped; run 29's own route: 31,585, 8,482 and 6,850). It was stopped when
the session's time for runs ran out, before it wrote a database, so the partition's slack, electrical and clocks rows stand as
run 29 left them.

The top was rebuilt in run 31 from global placement against run 29's partition views written again, with
a pair level in its H-tree (the 24 partition clock pins within 10.2 ps at FF after the tree, where the outer
columns had been 40 ps late) and its own registers and SRAMs balanced against the partitions' measured
register latency. It **routed clean** (0 after eight passes) and its ECO routed clean again. Sign-off's
timing group on it passes parasitics, electrical, clocks, corners, sdc, constrained and exceptions; slack
misses on one output, -12.3 ps at SS (`fab_out_data[717]`), with hold +6.6 ps. Flat across both levels
(`make clock-skew`, run 31 with run 29's partition) the core skew fell from 251.8 to 109.5 ps at SS and is
100.0 ps at FF, and the skew at crossings from 302.8 to 203.9 ps at SS (104.4 ps at FF); insertion stays
over its limit (804.1 ps at SS). Flat timing still misses inside the partitions where core meets half:
setup -99.7 ps and hold -72.8 ps at SS (`make flat-timing`, run 31 with run 29's partition, which has no
ECO), where the routed top clocks each partition's `clk_half` pin about 21 ps after its `clk_core` pin at
FF and 23 ps at SS. Run 30's full top sign-off (routing, lvs, gate-level simulation, equiv, power, IR drop
and the rest passing) was on the earlier tree and views; on run 31's top only the timing group has run. The
top's drc (about 40 GB, alone on the machine) was not run. The design is **not signed off**. The open items
stand in `signoff/pending` and in the table below; the rows for the partition's rtl and constrained checks
are faults of the sign-off command (`tool:`), with a testbench assertion and `make shift-gates` standing in.

Run 32 (runs/r32_interclock_hold_trunks.rst) took up the flat hold miss from core into half. Its causes: the
top's half trunk lay between core's and quarter's on neighbouring M6 tracks with twice their coupling, and
the 5% derates act on the three trees apart past the generator's gates. The top's trees now run eight rows
apart, the top's ECO matches each partition's three clock pins again on the routed, extracted tree (18
delay buffers, every column within 14.6 ps at SS), and the partition keeps 38 ps of hold between core and
half or quarter. Flat with run 29's partition at SS, setup moved from -99.7 to -73.3 ps and hold from -72.8 to
-46.2 ps; the core skew grew to 144.1 ps. The top's timing group misses setup by 27.5 ps at SS on the input
`rst_half_n` and hold by 0.6 ps on one partition input; its outputs now pass. The partition's ECO with the new
constraints was stopped by the out-of-memory killer in its third routing pass, when two flat timing sessions
ran beside it, so the partition's rows stand as run 29 left them. The `tool:` rows for the partition's rtl
and constrained checks were run again with signoff 1.6d and give the same findings.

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
| core clock, top | 941 ps at SS | run 32, top from run 31's placement with its trees apart, against run 29's partition views, after its ECO (sign-off's timing group): setup -27.5 ps at SS on the input `rst_half_n`, hold -0.6 ps at FF on one partition input, outputs met (run 31: output setup -12.3 ps at SS); flat with run 29's partition at SS: setup -73.3 ps, hold -46.2 ps (run 31: -99.7 / -72.8 ps) | run 32, e3bb652 |
| partition utilization | 56% | 57.9% routed, 11,091.4 of 19,140.6 um2 (within 2 points); 55% placed (run 29, 86.5 x 229.2 um) | run 29, `make targets-lanai_port`, 5fe2522 |
| outline | about 2.5:1, long side east-west | 728 x 331.8 um, 2.19:1 (miss: the partition is 2.5 times its planned area and sets the top's height; the columns follow the SRAM pairs at the 12 um channel limit); 632 x 364.2 um, 1.74:1 before the partition was widened (run 11) | `make targets-lanai_slr` on the top placement of run 20, top RTL e3bb652 with partition ee1446e; the same 728.0 x 331.83 um in run 27's floorplan report at the RTL freeze, 6aef72f |
| SLVT cells | at most 25% | partition 0.70% routed (491 of 70,372, run 29); top 1.38% routed (215 of 15,597, run 25) | runs 25 and 29, `make targets-LEVEL` |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | flat across both levels on run 32 (top, after its ECO) with run 29 (partition): 837.7 / 844.1 / 806.8 ps at SS to the registers of core / half / quarter (miss); run 31: 804.1 / 848.6 / 805.0 ps at SS, 549.4 / 551.7 / 524.6 ps at FF | `make clock-skew`, runs 31 and 32 |
| skew within a domain and at core crossings | at most 100 ps | flat across both levels on run 32 (top, after its ECO) with run 29 (partition), at SS: core 144.1 ps, half 182.6 ps, quarter 35.7 ps; between core and half 141.5 / 176.5 ps and between core and quarter 95.9 / 116.4 ps (miss, the worst pairs inside the partition); run 31: 109.5 / 158.4 / 71.1 and 145.0 / 203.9 / 96.4 / 115.5 ps | `make clock-skew`, runs 31 and 32 |
| top channels | at most 12 um wide | 12.000 um, 94 gaps | `make targets-lanai_slr` on the top placement of run 20 |
| static IR drop, partition / top | 1% / 2% of the supply | partition 0.70% (4.88 mV) at 30.99 mW on the `workload` test at TT, on its routed database (run 29); top 0.66% on VDD and 0.77% on VSS (4.63 and 5.4 mV) at 187.6 mW with ideal supplies at its M7 pin shapes, the partitions and SRAMs counted only through their views (run 26); the top of run 30 after its ECO: 0.69% on VDD and 0.74% on VSS (4.85 and 5.2 mV) at 436.9 mW, of which each partition counts with the 30.99 mW of its own run | runs 26, 29 and 30, `signoff run` |
| mutants caught, all / control draws | at least 85% / 70% | top 26 of 30 / 17 of 20 (run 27, survivors as in run 21, argued there), partition 26 of 30 / 18 of 20 on RTL 5fe2522 (run 29; control survivors 92 and 110 argued in the verification document) | runs 27 and 29 |
| line and branch coverage of the RTL by the testbench | at least 90% of lines and of branches | top 98.99% of lines (1,271 of 1,284) and 98.86% of branches (696 of 704), partition 98.85% (1,113 of 1,126) and 98.74% (627 of 635); no input reaches the 13 lines and 8 branches left (doc/verification.rst) | `make coverage` on RTL 5fe2522 (run 29), the same as on 6aef72f |
| four-state simulation | no control output unknown after reset | 382,134 bits checked after six reset sequences, none unknown | `make four-state`, this RTL |
| scan shift | every chain flushes | partition 4 of 4 chains on its routed netlist (run 25); top 32 of 32 on its routed netlist with the partition's (run 25), and 32 of 32 on run 27's routed top, whose own flops are in port 0's chains, with run 27's post-tree partition netlist | `make scan-flush`, runs 25 and 27 |
| partition routing | M1 to M6, routed clean | **0 violations after twelve passes** (31,585, 8,482 and 6,850 after the first three, 634 after the fourth), 2 h 59 min on eight threads, no antenna violation, 647,111 um of wire; global route without overflow; sign-off's routing, drc (42 of 207 windows, 0 judged markers) and lvs checks pass (run 29). Runs 27 and 28 were stopped after two or three passes at 6,560 to 7,785 | runs 27 to 29 |
| top routing | up to M7, routed clean | run 31, against run 29's partition views written again: global route without overflow, 6,994 violations after the first pass, 0 after the eighth (1,916 s); after the ECO, routed afresh: 6,874 after the first pass, 0 after the eighth, no antenna violation. Run 30: 0 after the eighth, and 0 after the ECO's 28th; run 18 (632 um outline): 4 after 64 passes | runs 18, 30 and 31 |
| sign-off | SIGNOFF PASS at every level | partition, every check on its routed database and GDS without the ECO (run 29): SIGNOFF FAIL; routing, drc, lvs, gate-level simulation, equiv, crossings, power, ir, grid, bench, coverage, mutants and the rest pass; slack, electrical and clocks open with the figures above; constrained open by a fault of the command (`tool:` row, `make shift-gates` standing in), rtl likewise (`tool:` row). Top of run 30 after its ECO, against run 29's routed partition (`--only` every check but the source checks and drc): slack, electrical, routing, lvs, gatesim, equiv, rtl, clocks, crossings, power, ir, sdc, constrained, exceptions and the rest pass; levels fails while the partition's run does; goals need the bench, which that run left out; drc not run (run 26: stopped at 465 of 497 windows at 39.7 GB). Top of run 31 (new clock tree, against run 29's partition views written on extracted wires), sign-off's timing group only: parasitics, electrical, clocks, corners, sdc, constrained and exceptions pass; slack fails on one output (-12.3 ps at SS) | runs 29 to 31, `signoff run` |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
