Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, the 5% derate and the
uncertainties of the constraints, on placement parasitics unless the row
says otherwise. DRC is the detailed router's count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - depth
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - `01 <r01_port_first_place.rst>`_
     - ``lanai_port``
     - 14
     - placed
     - -262.9
     - -463.5
     - -13.7
     - not routed
     - not routed
     - 10,791
     - 76,017
   * - `02 <r02_buffer_depth.rst>`_
     - ``lanai_port``
     - 8
     - placed
     - -200.6
     - -95.5
     - -13.7
     - not routed
     - not routed
     - 8,385
     - 57,323
   * - `02 <r02_buffer_depth.rst>`_
     - ``lanai_port``
     - 11
     - placed
     - -193.1
     - -75.4
     - -13.7
     - not routed
     - not routed
     - 8,868
     - 60,822
   * - `02 <r02_buffer_depth.rst>`_
     - ``lanai_port``
     - 14
     - placed
     - -202.7
     - -67.4
     - -13.7
     - not routed
     - not routed
     - 9,089
     - 62,469
   * - `02 <r02_buffer_depth.rst>`_
     - ``lanai_port``
     - 15
     - placed
     - -278.9
     - -138.0
     - -13.7
     - not routed
     - not routed
     - 9,175
     - 62,942
   * - `03 <r03_top_place.rst>`_
     - ``lanai_slr``
     - 8
     - placed
     - -547.6
     - -5.6
     - 32.7
     - not routed
     - not routed
     - 173,435 with macros
     - 14,789 and 24 macros
   * - `04 <r04_port_current_rtl.rst>`_
     - ``lanai_port``
     - 8
     - placed
     - -283.3
     - -88.8
     - -19.9
     - not routed
     - not routed
     - 8,729
     - 60,569

   * - `05 <r05_port_new_constraints.rst>`_
     - ``lanai_port``
     - 8
     - placed
     - 5.5
     - 0
     - -13.8
     - not routed
     - not routed
     - 9,308
     - 64,717
   * - `06 <r06_top_committed_constraints.rst>`_
     - ``lanai_slr``
     - 8
     - placed
     - -377.4
     - -2.8
     - -1.0
     - not routed
     - not routed
     - 189,188 with macros
     - 14,966 and 24 macros
   * - `09 <r09_port_scan_place.rst>`_
     - ``lanai_port``
     - 8
     - placed, scan stitched
     - 0.2
     - 0
     - -8.1
     - not routed
     - not routed
     - 10,275
     - 65,379
   * - `10 <r10_port_clock_route.rst>`_
     - ``lanai_port``
     - 8
     - clock trees, global route stopped
     - 1.1
     - 0
     - 8.1
     - 11,124 (trial, five rounds)
     - not routed
     - 11,652
     - 80,088
   * - `11 <r11_pin_row_route.rst>`_
     - ``lanai_port``
     - 8
     - clock trees, global route, first detailed pass
     - -15.5
     - -0.07
     - -51.4
     - 0
     - 44,955 after the first pass, stopped
     - 11,514
     - 77,990
   * - `11 <r11_pin_row_route.rst>`_
     - ``lanai_slr``
     - 8
     - clock trees, global route stopped
     - -126.4
     - -31.5
     - -499.5
     - overflow, stopped
     - not routed
     - 202,552 with macros
     - 15,012 and 24 macros
   * - `12 <r12_top_clock.rst>`_
     - ``lanai_slr``
     - 8
     - clock trees, global route, first detailed pass
     - -29.2 after the trees, -33.8 at global route
     - -0.16
     - +39.0 (FF +12.0) after the trees
     - 0
     - 8,501 after the first pass (36 min); 127 after twelve passes of a later attempt, stopped
     - 202,293 with macros
     - 16,264 and 24 macros
   * - `13 <r13_port_chain_order_route.rst>`_
     - ``lanai_port``
     - 8
     - clock trees, global route, three detailed passes
     - +5.0 after the trees, +4.8 at global route
     - 0
     - +11.7 after the trees, -33.5 at global route
     - 0
     - 51,368 after the first pass, 16,242 after the third; the stage then stopped at filler placement
     - 10,913
     - 70,102
   * - `14 <r14_port_spread_route.rst>`_
     - ``lanai_port``
     - 8
     - three detailed passes, final, GDS, full sign-off run
     - -14.1 after the trees, -75.5 at global route, -131.6 in sign-off
     - -28.0 at global route, -90.9 in sign-off
     - +11.9 after the trees, -82.4 at global route, -72.2 (FF) in sign-off
     - 0
     - 40,943 after the first pass, 8,936 after the third
     - 11,045
     - 71,732
   * - `15 <r15_top_route.rst>`_
     - ``lanai_slr``
     - 8
     - routed (40 passes), final; sign-off without GDS
     - +2.1 after the trees, -5.8 at global route, -20.9 routed (one corner a session)
     - -0.23 routed
     - +39.0 (FF +12.0) after the trees, FF -3.6 routed
     - 0
     - 8,598 after the first pass, 65 after forty
     - 202,309 with macros
     - 16,498 and 24 macros
   * - `16 <r16_port_vertical_tracks.rst>`_
     - ``lanai_port``
     - 8
     - crossings counted on run 14's guides; placement trials to global route
     - -668.5 (base) and -87.2 (north band) after ``repair_design``
     - not run
     - not run
     - trials only
     - not routed
     - as run 14
     - as run 14
   * - `17 <r17_port_eco.rst>`_
     - ``lanai_port``
     - 8
     - ECO on run 14's routed database; router stopped in its third pass
     - -131.6 before, -64.1 after repair (extracted, SS)
     - -112.4 before, -22.4 after
     - -72.2 before, -6.2 after (functional); shift -97.6 before, +8.0 after
     - not reported
     - 25,299 after the first pass, 11,834 after the second
     - not written
     - not written
   * - `18 <r18_top_routed_port.rst>`_
     - ``lanai_slr``
     - 8
     - routed (64 passes) on run 14's routed partition, final, GDS, sign-off check by check
     - +10.7 after the trees, +5.3 at global route; setup met in sign-off at SS and FF
     - 0 in sign-off
     - -18.6 after the trees (flow), -13.5 (FF) in sign-off
     - 0
     - 12,937 after the first pass, 4 after the 64th
     - 203,179 with macros
     - 28,306 and 24 macros
   * - `19 <r19_port_clock_latency.rst>`_
     - ``lanai_port``
     - 8
     - clock stage trials from run 14's placement
     - -14.1 (run 14's settings) and -12.0 (chosen) after the clock stage
     - not run
     - not run
     - not routed
     - not routed
     - 10,953 (chosen)
     - as run 14, with 2,853 hold buffers (4,194 in run 14)
   * - `20 <r20_top_fixes.rst>`_
     - ``lanai_slr``
     - 8
     - global route on the partition's clock-stage view, 728 um outline
     - +15.4 placed; -4.8 at global route (SS, functional)
     - -0.01 at global route
     - +7.6 (FF, functional) and -15.7 (FF, shift) at global route
     - 0
     - not routed
     - 205,070 with macros
     - 15,645 and 24 macros
   * - `21 <r21_mutants.rst>`_
     - ``lanai_slr`` and ``lanai_port``
     - 8
     - RTL: testbench and sign-off mutant checks, top 26 of 30 and 17 of 20, partition 26 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not synthesized
     - not synthesized
   * - `22 <r22_port_wide_route.rst>`_
     - ``lanai_port``
     - 8
     - 86.5 um wide, CRC terms per 16-bit group, to detailed routing
     - +0.9 placed; -4.4 after the clock stage; -26.3 at global route (both corners in one session)
     - -0.049 at global route
     - +12.0 after the clock stage, -9.2 at global route
     - 36 in 23 gcells of the northeast corner
     - 35,771 after the first detailed pass, 14,433 at 90% of the second; not finished
     - 11,118 at global route
     - 65,939 placed, 70,939 at global route
   * - `23 <r23_port_clock_spread.rst>`_
     - ``lanai_port``
     - 8
     - clock stage trials from run 22's placement: core's register spread at SS 101.2 ps (run 22's settings) and 58.8 ps (branches balanced on the timer)
     - -4.4 (run 22's settings) and +4.7 (balanced) after the clock stage
     - -0.004 and 0
     - +12.0 after the stage's hold repair, both
     - not routed
     - not routed
     - 11,142 (balanced)
     - 74,031 instances with 3,463 hold buffers (3,350 with run 22's settings)
   * - `24 <r24_top_clock_layers.rst>`_
     - ``lanai_slr``
     - 8
     - global route on the partition's clock-stage view, clock trees on M6 and M7
     - +15.4 placed; +6.6 at global route (SS, functional)
     - 0 at global route
     - +8.1 (FF, functional and shift) at global route
     - 0
     - not routed
     - 205,066 with macros
     - 15,597 and 24 macros
   * - `25 <r25_first_full_pass.rst>`_
     - ``lanai_port``
     - 8
     - two detailed passes, final, GDS, full sign-off run without the ECO
     - +4.7 after the clock stage; +5.1 at global route; -45.3 at sign-off (SS)
     - -3.05 at sign-off (309 endpoints)
     - -10.9 functional and -38.1 shift at FF at sign-off
     - 0
     - 37,252 after the first pass, 9,296 after the second
     - 11,147 routed
     - 71,121 routed
   * - `25 <r25_first_full_pass.rst>`_
     - ``lanai_slr``
     - 8
     - run 24's global route, two detailed passes, final, GDS, sign-off without drc and lvs
     - -76.3 at sign-off (SS, functional)
     - -18.52 at sign-off (987 endpoints)
     - -39.8 output hold at FF (functional), -64.8 at SS (shift)
     - 0
     - 58,757 after the first pass, 24,773 after the second, 19,482 of the report's 20,798 on the wide gap wires
     - 205,066 with macros
     - 15,597 and 24 macros
   * - `26 <r26_top_gap_width.rst>`_
     - ``lanai_slr``
     - 8
     - gap wires at the default width, against run 25's final partition views, routed clean, final, GDS, sign-off without drc and lvs
     - +8.5 at global route (both corners in one session); -168.0 at sign-off (SS, functional, 5 scan hops)
     - -0.366 at sign-off (5 endpoints)
     - -5.4 functional at FF at sign-off; shift met
     - 0
     - 6,720 after the first pass (run 25: 58,757), 0 after the seventh
     - 205,085 with macros at global route
     - 27,689 instances at global route, taps and the 24 macros among them
   * - `27 <r27_ready_gating_side_pins.rst>`_
     - ``lanai_port``
     - 8
     - frozen RTL, side pins near the channel, 45% of M2 held back, from synthesis to detailed routing
     - -42.1 after the clock stage; -32.4 at global route (one clock gate enable)
     - -0.032 at global route
     - -3.3 at global route
     - 0
     - 31,604, 7,785 and 6,565 after the first three passes (run 25: 37,252 and 9,296 after two); later passes still running when the row was written
     - 11,054 at global route
     - 74,060 instances at global route, taps among them
   * - `27 <r27_ready_gating_side_pins.rst>`_
     - ``lanai_slr``
     - 8
     - own flops in port 0's chains, against the partition's post-tree views, routed clean, final, sign-off's crossings, slack, electrical and clocks
     - -65.5 at global route; -56.1 at sign-off (SS, functional, against post-tree views), output setup -74.2
     - -0.187 at sign-off (5 endpoints)
     - -28.3 functional at FF, -11.5 shift at FF at sign-off
     - 0
     - 5,764 after the first pass, 0 after the eighth
     - 205,052 with macros
     - 112,978 instances with fillers, taps and the 24 macros
   * - `28 <r28_port_padding.rst>`_
     - ``lanai_port``
     - 8
     - frozen RTL, one padded site beside every cell, 25% of M3 held back, from synthesis to two detailed passes
     - -35.8 after the clock stage; -74.1 at global route (the fabric input clock gate enable)
     - -0.900 at global route
     - -15.7 at global route
     - 135 (northeast corner)
     - 28,975 and 6,560 after the first two passes (run 27: 31,604 and 7,785), 61 minutes for both
     - 11,134 at global route
     - 71,208 cells at global route
   * - `29 <r29_port_full_route.rst>`_
     - ``lanai_port``
     - 8
     - RTL 5fe2522, M3 held back 15% again, detailed router's whole schedule, final and GDS without the ECO, full sign-off run
     - +5.1 after the clock stage, +4.3 at global route; -42.2 in sign-off (79 endpoints)
     - 0 at global route
     - +12.0 after the clock stage, -9.0 at global route; -17.9 functional (SS) and -80.6 shift (SS) in sign-off
     - 0
     - 31,585 after the first pass, 634 after the fourth, 0 after the twelfth
     - 11,091 routed
     - 70,372
   * - `29 <r29_port_full_route.rst>`_
     - ``lanai_slr``
     - 8
     - against run 29's post-tree partition views, routed clean, ECO with slew repair, final, GDS with the routed partition merged, sign-off without drc and lvs
     - -29.7 at global route; after the ECO, registers met and output setup -20.0 (7 outputs); -72.3 against the routed partition's views
     - -0.047 (outputs, post-tree views)
     - met after the ECO (post-tree views); output hold -72.4 (FF) against the routed partition's views
     - 0
     - 7,082 after the first pass, 0 after the seventh; ECO 0
     - 205,461 with macros
     - not counted
   * - `30 <r30_eco_top_routed_views.rst>`_
     - ``lanai_port``
     - 8
     - ECO on run 29's routed partition: port buffers, slew repair, a far clock sink, hold, setup and shift-mode hold; routed on from the existing wires, stopped by DRT-1231 in the third pass; the ECO that routes afresh was still routing at hand-in
     - +3.0 after the ECO's setup repair (estimated for new nets)
     - 0 after repair
     - +8.0 functional and +8.0 shift after repair (estimated for new nets)
     - not counted
     - ECO on existing wires: 42,706 after the first pass, 20,605 after the second
     - not counted
     - 70,372 and 3,192 new
   * - `30 <r30_eco_top_routed_views.rst>`_
     - ``lanai_slr``
     - 8
     - against run 29's routed partition views, from the floorplan; routed clean; ECO with hold at the fast corner alone, routed afresh; final, GDS, sign-off without the source checks and drc
     - +11.0 after the clock stage, +6.6 at global route; sign-off after the ECO +41.1 (all corners and modes met)
     - 0
     - -5.0 at global route; sign-off after the ECO +4.0 (FF, shift)
     - 0
     - 6,660 after the first pass, 0 after the eighth; ECO 0 after the 28th
     - 205,660 with macros after the ECO
     - not counted
   * - `31 <r31_views_parasitics_top_tree.rst>`_
     - ``lanai_port``
     - 8
     - ECO on run 29's routed partition with the shift-mode bound on the SRAM read data and the flow's extraction equal to sign-off's: port buffers, slew repair, a far clock sink, hold, setup and shift-mode hold, routed afresh
     - +3.0 after the ECO's setup repair (estimated for new nets)
     - 0 after repair
     - +8.0 functional and +8.0 shift after repair (estimated for new nets)
     - congested (GRT-0115) after the ECO's incremental global route
     - 34,468 after the first pass, 2 after the sixteenth; stopped
     - not counted
     - 70,372 and 1,654 new
   * - `31 <r31_views_parasitics_top_tree.rst>`_
     - ``lanai_slr``
     - 8
     - against run 29's partition views written again on extracted wires, from global placement, with a pair level in the H-tree and the top's registers balanced against the partitions' measured latency; routed clean; ECO routed afresh; final, GDS, sign-off's timing group
     - +6.8 after the clock stage, -4.6 at global route; sign-off after the ECO -12.3 (one output at SS)
     - -0.018 after the ECO
     - -26.7 at global route; sign-off after the ECO +6.6
     - 0
     - 6,994 after the first pass, 0 after the eighth; ECO 0 after the eighth
     - 205,492 with macros after the ECO
     - not counted
   * - `32 <r32_interclock_hold_trunks.rst>`_
     - ``lanai_port``
     - 8
     - ECO on run 29's routed partition with 38 ps of hold between core and the divided clocks; routed afresh; killed by the out-of-memory killer in the third pass
     - +2.5 after the ECO's setup repair (estimated for new nets)
     - 0 after repair
     - +8.0 functional and +8.0 shift after repair (estimated for new nets)
     - not recorded
     - 35,629 after the first pass, 9,975 after the second; killed
     - not counted
     - 70,372 and 2,298 new
   * - `32 <r32_interclock_hold_trunks.rst>`_
     - ``lanai_slr``
     - 8
     - from run 31's placement with the three clock trees eight rows apart, against run 29's views; routed clean; ECO with the partitions' clock pins matched on the routed tree, routed afresh; sign-off's timing group
     - +7.0 after the clock stage, -4.5 at global route; sign-off after the ECO -27.5 (rst_half_n at SS)
     - not recorded
     - -27.7 at global route; sign-off after the ECO -0.6 (FF, one endpoint)
     - 0
     - 7,154 after the first pass, 0 after the eighth; ECO 0
     - not recorded
     - not counted
   * - `33 <r33_replay_credit_rtl.rst>`_
     - ``lanai_port``
     - 8
     - from synthesis on RTL ``d3b09c9`` (replay and credit repairs) with run 32's constraints; routed clean; final and GDS from the routed database without the ECO; full sign-off
     - -10.9 after the clock stage, +5.1 at global route; sign-off -47.6
     - sign-off -0.725
     - +11.8 after the clock stage, -47.5 at global route; sign-off -38.0 (FF)
     - 0
     - 29,962 after the first pass, 0 after the eighth
     - 11,095
     - 71,080
   * - `34 <r34_port_grt_repair.rst>`_
     - ``lanai_port``, ``lanai_slr``
     - 8
     - partition from synthesis on RTL ``ef30d34`` with slew, setup and hold repair at global route and far clock sinks moved at the clock stage; routed clean; final and GDS without the ECO; full sign-off. Top from its floorplan on the partition's outline, routed clean, no ECO, sign-off's timing group
     - -8.1 after the clock stage, -53.6 at global route; sign-off -116.8
     - sign-off -20.79
     - +11.8 after the clock stage, +5.1 at global route; sign-off met (+9.3 at FF)
     - 0
     - 33,536 after the first pass, 0 after the 22nd
     - 11,257
     - 73,532
   * - `35 <r35_port_eco_reference.rst>`_
     - ``lanai_port``, ``lanai_slr``
     - 8
     - partition ECO on run 34's route (setup margin 25 ps); its fresh route stopped after seven passes, no database. Run 34's top taken to GDS with run 34's final partition; sign-off's logic, layout, decks, timing and gatesim groups
     - ECO's extraction -94.0 before repair, +25.1 after (sign-off on run 34: -116.8)
     - not read
     - ECO's extraction +3.8 before repair, +8.0 after
     - not read
     - 44,263 after the first pass, 5,925 after the seventh (stopped)
     - no database
     - no database
   * - `36 <r36_port_eco_logic_buffers.rst>`_
     - ``lanai_port``
     - 8
     - partition ECO on run 34's route with the wires read before the constraints, 383 excess hold buffers removed and the port buffers placed at their logic; fresh global and detailed route, stopped after the 43rd pass
     - ECO's extraction -117.2 before repair, +25.0 after
     - not read
     - ECO's extraction +3.8 before repair, +8.1 after
     - 257 (global route afresh)
     - 38,107 after the first pass, 3 after the 43rd, stopped
     - no database
     - no database
   * - `37 <r37_port_grt_edits_top_side_by_side.rst>`_
     - ``lanai_port``
     - 8
     - rebuilt from synthesis; hold buffers in excess removed and 594 port buffers added at their logic on the first global route, then routed again; routed, final from the route, sign-off
     - sign-off -59.2
     - sign-off -1.856
     - sign-off +4.9
     - 59 gcells (global route after repair)
     - 0 after 22 passes
     - 11,136
     - 65,134 synthesized
   * - `37 <r37_port_grt_edits_top_side_by_side.rst>`_
     - ``lanai_slr``
     - 8
     - floorplan to detailed route against the partition's global-route abstract, final without the ECO, sign-off
     - sign-off -49.1 (inputs), -23.0 (outputs)
     - sign-off -0.785
     - sign-off -13.8 (shift, FF)
     - none
     - 0 after 8 passes
     - 203,370
     - not read
   * - `38 <r38_top_incremental_eco.rst>`_
     - ``lanai_port``
     - 8
     - ECO on run 37's route by sizing, slew buffers and a clock buffer, routed on from the existing wires after pin access again; stopped in the third pass of its detailed route
     - ECO's extraction -59.2 before repair, +15.1 after
     - not read
     - ECO's extraction +4.9 before repair, +8.1 after
     - none reported (incremental)
     - 35,299 after the first pass, 9,807 after the second, stopped
     - no database
     - no database
   * - `38 <r38_top_incremental_eco.rst>`_
     - ``lanai_slr``
     - 8
     - floorplan to detailed route against the partition's global-route abstract with 30% slew and 30 ps setup margins at global route; ECO that routes only its changed nets; final, sign-off
     - sign-off -32.7 (inputs), -7.6 (outputs)
     - sign-off -0.440 (inputs), -0.012 (outputs)
     - sign-off +0.9
     - none
     - 0 after 7 passes, 0 after 8 ECO passes
     - 203,452
     - not read

The cell area of the top counts its macros. Hold is with ideal clocks and
before any hold repair, except in runs 10, 12 to 15, 18, 20 and 22 to 26. Runs 12, 15,
20 and 24 give each corner in a session of its own, on propagated clocks after repair, and
run 14's sign-off figures are sign-off's own. The pictures below are drawn by
``make picture-LEVEL`` (``flow/lib/picture.py``) from the placed databases of
run 29 (partition, RTL ``5fe2522``) and run 31 (top, RTL ``e3bb652``, placed
on the 728 um outline against run 29's routed partition views as written in
run 31), and by ``make picture-routed-LEVEL`` (``flow/lib/picture_gds.py``)
from the GDS of run 37 (partition, RTL ``ef30d34``, from its routed
database) and run 38 (the top after its ECO, with run 37's partition
merged). Cells are
coloured by unit (in the partition: receive red, credit orange, transmit
green, receive sequence purple, registers teal, cells outside the units blue)
and macros are hatched.

.. image:: lanai_port_place.png
   :width: 150

.. image:: lanai_port_routed.png
   :width: 150

.. image:: lanai_slr_place.png
   :width: 600

.. image:: lanai_slr_routed.png
   :width: 600

``signoff.csv`` holds the main figures of the last sign-off run of each
level, written by ``signoff run signoff/NAME.toml --record``, against which
the record check holds later runs. The partition's come from run 37's full
sign-off, which run 38's sign-off of the same database matched. The top's
come from run 38's full sign-off, after its ECO.
