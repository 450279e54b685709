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
    make place-lanai_port    the partition through placement
    make signoff             sign-off of both levels on the built layouts

`bash .ci/run` installs what the run needs and then runs `make ci`. `make help` lists the main
targets. Every output goes under `build/`.

## Status

The RTL of both levels is complete at full size, and the self-checking testbench passes all twelve of its
runs on it. Both levels are synthesized and placed legally on their designed floorplans. No clock tree,
routing, GDS or full sign-off run exists yet, so the design is **not signed off**; the open items stand in
`signoff/pending` and in the table below.


## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of the RTL it ran on. Timing
figures before routing are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the 5% derate and
the specification's uncertainties, on placement parasitics.

| target | specification | measured | run, RTL commit |
| --- | --- | --- | --- |
| ingress and egress throughput | 2 flits per core cycle per port | 2.000 and 2.000 (minimum over the eight ports), all VCs and one VC | bench `workload`, `workload_one_vc`, 7075690 |
| ingress latency without contention | at most 8 core cycles | 5 cycles, also for the first packet on an idle VC | bench `workload`, 7075690 |
| throughput at `BUFFER_FLITS` 8 and 15 | 2 flits per core cycle | 2.000 at both depths, latency 5 | `make bench-depths`, 7075690 |
| partition cells | about 26,000 placed | 64,717 placed at depth 8, the nearest of 8 to 15 (57,323 to 62,942 on earlier RTL) | runs 02 and 05, 1ee626b |
| core clock, partition | 941 ps at SS | worst setup slack +5.5 ps after placement (goal for this stage: no worse than -47 ps) | run 05, 1ee626b |
| core clock, top | 941 ps at SS | -377.4 ps after placement: flow-only `scan_en` paths (since cut) and the reset to port 7 | run 06, 1ee626b |
| partition utilization | 56% | 54% placed, 74.5 x 239.5 um | run 05, 1ee626b |
| outline | about 2.5:1, long side east-west | 632 x 342.6 um, 1.84:1 (miss: the partition is 2.5 times its planned area) | run 06, 1ee626b |
| SLVT cells | at most 25% | 0.03% partition, 0.64% top | runs 05 and 06, 1ee626b |
| setup uncertainty core / half / quarter / ring | 30 / 50 / 90 / 150 ps | in the constraints | `signoff run --early`, both levels |
| port budgets PHY / fabric / arbiter / ring | 375 ps / 515 ps / 1.88 ns / 2.25 ns | in the constraints; partition budgets derived in `doc/constraints.rst` | `signoff run --early`, both levels |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | not measured: no clock tree yet | |
| skew within a domain and at core crossings | at most 100 ps | not measured: no clock tree yet | |
| top channels | at most 12 um wide | 12 um by construction of the floorplan | run 06 |
| static IR drop, partition / top | 1% / 2% of the supply | not measured: no routed design yet | |
| mutants caught, all / control draws | at least 85% / 70% | top 24 of 30 / 16 of 20, partition 23 of 30 / 17 of 20 (open) | `signoff run --only mutants`, RTL 7075690, bench 7e44e27 |
| sign-off | SIGNOFF PASS at every level | not run in full; lock, design and bench pass on both levels | CI |

The partition is far over its planned size. The cut-through buffer is only a small part of it (about 800
placed cells a slot): most of it is the egress buffer of 16 flits, the replay registers at the SRAM port, the
sequence table and the CRC logic, which the buffer depth does not touch. Run 02 gives the figures at each
depth, and the design review records the outline miss that follows from it.
