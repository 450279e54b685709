Run 03: first placement of lanai_slr
====================================

The top was placed at depth 8 from the abstract of the placed partition of
run 02 (its LEF and its slow timing model), with the flow of commit
``fc5e2c9``.

Constraints
-----------

With ``constraints/lanai_slr.sdc`` as it stands, the floorplan stage stopped:

.. code-block:: text

   Warning: There are 4579 unconstrained endpoints.
   FLOW-ERROR: check_setup gave 2 warnings, first: Warning: There are 4579 unconstrained endpoints.

Every output that a partition drives was unconstrained. The core clock
reaches the partitions through the generator's core gate, whose enable is
tied high, and OpenSTA passes no rising edge through an ICG cell whose enable
is held at 1. The partitions' registers and the top's own core registers are
therefore unclocked. A generated clock on that gate's output fixes it:

.. code-block:: text

   create_generated_clock -name core_gated -source [get_ports clk_core] -master_clock core \
     -divide_by 1 [gate_output u_gate_core]

The run used a private copy of the constraints with that one line added
(``FLOW_SDC_lanai_slr``); the constraints themselves still need it. The copy
gives ``core_gated`` no setup uncertainty, so paths on it are 30 ps
optimistic here. After the fix 32 endpoints stayed unconstrained, the
``scan_out`` bits, which the partition drives low until scan is inserted and
whose model therefore has no arc. The top's setup names them, with that
reason, in ``unconstrained_allowed``.

Placement check
---------------

The first placement stopped in ``check_placement``:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (14).
    g_port\[0\].u_ram1.u_ram
    ...
   [ERROR DPL-0033] detailed placement checks failed.

The SRAM edges lie on the 0.192 um grid that puts their M4 pins on tracks,
not on the 0.27 um row grid, and the rows of the pin channels that straddled
an SRAM's top or bottom edge broke the padding rule. Abutment of the SRAM
pairs was not the cause: moving them 2 um apart changed nothing, while
removing the 16 straddling rows cleared it. The floorplan now cuts rows within
0.3 um of a macro's top or bottom.

The floorplan check then found two misses on the placed top: signals were
limited to M6 like the partition's (``signal routing up to M6, planned M7``),
and the partitions, each snapped on its own to the 0.144 um grid, had one gap
of 4.12 um among gaps of 3.98 um. The top now routes signals up to M7 and
steps the partitions by one pitch of 78.48 um.

Results
-------

The die is 632 x 316.4 um, 2.0 to 1, because the partition is 213 um tall
(run 02). The placed top has 14,789 standard cells beside its 8 partitions
and 16 SRAMs, 0.5% of them SLVT, and the floorplan check passes all 45 of its
checks.

.. list-table::
   :header-rows: 1

   * - path kind
     - worst slack (ps)
     - worst path
   * - input to register
     - -547.6
     - ``scan_en`` to the quarter registers of port 7
   * - register to register
     - -352.9
     - ``rst_half_q_reg`` to ``rst_half_n`` of port 7
   * - register to output
     - 223.3
     - ``quarter_phase``
   * - hold
     - 32.7
     -

Both failing kinds are distribution from the west end to the far ports. The
reset registers sit at the west end of the channel, one for all eight ports,
and reach port 7 over about 600 um of wire (730 ps of buffers and wire),
while the partition's model wants ``rst_half_n`` 564 ps before the clock,
because inside the partition the reset feeds deep logic from a 470 ps
budget. ``scan_en`` is left free in the flow's constraints, so it is timed
at the core period from a 470 ps input budget to every partition; in the
functional mode of sign-off it is held at 0. The eight ``scan_en`` paths
fall from -100.6 ps at port 0 to -547.6 ps at port 7. Register paths that
stay inside one column and the PHY and fabric inputs close (fabric inputs
with 109 ps to spare).

.. code-block:: text

   wns_ps -547.6
   tns_ps -5599.6
   hold_wns_ps 32.7
   reg2reg_wns_ps -352.9
   in2reg_wns_ps -547.6
   reg2out_wns_ps 223.3

Timing across the partition boundary rests on the partition's timing model
at placement, with ideal clocks, and is an estimate. The model also reads
clock-to-output arcs of about -90 ps for the partition's outputs once the
constraints are loaded, against 261 ps without them; that was not traced
to its cause, so output timing from the partitions is not to be trusted yet.

Not run: clock tree, routing, hold repair, IR drop.
