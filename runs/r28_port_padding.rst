Run 28: placement padding and M3 relief in the partition
========================================================

Run 28 rebuilt the partition from synthesis on the frozen RTL (``6aef72f``)
on eight threads, with two changes aimed at the router's largest classes in
run 27 (after its second pass, 2,331 end-of-line keep-outs at pins on M2 and
1,430 metal spacing markers on M3):

* one free site on each side of every cell in global and legal placement
  (``placement_pad_sites`` in the partition's settings, set again by every
  stage that loads a database), with the global density raised from 0.60 to
  0.72 so that the padded cells keep about the same spread;
* 25% of M3 held back in global routing instead of 15%.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (flow's session)
   * - placement
     - 274 s and 106 s
     - 66,163 placed cells, 98 SLVT (0.15%), 10,452 um2 (55%); setup +0.7 ps, hold -8.0 ps with ideal clocks
   * - clock stage
     - 559 s
     - core registers 305.6 to 375.2 ps at SS, median 336.5 ps; 3,389 hold buffers; setup -35.8 ps, hold +11.5 ps; 11,125 um2 (58%). The repair ran in its second session without a fault.
   * - global route
     - 551 s
     - 135 overflows (M5 86, M3 31), all in the northeast corner under the fabric pins (x above 65 um, y above 207 um); 804,152 um of wire (run 27: no overflow, 765,655 um); setup -74.1 ps at ``u_tx/in_gate.gate/ENA`` (run 27: -32.4 ps), in-to-register -17.2 ps, register-to-register -5.7 ps, hold -15.7 ps
   * - detailed route, passes 0 and 1 (``ROUTE_END_ITER=1``, no antenna rounds)
     - 3,669 s for both
     - 28,975 and 6,560 violations (run 27: 31,604 in 63 min and 7,785 in 81 min)

Layer use at global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              331172        182902           55.23%             2 /  0 /  7
   M3              684560        465460           67.99%             0 /  2 / 31
   M4              580006        184776           31.86%             2 /  0 /  6
   M5              563769        283648           50.31%             0 /  2 / 86
   M6              318722         15425            4.84%             1 /  0 /  5

After the second pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      3      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    198      0    117      0      3      0
   EOL                  0    387      0    150      0    104      0     22      0      0
   Metal Spacing       23    130      0   1052      0    140      0     64      0      0
   Recheck             10    223      0    154      0     22      0      0      0      0
   Short                0    329     16    309      1    120      3     32      2      3
   eolKeepOut           0   1830      0    505      0    500      0    102      0      6

The markers of ``5_route_drc.rpt`` counted in cells of a quarter of the width
by a tenth of the height (21.6 x 22.9 um), north at the top:

.. code-block:: text

   y (um)   west                      east
      206     37     64     70    410
      183     47     81    300    290
      160     80     53    422    461
      137    137     69    334    447
      114     95     71    331    242
       91     54     49    314    170
       69     55     47     52     82
       46     22     39     49     43
       23     25     51    119    647
        0    223     88    302     88

What it decided
---------------

The padding cut the router's markers by 8% and 16% after the first two passes
and more than halved the time of each pass, but it is not the cure: the
end-of-line keep-outs on M2 fell only from 2,331 to 1,830, and the markers
still gather in the east half (the upper 160 um of its two quarters), in the northeast corner
under the fabric input pins, and at the PHY transmit pins in the southeast
corner (647 in one cell). The extra M3 relief moved demand to M5 and gave 135
overflows under the north pin row, so it is to be taken back or paired with
more room at that row. The padding also lengthened the wires by 5%, and the
fabric input clock gate's enable now misses by 74.1 ps at global route: the
gate's clock pin is reached at 209 ps while the input delay counts from a
register clock at 390 ps, and the enable goes through an input buffer and an
AND gate to a gate placed far from ``fab_in_valid[0]``.

The route was stopped after two passes by ``ROUTE_END_ITER=1``, so this run has
no routed database, ECO, GDS or sign-off.

Retry of the rtl row
--------------------

``signoff run`` with ``--only rtl`` on a scratch copy of the partition's
configuration that points at this run's ``4_cts.odb`` (660 s) gives the same
nine registers as runs 14 and 25 (``u_credit.pop_above[1]`` to ``[7]``,
``pop_credit_one`` and ``pop_credit_two``) of 11,205, so the ``tool:`` row
stands.
