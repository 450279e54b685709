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
first top on the 728 um outline that the router leaves clean. Final, GDS
and sign-off of this top had been started, and had not finished, when this
record was written.

What was not done
-----------------

* The top's slew on the gap wires at the default width is known only from
  the flow's estimate at global route.
