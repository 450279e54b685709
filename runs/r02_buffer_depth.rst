Run 02: buffer depth
====================

The architecture lets ``BUFFER_FLITS`` move between 8 and 15 so that the
placed partition comes near 26,000 cells. We synthesized and placed the
partition at depths 8, 11, 14 and 15 from one source tree, the RTL of commit
``cd3f3fd`` with the flow of commit ``b811d23``, each depth in its own build
folder (``make depth-sweep-lanai_port``, then ``make place-lanai_port
BUFFER_FLITS=N``).

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - synthesized area (um2)
     - placed cells
     - placed area (um2)
     - partition height (um)
     - WNS (ps)
     - TNS (ns)
   * - 8
     - 56,306
     - 8,108
     - 57,323
     - 8,385
     - 213.0
     - -200.6
     - -95.5
   * - 11
     - 59,720
     - 8,551
     - 60,822
     - 8,868
     - 223.8
     - -193.1
     - -75.4
   * - 14
     - 61,771
     - 8,814
     - 62,469
     - 9,089
     - 230.9
     - -202.7
     - -67.4
   * - 15
     - 62,062
     - 8,880
     - 62,942
     - 9,175
     - 232.7
     - -278.9
     - -138.0

Each slot of the cut-through buffer costs about 800 placed cells (5,619 from
depth 8 to 15). Every
depth gives more than twice the planned 26,000 cells, so depth 8 is the
nearest and is the one we build; the setup of both levels now defaults to 8.
The size comes from the parts that the depth does not touch: the egress
buffer of 16 flits, the transmit unit's replay and pipeline registers and the
CRC trees. At depth 8 the partition has 10,653 flops of its 56,306
synthesized cells.

The worst slack at every depth is set by the inputs ``test_mode`` and
``rst_half_n``, not by the buffer. Register-to-register paths at depth 8
miss by at most 35.4 ps, inside the -47 ps allowed on core at this stage:

.. code-block:: text

   wns_ps -200.6
   reg2reg_wns_ps -35.4
   in2reg_wns_ps -200.6
   reg2out_wns_ps 59.2

A placed partition of 57,323 cells at 55% makes the partition 213 um tall,
and the die 632 x 316 um, 2.0 to 1 against the planned 2.5 to 1. That miss
stands with its cause, the cell count: the partition's width is fixed by its
column and the strip's height by the upright SRAMs, so only a smaller
partition brings the ratio back.

Register-to-register paths were within 35.4 ps (depth 8) and 28.3 ps
(depth 15) of closing; the input paths vary from run to run with placement
(-193 to -279 ps), so the depth does not decide timing.

Not run: clock tree, routing and hold repair at any depth.
