Run 09: partition placement with scan flops
===========================================

The partition was built at depth 8 from RTL ``7075690`` (the partition's
RTL has not changed since) with the flow of commit ``ca7d554``: scan flops
swapped in at the floorplan and stitched after global placement, the resets
moved to the north end of the west edge, and eight threads. The same stages
built a first time earlier in the day gave identical figures.

.. code-block:: text

   scan: 11190 flops swapped for SDFH
   scan: 11190 flops in 4 chains
   wns_ps 0.2
   tns_ps 0.0
   hold_wns_ps -8.1
   placed_cells 65379
   slvt_cells 152
   Design area 10275 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05, without scan flops
     - this run
   * - synthesized cell area (um2, ABC buffers removed)
     - 8,462
     - 9,530 (with ``SDFH``)
   * - partition outline (um)
     - 74.5 x 239.5
     - 74.5 x 261.1
   * - placed cells
     - 64,717
     - 65,379
   * - placed area (um2)
     - 9,308 (54%)
     - 10,275 (55%)
   * - worst setup slack, ideal clocks (ps)
     - +5.5
     - +0.2
   * - SLVT share
     - 0.03%
     - 0.23%

The ``SDFH`` flops add about 1,070 um2 of cells, and the outline grows by
21.6 um to hold them at the same utilization. Placed timing with the scan
flops, the clock gates, the 5% derate and the uncertainties meets the core
clock at the slow corner (+0.2 ps), inside the goal of -47 ps for this
stage. The four chains hold 2,796 to 2,798 flops each, and the floorplan
check passes all 26 of its rules on the stitched database. Hold is not
repaired before the clock tree.
