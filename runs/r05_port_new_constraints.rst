Run 05: partition with the reset budget of 320 ps
=================================================

The partition was built at depth 8 with the constraints that give the resets
a budget of 320 ps from the top's reset registers and hold ``test_mode`` at 0
in the flow as in sign-off. Each build ran from a clean export of one commit,
so every column names exactly the RTL it came from. The last column is the
one that the top of run 06 and the run table use.

The first two builds of RTL ``c6cc0e4`` compare the flows. The earlier flow
repaired setup on the spread cells and legalized once at the end. The flow of
``fcade2e`` legalizes right after global placement, writes that database as
a stage of its own and repairs from there. Both reach the same result within
a picosecond, while the legal global database gives CI a place to stop.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - ``c6cc0e4``, earlier flow
     - ``c6cc0e4``
     - ``27d5395``
     - ``1ee626b``
   * - synthesized cells
     - 59,679
     - 60,056
     - 60,056
     - 60,884
     - 65,392
   * - partition height (um)
     - 221.4
     - 223.3
     - 223.3
     - 226.0
     - 239.5
   * - placed cells
     - 60,569
     - 59,498
     - 59,499
     - 60,235
     - 64,717
   * - placed area (um2)
     - 8,729 (55%)
     - 8,663 (54%)
     - 8,663 (54%)
     - 8,767 (54%)
     - 9,308 (54%)
   * - SLVT share
     - 2.5%
     - 0.34%
     - 0.37%
     - 0.12%
     - 0.03%
   * - WNS (ps)
     - -283.3
     - -28.7
     - -28.5
     - 0.7
     - 5.5
   * - TNS (ns)
     - -88.8
     - -0.063
     - -0.063
     - 0
     - 0
   * - register to register (ps)
     - -105.9
     - 2.5
     - 3.8
     - 0.7
     - 5.5
   * - input to register (ps)
     - -283.3
     - -28.7
     - -28.5
     - 8.1
     - 72.6
   * - register to output (ps)
     -
     - 74.3
     - 74.3
     - 57.3
     - 68.0
   * - hold, ideal clocks (ps)
     - -19.9
     - -19.8
     - -19.8
     - -19.9
     - -13.8

The reset budget did most of the work. At 470 ps the reset inputs failed by
up to 283 ps (run 04), and at 320 ps the worst of them on ``c6cc0e4``, into
the transmit sequence counter, failed by 28.5 ps:

.. code-block:: text

   Startpoint: rst_half_n (input port clocked by core)
   Endpoint: u_tx/seq/seq_next[10]_reg
     320.0  320.0 ^ input external delay
      53.9  373.9 ^ rst_half_n (in)
      53.7  427.6 ^ u_tx/_29522_/Y (AND4x2_ASAP7_75t_SL)
      ...
                            -28.5   slack (VIOLATED)

The RTL of ``27d5395`` closed setup at placement, with the egress buffer read
path of run 04 (``pop_vc`` to the CRC stage's E1 data, -105.9 ps) at 0.7 ps.
On ``1ee626b``, which registers ``rst_half_n`` before the transmit pipeline
control, every group closes. Its worst endpoints per group are:

.. code-block:: text

   reg2reg  u_tx/seq/oldest_flit[10]_reg/D              5.5
   reg2out  fab_in_ready                               68.0
   in2reg   u_tx/rp_wdata[53]_reg/D                    72.6
   core     u_tx/buffer.slot[6].gate.gate/ENA         102.5
   half     u_tx/pack.bank[0].wdata_gate.gate/ENA     229.4
   quarter  u_regs/u_gate_config.gate/SE              186.1

The partition grew by 4,500 cells over ``27d5395``, mostly the eight registered
copies of the buffer's read selects, so the floorplan stage made it 239.5 um
tall.

The global stage of the last build, before setup repair, read -146.3 ps
(all of it register to register). Hold is with ideal clocks and before
any hold repair, as before.

Sign-off's early run reads the legal global database of ``c6cc0e4``, but its
constraint check fails on the new budget, because the partition's sign-off
limits still ask for at least 470 ps on every functional port that they do
not name:

.. code-block:: text

   FAIL  sdc          21 of 22 items passed, 138 s
           fail input_delay/func: rst_core_n, rst_half_n, rst_quarter_n: [0, 0.32] ns as written at SS (min at most 0, max at least 0.47)

The floorplan check passes all 20 of its checks on that global database.

Not run: clock tree, routing, hold repair.
