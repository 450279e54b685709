Lanai-SLR documents
===================

Lanai-SLR is the scale-up link relay for eight ports of the GPU interconnect
switch, built in ASAP7 on a 1.0625 GHz core clock. The interface
specification is binding for the RTL and the testbench. The other documents
explain how the design meets it and how it is built.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Interface specification <interface.rst>`_
     - ports, flit format, credit, replay and reset rules, registers
   * - `Design plan <plan.rst>`_
     - levels, units, clocking, resets, derived sizes and margins, floorplan,
       clock tree and power grid
   * - `Integration notes <integration.rst>`_
     - what the chip, the PHY adapters, the fabric and the arbiter must
       provide
   * - `Constraints <constraints.rst>`_
     - clocks, modes, partition port budgets and the reason for every timing
       exception
   * - `Clock plan <clock_plan.rst>`_
     - clock latency and skew per domain at each corner, generated from the
       layout
   * - `Flow <flow.rst>`_
     - synthesis, floorplan, power grid, placement and the checks on them
   * - `Protocol models <models.rst>`_
     - the Murphi models of the link and the pipeline, and what they leave
       out
   * - `Verification <verification.rst>`_
     - the four-state reset simulation, the scan shift simulation and the
       testbench's coverage of the RTL
   * - `Target scripts <targets.rst>`_
     - the specification's targets that sign-off does not measure, and how
       each script decides
   * - `Design review <design_review.rst>`_
     - faults found in the plan, their fixes and the runs that cover them

Run records and the table of runs are kept with the runs themselves.
