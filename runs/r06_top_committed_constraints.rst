Run 06: lanai_slr with its own constraints
===========================================

The top was placed at depth 8 with ``constraints/lanai_slr.sdc`` as committed,
which now names the generated clock ``core_gated`` on the core gate's output,
so the private copy of run 03 is gone. The partition's abstract came from run
05 on the same RTL. RTL of commit ``1ee626b``, flow of commit ``a641d0d``.

The floorplan stage passed its constraint checks. The 32 ``scan_out`` bits are
still the only unconstrained endpoints, as the top's setup allows:

.. code-block:: text

   Warning: There are 32 unconstrained endpoints.
   check_constraints: 32 unconstrained endpoints allowed: the partition drives scan_out low until scan is inserted, so its model has no arc to it

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c6cc0e4``, earlier flow and model
     - ``27d5395``
     - ``1ee626b``
   * - WNS (ps)
     - -375.6
     - -412.1
     - -377.4
   * - TNS (ns)
     - -4.17
     - -4.19
     - -2.77
   * - register to register (ps)
     - -298.9
     - -309.1
     - -223.5
   * - input to register (ps)
     - -375.6
     - -412.1
     - -377.4
   * - register to output (ps)
     - 246.9
     - -3.2
     - -78.6
   * - hold, ideal clocks (ps)
     - 23.7
     - -1.0
     - -1.0
   * - placed cells
     - 14,861
     - 14,850
     - 14,966
   * - SLVT share
     - 0.42%
     - 0.57%
     - 0.64%
   * - die (um)
     - 632 x 326.7
     - 632 x 329.4
     - 632 x 342.6

The first column used the partition model from before the abstract fix, so
its output figures are the optimistic ones explained below. The worst
register-to-output paths of ``1ee626b`` are the fabric outputs of the
partitions, such as ``fab_in_credit_vc[3]`` of port 0 (-78.6 ps), which cross
the replay strip to the north edge against the 515 ps budget.

The placed top has 14,966 standard cells beside its 8 partitions and 16
SRAMs, 0.64% of them SLVT. The die is 632 x 342.6 um. Its rows hold cells only in
the strips and channels, so the 88% that ``report_design_area`` gives counts
the partitions and SRAMs over the rows.

Three kinds of path remain, and none of them is a matter for the top's
placement alone.

Reset to port 7
---------------

The three reset registers sit at the west end of the channel, one for all
eight ports. The reset to port 7 crosses about 600 um of die in a chain of
BUFx24 repeaters, about 55 ps each, and the partition's model wants
``rst_half_n`` 378 ps before the clock (546 ps on ``27d5395``, before the
transmit unit registered it ahead of its pipeline control):

.. code-block:: text

   Startpoint: rst_half_q_reg (core_gated)   Endpoint: g_port[7].u_port
    56.1   56.1 ^ rst_half_q_reg/QN (DFFHQNx2_ASAP7_75t_SL)
    79.4  174.8 v place15313/Y (BUFx24_ASAP7_75t_SL)
    ...     six more repeaters
   173.6  664.9 v g_port[7].u_port/rst_half_n (lanai_port)
  -377.8  533.2   library setup time
          -131.8   slack (VIOLATED)

The same register into port 7's half-domain registers fails by 223.5 ps, the
worst register path of the top.

Port 0, next to the registers, passes by 26.5 ps, but its last wire alone
costs 270 ps. It runs from the channel down the 4 um gap between partitions,
where there are no rows for a buffer, to the partition's west pins at half
its height.

The fix needs the RTL and the floorplan together. The top should register
each reset once per port (eight copies of each register, still one stage, as
the specification's reset section asks) so that each copy can be placed in
its own column of the channel. The reset pins would then move from the west
edge to the middle of the north edge, because the pin-to-copy path, with the
pin's 470 ps budget, cannot cross the whole die either. The partition should
bring ``rst_`` (and ``test_mode`` and ``scan_en``) to its north edge beside
the channel, or buffer them at its pins, to take the unbuffered stub out of
the gap. The partition RTL can cut its share further, as ``1ee626b`` began to, by
applying the reset close to the registers rather than ahead of the
next-state logic.

``scan_en`` to the partitions' quarter registers
------------------------------------------------

The worst path of the top is ``scan_en`` into port 7's clock gates. The flow
times ``scan_en`` free of case analysis in functional mode, so it gets one core
cycle from a 470 ps input budget to every partition's gate enables:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_gated)
   Endpoint: g_port[7].u_port (quarter)
   470.0  470.0 v input external delay
   ...      eight repeaters across the die
          -358.4   slack (VIOLATED)
   worst, into port 7's core gates: -377.5

No mode of the chip has this path. Sign-off holds ``scan_en`` at 0 in
functional mode and times it on the 10 ns scan clock in shift mode. The fix
is in the constraints: in the flow's variant the functional mode should keep
``scan_en`` for hold only, for example with

.. code-block:: tcl

   if {$test_controls_free && $mode eq "func"} {
     set_false_path -setup -from [get_ports scan_en]
   }

in both levels' constraints, after the test controls. Until then these paths
are repaired to no purpose and hide real ones in the in-to-reg group.

The partition's clock-to-output reading
---------------------------------------

Run 03 found that the partition's outputs left it about -90 ps after the
clock. The cause is in the abstract. The partition is placed with ideal
clocks, but the model writer measured its unbuffered clock nets and stated
them as a clock tree path of 353 ps on ``clk_core``. The top, also with ideal
clocks, then took that path off every clock-to-output arc. With the model of
run 05 before the fix:

.. code-block:: text

   clk_core ^ -> phy_tx_valid[0] ^   table value 233.4 ps at 1.1 fF
   g_port[0].u_port/phy_tx_valid[0]  -107.7 ps in the path (after the 5% derate)

With the stated tree paths set to zero the same arc reads 245.1 ps. The
abstract stage now does that while the partition has no clock tree (flow
document, partition abstract). The lasting fix is the partition's clock tree:
once the abstract is written from a database with a built tree, the arcs and
the stated tree path agree, and the top can propagate its clocks into the
partitions. The output paths close with the corrected arcs (-78.6 ps).

Not run: clock tree, routing, hold repair, IR drop.
