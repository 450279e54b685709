Run 26: the top with its gap wires at the default width
=======================================================

Run 25 found that the top's detailed router could not finish the 329 wires
that run up the 3.9 um gaps between the partitions: they were twice as wide
on M5 to M7 (a non-default rule from run 20, there to keep their slew down),
and 19,482 of the 20,798 markers in the router's report after two passes lay
on them in the gaps, most as ``Rect Only``, spacing and shorts on M5. This
run keeps every other setting and gives those wires the default width. M3
stays blocked in the gaps, and the gap wires keep their buffers above each
gap and their relays in the south strip.

The top was built by ``make global-route-lanai_slr`` from its floorplan on
eight threads (synthesis was up to date), against the final partition views
of run 25 (LEF, and Liberty one corner a session from the final database),
top RTL ``e3bb652``. Timing below is the flow's, with both corners in one
session, and is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - global placement
     - 315 s
     - 274 buffers above the gaps, 49 relays in the south strip
   * - placement
     - 157 s
     - setup +76.1 ps, hold +45.2 ps
   * - clock trees
     - 393 s
     - setup +9.5 ps, hold -23.3 ps; 358 shift-hold buffers (run 24: 154)
   * - global route
     - 208 s
     - no overflow; M3 35.5%, M5 42.7%, M7 19.9% (run 24: 43.9%, 41.5%,
       16.6%); 1,190,458 um; setup +8.5 ps, hold -30.4 ps; the stage's
       repair found one slew violation

Detailed routing
----------------

``flow/lib/detail_route.tcl`` through the route stage's own command on
eight threads, with the default 64 passes and three antenna rounds, started
on this global route. The first pass against run 25's, at the same points:

.. list-table::
   :header-rows: 1

   * - first pass
     - 10%
     - 30%
     - 60%
   * - run 25, wide gap wires
     - 9,958
     - 21,088
     - 36,948
   * - run 26, default width
     - 1,280
     - 3,604
     - 4,795

The first pass took 22 minutes (9.9 GB at the peak) and left 6,720
violations, against 58,757 in run 25 and 12,937 in run 18 on the old
outline. None is ``Rect Only`` now:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0     68      0    713      0    202      0    125      0
   EOL                  0     31      0     19      0    137      0     71      0     10      0      8
   Metal Spacing        1     28      0    216      0    229      0    185      0     89      0     11
   Recheck              0     30      0     93      0    369      0    318      0     96      0     14
   Short                0    119      5    103     19    219     52    962     33    350     15     70
   eolKeepOut           0    147      0     81      0    713      0    663      0     78      0     27

The later passes took the count to zero:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 6,720
     - 689
     - 448
     - 30
     - 12
     - 12
     - 0

The router took 1 h 8 min (11.0 GB at the peak), its antenna check found no
violation, and the stage wrote its database in 4,237 s in all. This is the
first top on the 728 um outline that the router leaves clean.

Final, GDS and sign-off
-----------------------

The final stage took the routed database as it is (``FINAL_FROM=5_route``,
114 s), and the GDS (32 s) merges run 25's partition GDS. ``signoff run
signoff/lanai_slr.toml -j 6`` ran every check but drc, lvs and the source
checks (lock, bench, coverage, mutants), which CI runs on the same sources,
against run 25's final partition views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equiv, rtl, placement, macros, grid,
       parasitics, corners, power, ir, clocks, sdc, constrained, exceptions
     - pass; power 187.6 mW on the ``workload`` test at TT (the SRAMs and
       partitions only through their views), static drop 0.66% on VDD and
       0.77% on VSS with ideal supplies at the M7 pin shapes
   * - routing
     - pass: no open, no short, no rule broken; the pending row is removed
   * - gatesim
     - pass on the synthesized and the final netlist from every start,
       with the partition's final netlist; the pending row, written for run
       25's failure of the ``registers`` test, is removed
   * - crossings
     - 6 of 8: the stitch by location ends two chains on other ring
       registers than in run 25 (``u_ring_hub.in_valid_q_reg`` and
       ``u_ring_hub.ring_state[1]_reg``); with the scan entry naming them,
       ``--only crossings`` passes 8 of 8
   * - slack
     - functional setup -168.0 ps at SS on 5 scan hops, worst from
       ``g_port[3].u_port/scan_out[1]`` into ``rst_quarter_q_reg/SI``:
       sign-off's variant of the constraints keeps setup on the scan hops
       between registers, and the flow's variant cuts it, so the flow never
       repairs them; functional hold -5.4 ps at FF (6 endpoints, the
       ``fab_in_data`` ports into the partitions) and -2.3 ps at TT; shift
       mode met at every corner (hold +33.2 ps at SS, +5.3 ps at FF)
   * - electrical
     - slew over 320 ps on 30 pins at SS, worst 584 ps at
       ``side_buffer_274/A`` and 582 ps at ``side_buffer_276/A``, buffers at
       the gap wires (run 25, with the wide gap wires: one pin)

Drc and lvs of this top were started in a second sign-off run (``--only
drc,lvs``, eight cores). The drc check cut the GDS into 497 windows and had
finished 33 of them in about ten minutes; at that rate the rest would have
taken over two hours more, past the time left, so the run was stopped and
its partial reports were not judged. Lvs then ran alone (``--only lvs``)
and had not finished when this record was written.

What was not done
-----------------

* The slew at the gap-wire buffers is over the limit with the default
  width; the flow's estimate at global route found one violation, sign-off
  30. The buffers' sizes and places were not changed.
* The scan hops that sign-off times at functional speed are cut from setup
  in the flow's variant and are not repaired.
* No ECO and no flat timing or clock script on this top.
* ``make early-lanai_slr`` in a build folder that holds run 25's final
  partition views fails its exceptions check: the four ring and
  ``core_gated`` bounds of the scan hops (the constraints' crossings
  section) match no path in the synthesized top, where the chains are not
  yet stitched. In CI's clean checkout, with no partition views, the same
  check passes. The exceptions check on the stitched final netlist passes.
