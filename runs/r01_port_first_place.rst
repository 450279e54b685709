Run 01: first placement of lanai_port
=====================================

The first full partition ran at ``BUFFER_FLITS`` 14, from the RTL as it
stood when ``lanai_port.v`` and its units had just landed (transmit unit of
commit ``47820fb``), with the flow of commit ``5018104``.

Synthesis gave 73,510 cells and 10,282 um2. The floorplan stage removed
6,898 ABC buffers and sized the partition from the remaining 9,769 um2 at
56%, which made it 74.5 x 243.5 um. Placement then reported:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.7500.
   [INFO RSZ-0038] Inserted 4423 buffers in 1302 nets.
   Design area 10791 um^2 62% utilization.
   worst slack max -262.9

Two things went wrong with the outline. Repair buffers and sizing added 10.5%
to the cell area, so the placed utilization was 62% instead of 56%. The
global placer also padded every cell by one site on each side, which raised
the density it needed above the target that we gave it. The fix was to size
the core from the synthesized area times the measured growth (1.10, in
``placed_area_growth``) and to drop the padding.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - after the fix (run 02, depth 8)
   * - placed utilization
     - 62%
     - 55.0%
   * - worst setup slack
     - -262.9 ps
     - -200.6 ps
   * - worst register-to-register slack
     - -125.6 ps
     - -40.1 ps

The worst paths of run 01 did not start at registers. Every one of the 20
worst began at the input ``test_mode`` or ``rst_half_n``, whose budget is
470 ps of the 941 ps cycle, and ended in the credit unit's balance registers
or the transmit unit's counters. The worst register-to-register path ran
from the transmit unit through the sequence table's match logic (two
``AND5x1`` in series, 115 ps each) to ``u_tx`` and was 125.6 ps short. The
worst path to a clock gate enable was 208 ps short. The RTL changed between
the two runs, so the right-hand column shows the flow fix and the RTL
changes together.

Not run: clock tree, routing, hold repair. Hold is reported with ideal clocks
only (-13.7 ps).
