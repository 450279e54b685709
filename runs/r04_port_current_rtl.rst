Run 04: partition at depth 8 on the latest RTL
==============================================

The partition was built again with ``make place-lanai_port`` in the working
tree, at depth 8, on the RTL of commit ``a8221a6`` with local edits to
``port_credit.v`` and ``port_tx.v`` that were not yet committed. Nothing in
the flow changed against run 02 but the reports.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (RTL ``cd3f3fd``)
     - run 04 (RTL ``a8221a6`` and edits)
   * - synthesized cells
     - 56,306
     - 59,679
   * - placed cells
     - 57,323
     - 60,569
   * - placed area
     - 8,385 um2 (55.0%)
     - 8,729 um2 (55%)
   * - partition height
     - 213.0 um
     - 221.4 um
   * - worst setup slack
     - -200.6 ps
     - -283.3 ps
   * - register to register
     - -35.4 ps
     - -105.9 ps
   * - hold, ideal clocks
     - -13.7 ps
     - -19.9 ps
   * - SLVT share
     - 3.5%
     - 2.5%

The worst paths still start at ``rst_half_n``, now into the transmit
unit's sequence counters and buffer ranks (-283 ps). The register paths got
worse: the new egress buffer read drives the 256-bit E1 data of the CRC stage
from the VC select register, through five repair buffers in series on its
fanout:

.. code-block:: text

   Startpoint: u_tx/buffer.pop_vc[0]_reg | Endpoint: u_tx/crc.e1_data[236]_reg | -105.9
   Startpoint: u_tx/buffer.pop_vc[1]_reg | Endpoint: u_tx/crc.e1_data[222]_reg | -100.8
   Startpoint: u_tx/buffer.pop_vc[0]_reg | Endpoint: u_tx/crc.e1_data[90]_reg | -93.9

Copies of ``pop_vc`` for slices of the data, or a register after the read
mux, would take the fanout off this path.

Not run: clock tree, routing, hold repair.
