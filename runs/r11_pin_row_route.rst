Run 11: partition with the north row spread, and the top's clock trees
=====================================================================

The partition was built again from RTL ``7075690`` (the partition's RTL; the
declaration order in ``port_tx.v`` changed since, with an identical netlist)
with the flow of commit ``301c291``: the north pin row
spread over 72 um instead of 66 um, and a minimum input delay of 90 ps on
``rp_rdata``, the SRAM's clock to output less derate and skew. Global routing
holds back 0.15 of M2 to M5 and 0.25 of M6.

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - hold buffers after the tree
     - 12,485
     - 10,327
   * - cell area after the tree (um2)
     - 11,652 (62%)
     - 11,514 (61%)
   * - worst setup / hold slack after the tree (ps)
     - +1.1 / +8.1
     - +1.0 / +11.8
   * - global route overflow
     - 11,124 (five rounds, trial)
     - 0
   * - global route time
     - stopped after 57 minutes
     - 85 s

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              527145        215013           40.79%             0 /  0 /  0
   M3              736825        484074           65.70%             0 /  0 /  0
   M4              569327        115527           20.29%             0 /  0 /  0
   M5              554489        290425           52.38%             0 /  0 /  0
   M6              313727          7969            2.54%             0 /  0 /  0
   Total          2701513       1113008           41.20%             0 /  0 /  0

The wider row, the lighter hold repair at the read data inputs and the
smaller hold-back together removed the overflow. On global-route parasitics
setup fell to -88.3 ps, and after repair and the incremental route of the
repaired nets the stage ends at -15.5 ps (TNS -71.0 ps, on
``u_tx/unpack.look[1][0]_reg``), with hold at -51.4 ps and 62% of the core
filled. Antenna checking after global routing finds no violation. Hold repair on
the same parasitics then ran for over 20 minutes on 2,645 endpoints
(worst -51.4 ps, most of them scan paths) without finishing, so the global
route stage no longer repairs hold, and what routing moves is left to an
ECO stage.

Detailed routing then ran its first pass in 34 minutes on eight threads and
left 44,955 violations, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44955.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    871      0    771      0     16      0
   EOL                  0      0   2153      0   1138      0    463      0     90      0      4
   Metal Spacing       86      0   1169      0   3945      0    671      0    593      0     14
   Recheck              9      0   3063      0   2447      0    980      0    224      0      7
   Short                0      1   4146    258   2586     44    532     80    633      1      5
   eolKeepOut           0      0  11643      0   3644      0   2179      0    477      0     12

The run was stopped early in its second pass, so no routed database, GDS or
sign-off run of the partition exists. The violations sit on the two lowest
routing layers, where pin access to cells packed at 62% and the 10,327 hold
buffers compete, while M6 carries 6.7 mm of the 650 mm of wire. The next
attempt cuts the hold buffers first (chains ordered after the tree, gated
branches balanced), which brings the core back towards 56%, and only then
routes again.

The partition targets on the database after the tree:

.. code-block:: text

   PASS slvt lanai_port: 453 of 77990 cells, 0.58% (at most 25%)
   FAIL utilization lanai_port: 61.5%, 11513.6 um2 of cells over 18722.2 um2 of core (56% within 2 points)

Top
---

The top was placed and given its trees against the partition's abstract
from this partition's clock stage (``ABSTRACT_STAGE=4_cts``), so its figures
are estimates on a timing model without routing. The trunk and the H-tree
were built as designed, and the delay chains matched the top's registers and
SRAMs to the partitions' registers at the fast corner:

.. code-block:: text

   clock tree: core target latency 554.5 ps at the fast corner
   clock tree: half target latency 546.5 ps at the fast corner
   clock tree: quarter target latency 581.1 ps at the fast corner

At the slow corner the partitions' registers sit about 800 ps after
``clk_core``, against the 600 ps allowed: 240 ps of trunk and gate, 250 ps of
H-tree and 310 ps inside the partition. After repair the clock stage reports
a worst setup slack of -126.4 ps (fabric outputs across the replay strip)
and a worst hold slack of -499.5 ps. Hold repair stopped after 38 buffers:
the worst paths run from the generator's registers at the root, which are
clocked about 400 ps before the rest, along the scan chains into the top's
registers, and from the scan and PHY inputs into registers at the
partitions' latency. Global routing of the top overflowed and was stopped in
its extra rounds to leave the machine to the partition.

.. code-block:: text

   PASS slvt lanai_slr: 80 of 15012 cells, 0.53% (at most 25%)
   PASS channels lanai_slr: 92 gaps, 0 wider than 12 um, widest 12.000 um
   FAIL outline lanai_slr: 632.0 x 364.2 um, 1.74 to 1 east-west (2.25 to 2.75)

What we would change next at the top: give the generator's registers a tap
of their own at the latency of the rest and keep them out of the chains'
interior, order the chains after the tree, and shorten the H-tree and the
partition's own tree, which together are 150 ps over the insertion limit.
