Run 34: the partition on ef30d34 with repair at global route, and the top on its views
=======================================================================================

Run 34 rebuilt the partition from synthesis on RTL ``ef30d34`` (the credit
unit's want stopping at 63), eight threads throughout, and moved part of the
ECO's work ahead of routing, so that one detailed route gives a partition
closer to sign-off. The ECO routes the whole partition again (about four
hours), and it did not run in this run.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - why
   * - clock stage (partition)
     - a register clock pin more than 50 um from its leaf buffer moves to the
       nearest leaf of the same tree when that one is at most half as far
       (``reattach_far_clock_sinks``, moved from the ECO into
       ``flow/lib/partition_repair.tcl``)
     - run 33's routed partition had 95.7 ps of clock slew at TT on
       ``half_rst_n_reg`` against 60 ps
   * - global route (partition)
     - slew and load repaired with 20% in hand, setup with 20 ps in hand, and
       hold repaired again on global-route parasitics with the clock stage's
       12 ps margin (``grt_design_margin``, ``grt_setup_margin``,
       ``grt_hold_margin`` in ``flow/lanai_port/route.tcl``)
     - run 33 read setup +5.1 ps at global route and -47.6 ps at sign-off
       (57 endpoints, 12.7 ps each on average), hold -47.5 ps at global route
       with no repair there, and 30 slew pins at sign-off
   * - placement (partition), tried and taken back
     - a BUFx4 beside the pin of each port whose net reached a cell other than
       a buffer (1,151 ports)
     - global routing overflowed by 2,135 (M3 1,321, M5 625) in the top and
       bottom 20 um, under the north and south pin rows (run 33: none); the
       route was stopped in its first pass, and the port buffers stay with
       the ECO

Hold repair on global-route parasitics had run for over 20 minutes without
finishing in run 11. Before this run it was tried on run 33's global route,
read again in a session of its own on four threads: 430 s, 498 buffers, hold
from -25.3 to +12.0 ps, setup unchanged.

Partition stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 153 s
     - 9,239.7 um2 (run 33 on d3b09c9: 9,277.9 um2), 11,145 flops
   * - floorplan
     - (unchanged inputs)
     - 86.5 x 226.26 um, 830 rows (run 33: 86.5 x 227.07 um)
   * - placement
     - 114 s
     - 65,002 cells, setup +1.3 ps, hold -8.1 ps (ideal clocks)
   * - clock stage
     - 722 s
     - one register clock pin moved (``u_tx/pack.stage_bank[1]_reg``, 75 um
       from its leaf, to a leaf 18 um away); 5,010 hold buffers (run 33:
       4,541); setup -8.1 ps, hold +11.8 ps
   * - global route
     - 1,540 s
     - no overflow in the first routing, 794,648 um (run 33: 782,718 um);
       slew on 15 nets (18 buffers); setup from -114.0 ps to +20.0 ps with
       the margin (547 cells resized, 458 of them threshold swaps, 9
       buffers); hold from -21.0 ps, 246 buffers. The routes were gone after
       the antenna step (EST-0005, as since run 22), and routing the block
       again from its final placement left 263 overflows in 183 gcells, 143
       of them under the north pin row; timing on that routing: setup
       -53.6 ps (``fab_in_data[107]`` into ``u_tx/in_data[107]_reg``, through
       seven hold buffers), hold +5.1 ps
   * - detailed route
     - 11,293 s (with the top's stages beside it)
     - 33,536 violations after the first pass, 9,428, 8,508, 1,906 and
       1,289 after the next four (run 33: 29,962, 7,431, 6,174 and 417),
       **0 after the 22nd** (run 33: the 8th; this record first said the 15th, counting the passes that its log opens with a line of their own), no antenna violation, 680,297
       um, at most 27.8 GB
   * - final and GDS, without the ECO (``FINAL_FROM=5_route``)
     - about 8 minutes
     - 73,532 cells, 59.6% utilization; the abstract's LEF is the same as
       the one written from the clock stage

Sign-off of the routed partition without the ECO (``signoff run
signoff/lanai_port.toml -j 8``, out ``build/signoff-port-r34``): SIGNOFF FAIL,
21 checks pass, among them lvs, equiv, drc (0 judged markers), routing,
gatesim (24 of 24), bench, coverage (98.85% / 98.60%), power (32.04 mW), ir
(0.59%), crossings, constrained, sdc and exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - run 34
     - run 33
   * - slack
     - setup -116.8 ps at SS (987 endpoints, worst ``fab_in_data[107]`` into
       ``u_tx/in_data[107]_reg`` through seven hold buffers), +29.5 ps at TT;
       **hold met in both modes at every corner** (at FF +9.3 ps functional,
       +6.6 ps in shift mode)
     - setup -47.6 ps; hold -38.0 ps functional and shift at FF
   * - electrical
     - slew on 27 pins at SS, worst 375.9 ps; 537 ports with no buffer
     - 30 pins, 443.9 ps; 537 ports
   * - clocks
     - **pass**, 16 of 16 items; the pending row is removed, as the command
       asked (``nothing fails under the pending row``)
     - port skew 54.0 ps against 47.05 ps; clock slew 95.7 ps at TT
   * - mutants
     - 25 of 30 (the same draw as CI's on ef30d34), open row
     - 26 of 30 on d3b09c9
   * - rtl
     - the same 9 registers (``tool:`` row)
     - the same
   * - record
     - figures moved with the layout, open row
     - open

Hold repair at global route met hold at sign-off, but on inputs from the
fabric port the hold buffers stand in the setup path: ``fab_in_data`` into
``u_tx/in_data`` passes seven BUFx2 in a row, and the setup miss there grew
from -53.6 ps at global route to -116.8 ps. The ECO, which repairs setup by
sizing on extracted parasitics, has not run on this layout.

The top
-------

While the partition routed, the top was built from its floorplan through
detailed routing against run 33's partition views (86.5 x 227.07 um), to have
its placement ready. Global route: no overflow, setup -86.0 ps
(``rst_core_q_reg`` into partition 7's ``rst_core_n``), hold -65.2 ps. The
detailed router did not converge: 10,060 violations after the first pass, 432
after the 16th and 561 after the 64th (78 minutes). All 561 lay at y = 230.3
um, 548 on M5, every one against ``VDD``: the partitions' north edge stood at
230.142 um, and the first M6 supply strap of the top's grid above it at
230.31 um, with the M5 straps starting there, 0.168 um above the partition's
north pin row. Run 32's partition (229.23 um tall) ended 0.71 um below the
nearest strap, and run 34's (226.26 um) ends 0.978 um below it. The M6 straps
keep their 2.7 um pitch from the core's origin whatever the partition's
height, so a partition height can put a strap against the pin row; the
floorplan does not guard this yet.

The top was then built again from its floorplan against run 34's partition
views written from the partition's clock-stage database
(``ABSTRACT_STAGE=4_cts``). On run 33's partition the LEF written that way was
byte for byte the LEF written from the final database (every layer up to M6
is taken whole), so the top's outline, pins and blockages are those of the
final partition; the timing models were those of the clock stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, global placement, placement, clock stage
     - 66 s, 162 s, 78 s, 162 s
     - as the flow builds them, from the new partition outline
   * - global route
     - 798 s
     - no overflow, 1,153,423 um
   * - detailed route
     - 2,327 s (with the partition's route beside it)
     - 10,022 violations after the first pass, 1,160 and 790 after the next
       two, **0 after the sixth**, no antenna violation, 1,111,358 um;
       setup -38.1 ps and hold -42.9 ps on the flow's estimates
   * - final, without the ECO (``FINAL_FROM=5_route``)
     - about 3 minutes
     - 203,381 um2 of cells and macros

The top's ECO reads the partition's final views and routes the top again
(about half an hour); it did not run in this run.

Sign-off's timing group on this top (``signoff run signoff/lanai_slr.toml
--only timing -D port_build=build/port-r34-cts``, out
``build/signoff-slr-r34t``), with the partition's clock-stage timing models:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics, corners, clocks, exceptions, constrained, sdc
     - pass (clocks 16 of 16: skew 135.7 ps, port skew 116.6 ps within
       their limits, clock slew 29.7 ps)
   * - slack
     - setup -24.6 ps at SS from ``fab_in_data[1142]`` into partition 4 (14
       endpoints) and output setup -29.3 ps at SS from partition 2's
       ``fab_in_credit_vc[1]`` to ``fab_in_credit_vc[13]`` (15 endpoints);
       met at TT and FF; hold met in both modes at every corner, at least
       +17.4 ps functional and +0.5 ps in shift mode (run 32, after its ECO,
       against run 29's views: setup -27.5 ps, hold -0.6 ps)
   * - electrical
     - fail: slew on 3 pins at SS, worst ``side_buffer_228/A`` 375.4 ps and
       ``rst_quarter_q_reg/D`` 357.6 ps against 320 ps, the reset wires that
       the ECO's slew step repairs on extracted parasitics (run 29: 534.1 ps)

These figures are of a top without its ECO, timed with partition models from
the partition's clock stage. The same group with the partition's final views
(out ``build/signoff-slr-r34f``): setup -100.8 ps at SS from
``fab_in_data[1131]`` into partition 4 (375 endpoints), shift-mode hold -0.2
ps at FF into ``u_ring_hub.u_sync_flag_ack/stage1_reg`` (one endpoint), the
same 3 slew pins; clocks, exceptions, constrained and sdc pass. The final
partition's input hold buffers make the top's input paths into it longer than
the clock-stage models stated.

Open
----

* the partition's ECO (port buffers, slew, setup by sizing) and the top's ECO
  against the final views, then the top's full sign-off, flat timing and
  clock skew, and the top's drc;
* a guard in the top's floorplan for the distance between the partitions'
  north edge and the first M6 supply strap above it.
