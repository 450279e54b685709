Run 14: the top through detailed route, ECO and final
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
unchecked, so no repair saw those hops:

.. code-block:: text

   Startpoint: u_ring_hub.answer_data[3]_reg (rising edge-triggered flip-flop clocked by scan)
   Endpoint: u_ring_hub.reply_data[11]_reg (rising edge-triggered flip-flop clocked by scan)
     583.6 ^ u_ring_hub.answer_data[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
     768.0 ^ u_ring_hub.reply_data[11]_reg/CLK (SDFHx2_ASAP7_75t_R)

Both modes can't share one session, because each mode's port budgets take
reference pins, which OpenSTA can't replace or unset. The clock stage now
writes its database after the trees, repairs hold in a session of its own with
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
     - run 14, tree
     - run 14, global route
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
the west half 77.9 ps, because the router put the two level-one nets on
different layers. The trunk and the H-tree still need layers of their own.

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
before it wrote a database, to keep within the memory given to the top. The
route was started again with ``ROUTE_END_ITER=40``, which stops before the
first stubborn-tiles pass. The router repeats exactly at one thread count, so
it reached the same 65 violations.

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
FF. The other 400 or so come from the two corners in one session, where the
generated clocks take the slow corner's source latency at the fast one too,
so most of the 413 buffers answer misses that sign-off does not see. The new
and moved cells took 977 nets back to the router, whose first pass took
20 min 50 s (10.1 GB at its peak) and left 1,602 violations on every layer,
mostly shorts on M2 and M3 in the strips where the buffers went. The second
pass had reached 1,105 violations at 40% after 8 min 42 s when the stage was
ended, because its remaining passes would not have finished before this run's
time was up. It wrote no database, so the final stage took the routed
database as it was (``FINAL_FROM=5_route``), without the ECO.
