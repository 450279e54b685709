# Lanai-SLR

Lanai-SLR is a scale-up link relay for eight ports of a GPU interconnect switch, in ASAP7 at a
1.0625 GHz core clock. Each port takes two 128-bit flits per core cycle from its PHY adapter and
forwards them to the switch fabric before the tail CRC arrives, and in the other direction numbers,
protects and replays the fabric's packets towards the PHY. The design has two levels: a port
partition (`lanai_port`), hardened once and placed eight times, and a top (`lanai_slr`) with the
sixteen replay SRAMs, the clock generator and the register ring hub.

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

## Targets and results

| target | specification | measured |
| --- | --- | --- |
| core clock | 941 ps at SS, 0.63 V, 100 C | |
| setup uncertainty core / half / quarter / ring | 30 / 50 / 90 / 150 ps | |
| hold uncertainty | 8 ps | |
| port budgets PHY / fabric / arbiter / ring | 375 ps / 515 ps / 1.88 ns / 2.25 ns | |
| clock insertion from the block pin, core / half and quarter | at most 600 / 700 ps | |
| skew within a domain and at core crossings | at most 100 ps | |
| SLVT cells | at most 25% | |
| partition utilization | 56% | |
| top channels | at most 12 um wide | |
| outline | about 2.5:1, long side east-west | |
| static IR drop, partition / top | 1% / 2% of the supply | |
| ingress and egress throughput | 2 flits per core cycle per port | |
| ingress latency without contention | at most 8 core cycles | |
| sign-off | SIGNOFF PASS at every level | |
