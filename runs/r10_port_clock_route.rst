Run 10: partition clock trees and the first global route
========================================================

The partition of run 09 went through the clock stage of commit ``ca7d554``
and into global routing. The clock stage finished; global routing did not
converge and was stopped, so the partition has no detailed routing, GDS or
full sign-off run yet.

Clock trees
-----------

A first trial with the stock tree builder gave core registers a median
latency of 352 ps against 166 ps for half and 216 ps for quarter (slow
corner, placement parasitics), because core has about 10,000 registers
behind its clock gates and half about 1,000. Every core-half crossing lost
about 190 ps of hold margin, and the worst hold slack before repair was
-390 ps. The stage now delays the ``clk_half`` and ``clk_quarter`` pins by
``BUFx4`` cells until their median register latency meets core's:

.. code-block:: text

   clock tree: 8 buffers ahead of half, median latency 373.4 ps against core's 381.0 ps
   clock tree: 7 buffers ahead of quarter, median latency 389.0 ps against core's 381.0 ps

After repair the stage reports:

.. code-block:: text

   wns_ps 1.1
   tns_ps 0.0
   hold_wns_ps 8.1
   Design area 11652 um^2 62% utilization.
   [INFO RSZ-0046] Found 7204 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12485 hold buffers.

.. list-table::
   :header-rows: 1

   * - clock
     - register latency, slow corner (ps)
     - spread (ps)
   * - core
     - 178 to 428
     - 250
   * - half
     - 190 to 383
     - 193
   * - quarter
     - 213 to 414
     - 200

The partition then holds 80,088 cells, 461 of them SLVT (0.6%).
Setup and hold are met on placement parasitics, but the spread inside each
domain is about twice the 100 ps that the specification allows, and 12,485
hold buffers raised the cell area by 8.5% to 62% of the core. Most of the
endpoints behind those buffers are scan paths between neighbouring flops
that sit on different branches of the gated trees (1,242 of the 2,242
endpoints in the 40 largest groups), the 512 ``rp_rdata`` inputs and the
PHY and fabric inputs. The next attempt should order each chain by clock
branch after the tree is built, and balance the gated branches, before the
hold repair.

Global routing
--------------

With the platform's 0.25 held back on every layer, five rounds of global
routing left 11,124 overflows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              460246        229515           49.87%             8 /  1 / 1437
   M3              672844        512014           76.10%             0 / 11 / 4784
   M4              510377        172489           33.80%             9 /  0 / 1105
   M5              496443        289925           58.40%             0 /  9 / 3349
   M6              313727         26611            8.48%             5 /  1 / 449
   Total          2453637       1230554           50.15%            22 / 22 / 11124

All but 7 of the 2,634 congested regions lie above y = 240 um, in the top
21 um of the 261 um partition. That band holds the north pin row, about 1,600
pins on M3 and M5 across 66 um, which take about half of the vertical tracks
there, and the replay registers with their hold buffers. The horizontal M4
and M6 are barely used. The flow run with 0.15 held back on M2 to M5 ran
57 minutes of extra rounds without finishing and was stopped.

The overflow follows from the pin plan of the design review (R8) meeting a
partition that is 2.5 times its planned area but no wider. What we would try
next, in this order: spread the north row over the full 72 um of the core
edge, put part of the ``rp_`` pins on M4 and M6 so that the top reaches them
through vias, keep cells below a density limit in the north band, and cut the
hold buffers there as above.
