Run 15: the top through detailed route, ECO and final
=====================================================

The top was taken on from the placement of run 12 (RTL ``fe064cc``) and the
partition's abstract of its clock stage (``ABSTRACT_STAGE=4_cts``), with the
clock stage and everything after it built again on six threads. The
floorplan and placement stages were kept from run 12, which ran them on four.
Every figure at the top still rests on the partition's timing model before
routing and is an estimate, to be measured again once the routed partition's
views exist. Timing is from ``make corner-timing-lanai_slr``, one corner and
one mode per session.

Global-route timing of run 12
-----------------------------

The report script read the global route stage's guides back with
``read_guides`` and then called ``estimate_parasitics -global_routing``. The
tool warns that this gives it no routes:

.. code-block:: text

   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

The estimate that follows left some loads of long nets without any wire
delay. On the H-tree, ``clock_core_l1_1/A`` got 0.0 ps from the root while
``clock_core_l1_0/A`` got 27.7 ps, and the taps at the far end of each half
got none, so the partitions' clock pins appeared to spread over 68 ps. The
stage's own report, in the session that routed, has both halves alike (68.2
ps through ``clock_core_l1_1``). The report script now routes again with the
stage's settings, and routed stages read extracted parasitics. On run 12's
global route it gives:

.. list-table:: Run 12's global route, SS / FF (ps)
   :header-rows: 1

   * - figure
     - guides read back
     - routed in the session
   * - setup WNS at SS, functional
     - -33.8 (1 endpoint)
     - -23.2 (6 endpoints)
   * - hold WNS at FF, functional
     - -17.7 (86 endpoints)
     - -2.3 (10 endpoints)
   * - shift-mode hold WNS, SS / FF
     - -128.2 / -107.3
     - -61.1 / -69.5
   * - partitions' clock pins, core, SS (least, median, most)
     - 244, 283, 312
     - 414, 428, 436
   * - partitions' core registers, SS (median)
     - 594
     - 739

The insertion of 594 / 609 / 650 ps that run 12 and the open items give for
global route is therefore wrong. On wired clocks the partitions' registers
stand at 739 / 760 / 795 ps at SS, as after the tree, and the 600 ps limit on
core is missed by about 140 ps.

Setup at ``fab_in_valid[0]``
----------------------------

Every partition input and output budget counts from the mean late arrival at
the top's registers on ``core_gated``, and there are four of them (the three
reset registers and ``quarter_phase_reg``). They were matched to the
partitions' registers at the fast corner. On run 12's global route they stood
24 ps behind them at FF and 52 ps at SS (792 against 739 ps), so every
partition input lost 52 ps at SS:

.. code-block:: text

   Startpoint: fab_in_valid[12] (input port clocked by core_gated)
   Endpoint: g_port[6].u_port (rising edge-triggered flip-flop clocked by core_gated)
     24.9 1381.3 ^ input2164/Y (BUFx12f_ASAP7_75t_SL)
     36.4 1417.8 ^ g_port[6].u_port/fab_in_valid[0] (lanai_port)
    ...
     62.9 1394.5   library setup time
                   -23.2   slack (VIOLATED)

The match compares early arrivals. The budgets launch from the late arrival,
and the 13 to 15 delay buffers ahead of these registers are derated 5% each
way and share no path with a partition's clock pin, while the partition's own
tree is folded into its model's setup and hold values, which take no derate.
The four registers are now matched 25 ps ahead at the fast corner
(``reference_lead``). After the tree they stand at 739 ps at SS against the
partitions' 735 ps, and at 488 against 494 ps at FF.

Shift-mode hold
---------------

In shift mode the ring side's registers take the core clock through the ring
mux and stand at the core target, while the hub's quarter registers stand at
the later quarter target. The chains pass between them, and the flow's
functional variant leaves hold between the ring clock and the block clocks
unchecked, so no repair saw those hops. After run 12's tree, at SS:

.. code-block:: text

   Startpoint: u_ring_hub.access_wdata[12]_reg
   Endpoint: chain_data[1]_reg (rising edge-triggered flip-flop clocked by scan)
      0.4  752.2 ^ u_ring_hub.access_wdata[12]_reg/CLK (SDFHx1_ASAP7_75t_L)
      1.5  866.4 ^ chain_data[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
           -45.4   slack (VIOLATED)

The ring inputs into the hub's ring registers missed by as much, against the
mean arrival of all the top's registers.

Both modes can't share one session, because each mode's port budgets take
reference pins, which OpenSTA can't replace or unset. The clock stage now
writes a scratch copy of its database after the trees, repairs hold in a session of its own with
the shift constraints read (``repair_shift_hold`` in the top's repair
settings), and applies the new nets, cells and pin connections that session
reports, before its functional repair. The ECO stage does the same on the
extracted parasitics, through a hook that the partition does not use. With
``test_mode`` free, as the flow's shift variant needs it, OpenSTA also infers
clock gating checks at the ring mux (-4.9 ns of hold, -0.6 ns of setup).
Sign-off holds ``test_mode`` at 1 in shift mode and sees no such check, so the
flow's shift variant disables them.

On run 12's tree the shift repair inserted 231 buffers and left hold at
+19.9 / +12.0 ps (SS / FF) in shift mode, functional timing unchanged. In
this run it inserted 641 buffers before the functional repair, which then
needed 30 more.

Clock stage and global route
----------------------------

.. list-table:: One corner at a time (ps)
   :header-rows: 1

   * - figure
     - run 12, tree
     - run 15, tree
     - run 15, global route
   * - setup WNS at SS, functional
     - -29.2 (8 endpoints)
     - +2.1
     - -5.8 (3 endpoints)
   * - setup WNS at FF, functional
     - +123.1
     - +143.4
     - +139.7
   * - hold WNS at SS / FF, functional
     - +39.0 / +12.0
     - +39.0 / +12.0
     - +30.0 / -2.3 (12 endpoints)
   * - hold WNS at SS / FF, shift
     - -45.4 / -55.9
     - +19.9 / +12.0
     - +18.8 / -2.3 (13 endpoints)
   * - top core registers at SS / FF
     - 781 / 515
     - 739 / 488
     - 747 / 492
   * - partitions' core registers at SS / FF
     - 735 / 494
     - 735 / 494
     - 747 / 503
   * - hold buffers
     - 475
     - 713
     - 713

Run 12's shift-mode figures at the tree leave out the ring mux's gating
checks. The clock stage took 203 s and the global route 124 s, with a peak of
2.5 GB. Global routing left no overflow (26.2% of the capacity used, M5 at
46.6%).

At global route the partitions' core clock pins spread over 36 ps at SS (415
to 451 ps), and the worst setup path is now an output:

.. code-block:: text

   Startpoint: g_port[4].u_port (rising edge-triggered flip-flop clocked by core_gated)
   Endpoint: fab_in_credit_vc[28] (output port clocked by core_gated)
     99.6  394.8 ^ clock_core_l1_1/Y (BUFx16f_ASAP7_75t_L)
     77.5  472.4 ^ clock_core_tap_4/Y (BUFx12f_ASAP7_75t_L)
    658.8 1141.0 ^ g_port[4].u_port/fab_in_credit_vc[4] (lanai_port)
     55.5 1196.4 ^ place15291/Y (BUFx12f_ASAP7_75t_SL)
                  -5.8   slack (VIOLATED)

The east half of the H-tree takes 99.6 ps through its level-one buffer and
the west half 77.9 ps. The two halves are alike in the floorplan, so the
difference lies in their routes. The trunk and the H-tree still need layers
of their own.

Detailed route
--------------

The first attempt ran with the full limit of 64 passes on six threads. Its
first pass took 18 min 45 s (1 h 48 min of CPU, 8.7 GB at its peak) and left
8,598 violations, and the count then fell as in run 12:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 4
     - 8
     - 17
     - 18
     - 25
     - 26
     - 33
     - 34
     - 40
     - 44
   * - violations
     - 8,598
     - 1,390
     - 385
     - 148
     - 108
     - 339
     - 89
     - 307
     - 74
     - 170
     - 65
     - 63

Passes 18, 26 and 34 rip up wider areas and recover within one or two
passes. After pass 46 every violation left was on M7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63.
   Viol/Layer          M7
   Metal Spacing       62
   Short                1

The router's pass 44 was its first on stubborn tiles. It took 24 min 29 s and
raised the router's memory from 7.1 GB to 17.5 GB, while the partition's
detailed routing beside it held 23 GB and was still growing, with 7.5 GB of
the machine left. The run was ended in pass 47, the next stubborn-tiles pass,
1 h 46 min after it started and before it wrote a database, to keep within
the memory given to the top. The
route was started again with ``ROUTE_END_ITER=40``, which stops before the
first stubborn-tiles pass. The router repeats exactly at one thread count, and
every pass gave the count of the first attempt, ending at 65 violations. The
stage took 1 h 25 min (5,106 s) with a peak of 9.4 GB, and found no antenna
violation. It routed 1,171,704 um of wire with 242,060 vias.

Every violation left lies at the north edge, between the ends of the M7
supply straps (``y`` = 363.969 um, the core's top) and the wires of fabric pins
on M7 just above them:

.. code-block:: text

   Short M7 165.0560 363.9570 165.0880 363.9690 net:VDD net:fab_out_data[573]
   Metal Spacing M7 164.7360 363.9690 164.7680 364.0210 net:VSS net:fab_out_data[569]

.. code-block:: text

   VSS M7 164268 261 164812 363969
   VDD M7 164908 261 165452 363969
   fab_out_data[569] pin M7 164736 364160 164768 364230

The top's pin plan put the fabric pins on M5 and M7 tracks without keeping
clear of the supply straps, so a pin could stand over the end of an M7 strap.
M7 runs north to south only, and the 0.19 um between the strap's end and the
pin leaves the router no legal way down. The top's floorplan now keeps the
fabric pins' M7 tracks 0.1 um clear of every M7 strap pair, as the partition
does for its M5 pins. Only the floorplan stage was run with it, in a scratch
folder: 222 of 1,878 M7 signal pins stood over a strap or within 0.072 um of
one before, and none of 1,746 after, the rest going to M5. The floorplan
check gives 49 passed and 2 missed on both databases (cells not yet placed
and chains not yet stitched, as on every floorplan database). The top was not
routed again with it.

.. list-table:: After detailed routing, extracted, one corner at a time (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS, functional
     - -20.9 / -232.4 (29 endpoints)
     - +123.8
   * - hold WNS, functional
     - +29.6
     - -3.6 (8 endpoints)
   * - hold WNS, shift
     - -5.5 (3 endpoints)
     - -10.1 (19 endpoints)
   * - top core registers (median)
     - 739
     - 492
   * - partitions' core clock pins (least, median, most)
     - 411, 431, 445
     - 283, 300, 315
   * - partitions' core registers (median)
     - 742
     - 504

The setup misses at SS are the partitions' fabric outputs
(``fab_out_vc``, ``fab_in_credit_vc``, ``fab_in_ready``), whose wires cross
the replay strip to the north edge, and one input (``fab_in_valid[0]`` of
port 7, -6.2 ps). The stage's own report estimates every wire from placement
and gives +0.5 ps, which means nothing once the routes exist.

ECO
---

The top's ECO settings (``flow/lanai_slr/eco.tcl``) keep a hold margin of
10 ps and a setup margin of 5 ps, and name the shift-mode repair. The stage
ran on the routed database with ``ROUTE_END_ITER=10`` for its own routing, to
fit the time left. Extraction covered 34,153 nets. In the
stage's session, with both corners loaded, the repairs went as follows:

.. list-table::
   :header-rows: 1

   * - repair
     - endpoints
     - result
   * - hold, functional, both corners in one session
     - 410
     - 413 buffers, -3.6 to +10.0 ps
   * - setup, functional
     - 41
     - 60 cells resized, -21.1 to -13.5 ps, 11 endpoints left
   * - hold, shift mode, in a session of its own
     - 26
     - 44 buffers, -10.1 to +10.0 ps

One corner at a time, the routed database fails hold at only 8 endpoints at
FF. With two corners in one session the generated clocks take the slow
corner's source latency at the fast one too, which would account for the
other 400 or so, although they were not traced one by one. The new
and moved cells took 977 nets back to the router, whose first pass took
20 min 50 s (10.1 GB at its peak) and left 1,602 violations on every layer,
mostly shorts on M2 and M3. The second
pass had reached 1,105 violations at 40% after 8 min 42 s when the stage was
ended, because its remaining passes would not have finished before this run's
time was up. It wrote no database, so the final stage took the routed
database as it was (``FINAL_FROM=5_route``), without the ECO.

Sign-off, without the GDS
-------------------------

The final stage took 62 s. Sign-off was run on its database with the checks
that need no GDS and no routed partition:

.. code-block:: text

   signoff run signoff/lanai_slr.toml --only timing,placement,macros,grid,routing,antenna --out build/signoff-top-r14 -j 6

It times the top with the partition's post-tree Liberty views, so its timing
figures are estimates too.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement
     - pass (4 of 4)
   * - grid
     - pass (7 of 7)
   * - macros
     - pass (11 of 11)
   * - parasitics
     - pass (3 of 3)
   * - corners
     - pass (11 of 11)
   * - clocks
     - pass (16 of 16)
   * - sdc
     - pass (21 of 21)
   * - constrained
     - pass (19 of 19)
   * - exceptions
     - pass (3 of 3)
   * - antenna
     - not applicable, the kit has no antenna rules
   * - routing
     - fail (4 of 7): the 62 spacing and 3 short markers on M7 at the north
       edge above
   * - electrical
     - fail (7 of 13): slew on 48 pins at SS, worst 2.10 ns at
       ``side_buffer_273/A`` against 0.32 ns
   * - slack
     - fail (24 of 36), below

.. list-table:: Slack failures of sign-off, worst (ns) and endpoints
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, functional
     - -1.483 (27)
     - -1.277 (18)
     - -1.165 (11)
   * - output setup, functional
     - -0.776 (57)
     - -0.507 (27)
     - -0.346 (24)
   * - hold, functional
     - -0.347 (2)
     - -0.281 (2)
     - -0.271 (10)
   * - hold, shift
     - -0.0055 (3)
     - -0.0082 (9)
     - -0.0101 (19)

The other 24 items pass, setup in shift mode and output hold among them. The
paths that sign-off's reports list for the functional misses (9 setup and 2
hold paths at SS) are all scan paths, timed at functional speed across
unrelated clocks. The worst setup path runs from ``scan_in[0]``, whose budget counts from
``core_gated``, to ``u_ring_hub.in_data_q[9]_reg/SI`` on the ring clock, with
4 ps between the two edges. The output misses run from the partitions'
``scan_out`` pins to the ``scan_out`` ports, and the hold misses from ring
registers to the partitions' ``scan_in`` pins. The flow's functional variant
cuts setup to ``SI`` and scan ports and hold between ring and the core clocks,
but the variant that sign-off reads has neither, and holding ``scan_en`` at 0
does not remove the checks on ``SI``. The shift-mode misses are the ones that
the routed database left (3 and 19 endpoints at SS and FF in the flow's own
timing), which the ECO would have repaired.

The slew failures are on the ``test_mode`` net. One input buffer drives the
three clock gates' ``SE`` pins, the ring mux and the eight buffers above the
partition gaps, across the channel. The flow holds ``test_mode`` at 0 by case
analysis in functional mode, and repair then leaves the constant net alone.
The other slew misses (0.50 to 0.68 ns) are long-wire buffers placed on
estimated parasitics, which no repair saw after routing because the ECO did
not finish.

The run took 17 min on six cores with a peak of 6.6 GB and ended in
``SIGNOFF FAIL`` (9 passed, routing, slack and electrical failed). Its
figures, as estimates: setup slack -1.483 ns and hold slack -0.347 ns
(functional, SS), shift-mode setup +3.715 ns and hold -0.0055 ns at SS,
clock latency 0.822 ns (scan, SS), clock skew 0.131 ns, port skew 0.082 ns,
clock slew 33.3 ps, 16,498 placed cells, 88.2% utilization of the core with
the macros, 1,171,700 um of wire and 242,060 vias.

Not run
-------

* The GDS stage, and with it sign-off's drc, lvs and levels checks: the
  partition has no GDS yet.
* Sign-off's power and ir checks, which simulate the workload on the final
  netlist, for lack of time.
* The ECO stage to its end (ended in its second routing pass), so no
  ``5_3_eco`` database or timing exists. The final stage and sign-off read
  the routed database without the ECO.
* Detailed routing with the full limit of passes (ended in pass 47 for
  memory; the record's route stops at 40).

Open
----

* The 65 routing violations at the north edge. The pin plan that keeps the
  M7 fabric pins off the straps is written and checked on the floorplan, and
  the top must be rebuilt from its floorplan to route with it.
* The ECO's hold repair loads both corners in one session and repaired 410
  endpoints where one corner at a time shows 8. Its 413 buffers left 1,602
  router violations after one pass, and each routing pass of the ECO took 20
  minutes. The repair needs one corner a session, as the report script does.
* Sign-off times scan paths in functional mode across ring and the core
  clocks (setup -1.48 ns, output setup -0.78 ns, hold -0.35 ns at SS). The
  cuts that the flow's variant makes need an equivalent, with its reason, in
  the variant that sign-off reads, or the chains must not cross between ring
  and core registers.
* The ``test_mode`` net has a slew of 2.1 ns after routing: it needs a buffer
  tree that the flow builds even though the net is constant in functional
  mode.
* The H-tree's two level-one nets were routed unlike each other (99.6 against
  77.9 ps at SS at global route), so the partitions' clock pins spread by 34 to 36 ps,
  and the fabric outputs miss setup by up to 21 ps at SS after routing. The
  trunk and the H-tree need layers of their own.
* Clock insertion to the partitions' registers is 742 / 742 / 759 ps at SS
  for core / half / quarter after routing, over the 600 / 700 ps limits, as
  an estimate on the post-tree model.
* Every figure here rests on the partition's post-tree timing model. The top
  is to be rebuilt on the routed partition's views.
