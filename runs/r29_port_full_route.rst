Run 29: the partition routed through the router's whole schedule
==================================================================

Run 29 rebuilt the partition from synthesis on eight threads with two
changes, and let the detailed router run its whole schedule for the first
time on this RTL, where runs 25, 27 and 28 were stopped after two or three
passes:

* RTL ``5fe2522``: the fabric input register's clock gate (``u_tx/in_gate``)
  opens on ``in_ready`` alone. Its enable from ``fab_in_valid[0]`` missed
  setup by 74.1 ps at global route in run 28, because the gate's clock pin
  lies about 130 ps ahead of the registers it clocks, while the input budget
  counts from their mean arrival. The registers behind the gate are read only
  where ``in_valid``, registered from ``fab_in_valid``, marks a flit. On this
  RTL the testbench passes all twelve runs (``make bench``), coverage stays
  at 98.85% of the partition's lines and 98.74% of its branches
  (``make coverage``), and sign-off's mutant checks catch 26 of 30 and 18 of
  20 (``signoff run --only lock,design,bench,mutants``), as on the frozen
  RTL.
* Global routing holds back 15% of M3 again, as in run 27, instead of run
  28's 25%, which had moved demand onto M5 and overflowed under the north pin
  row. The padded site beside every cell stays.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (flow's session)
   * - synthesis, floorplan
     - 125 s, 48 s
     - 9,737.3 um2 synthesized; 86.5 x 229.23 um, 841 rows
   * - placement
     - 256 s and 88 s
     - 10,446 um2 (55%); setup +2.5 ps, hold -8.0 ps with ideal clocks
   * - clock stage
     - 472 s
     - core registers 308.7 to 363.7 ps at SS, median 335.0 ps; 2,957 hold
       buffers; setup +5.1 ps, hold +12.0 ps; 11,090 um2 (58%) (run 28:
       setup -35.8 ps at the fabric input clock gate)
   * - global route
     - 300 s
     - no overflow (run 28: 135); 792,126 um of wire; 70,372 cells; setup
       +4.3 ps, hold -9.0 ps (run 28: -74.1 ps and -15.7 ps)
   * - detailed route, twelve passes (the flow's settings: up to 64 passes, three antenna rounds)
     - 10,881 s for the stage, 2 h 59 min of it in the router
     - 0 violations after the twelfth pass (run 28: 6,560 after two, stopped);
       no antenna violation, so no antenna round ran; 647,111 um of wire
       (M2 93,409, M3 282,160, M4 117,951, M5 144,515, M6 9,075), 896,986
       vias; at most 28.5 GB; setup +6.1 ps, hold +12.0 ps on placement
       parasitics after filling

Layer use at global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              332039        193944           58.41%             0 /  0 /  0
   M3              750436        491954           65.56%             0 /  0 /  0
   M4              581474        169566           29.16%             0 /  0 /  0
   M5              565178        247510           43.79%             0 /  0 /  0
   M6              319622         10825            3.39%             0 /  0 /  0

Violations after each detailed routing pass, with each pass's time on eight
threads:

.. code-block:: text

   pass  violations  time (min)
      0      31,585        25.2
      1       8,482        39.2
      2       6,850        32.3
      3         634        26.3
      4         211        11.1
      5         105         7.9
      6          77         4.9
      7          35         9.0
      8          13         9.0
      9          13         8.8
     10           2         4.1
     11           0         1.4

The first three passes give counts like those of runs 27 and 28, whose
routes were stopped after them and were then taken as far from converging.
Pass 3, which those runs did not reach, cut the count by a factor of ten, and
the passes after it were short. Whether runs 27 and 28 would also have
converged was not tried.

Final, GDS and sign-off of the partition
----------------------------------------

The final stage took the routed database as it is (``FINAL_FROM_lanai_port=5_route``),
without the ECO: the ECO routes every touched net again, and on run 14 its
routing took as long as a route. Final took 65 s and the GDS 10 s, and the
views of the three corners were written one corner a session from the final
database. ``signoff run signoff/lanai_port.toml -j 6`` ran every check on
them (about 30 minutes beside the top's runs):

.. list-table::
   :header-rows: 1

   * - check
     - run 29
     - run 25
   * - routing, drc, lvs
     - pass (drc on 42 of the die's 207 windows, 0 judged markers, 18,304 in
       the 14 rules that stock blocks break too; lvs traced metal and vias to
       the cells' pins, as the kit has no LVS deck)
     - 486 shorts in lvs, 231 drc markers
   * - gatesim
     - pass
     - the registers test failed (ready registers in test mode)
   * - slack
     - setup -42.2 ps at SS (79 endpoints, ``u_tx/buffer.select`` into
       ``u_tx/crc.e1_data``), +109.2 ps at TT, +152.3 ps at FF; functional
       hold -17.9 / -8.6 / -8.4 ps at SS / TT / FF; shift-mode hold -80.6 /
       -55.3 / -38.6 ps (519 to 612 endpoints, ``rp_rdata`` into
       ``u_tx/pack.read_data``)
     - setup -45.3 ps; shift hold -78.4 ps
   * - electrical
     - slew on 142 pins at SS, worst 411.3 ps at ``u_tx/_33454_/A1``; 570
       ports meet logic with no buffer between
     - 21 pins, 349.7 ps; 538 ports
   * - clocks
     - clock slew 91.2 ps at TT at one pin (limit 60 ps)
     - 64.9 ps, 4 pins
   * - constrained
     - fails: ``scan_in[0]`` is cut in every mode and
       ``u_rx/c0_data[16]_reg/SI``, the first register of chain 0, is timed in
       no mode; the cause was not read in this run
     - pass
   * - rtl
     - the same nine registers (``tool:`` row)
     - the same
   * - record
     - wire length 647,111 um against 624,580 um in ``runs/signoff.csv``;
       a run of the routing, parasitics, placement, slack and exceptions
       checks with ``--record`` then wrote nine of run 29's figures to the
       file (the other figures, within their bands in this run, stay run
       25's)
     - 14 of 18
   * - the rest
     - lock, design, bench, coverage, mutants (26 of 30, 18 of 20),
       placement, size, structure, equiv, crossings, grid, parasitics,
       corners, power (30.99 mW at TT on ``workload``, 6.11 mW of it in the
       clocks), ir (0.70%, 4.88 mV), exceptions and sdc pass
     -

``make targets-lanai_port`` on the final database: utilization 57.9%
(11,091.4 of 19,140.6 um2, within 2 points of 56%) and SLVT 0.70% (491 of
70,372 cells), both pass.

The top against this partition
------------------------------

The top was built on run 29's post-tree partition views (``make
route-lanai_slr ABSTRACT_STAGE=4_cts``): global route without overflow, 0
violations after seven detailed passes in 30 minutes. Sign-off's crossings,
slack, electrical and clocks checks on its ECO found five pins over the slew
limit at SS, worst 534.1 ps at ``rst_core_q_reg/D`` at the end of a 306 um
wire from the ``rst_core_n`` port buffer, and that register 12.9 ps late. The
top's ECO now repairs slew and load on the extracted parasitics. A first try
without margin left a BUFx2 at 385.6 ps on the same net (71.1 ps late); with
30% of slew and load in hand (441 nets buffered) the ECO's route ends at 0
violations and sign-off finds:

* electrical passes (the pending row is removed);
* setup and hold met on every register endpoint at SS, TT and FF;
* output setup -20.0 ps at ``fab_in_ready[0]`` (7 of 4,610 outputs);
* crossings 8 of 8 and clocks 16 of 16.

The same top, with the routed partition's views and GDS in place, passes
routing, gatesim, equiv, rtl, clocks, crossings, power (188.6 mW), ir, sdc,
constrained, exceptions, grid, macros and electrical (``--only`` every check
but the source checks, drc and lvs), but its slack moved with the views:
setup -72.3 ps at SS at ``fab_in_data`` into port 5 (927 endpoints), output
hold -64.5 / -69.7 / -72.4 ps at SS / TT / FF at ``phy_rx_credit_vc`` (1,088
to 2,353 outputs), shift hold -95.3 ps at SS from port 0's ``scan_out[0]``
into the ring hub (4 endpoints). An ECO of the routed top against the routed
partition's views (the ECO stage run on the top's routed database with those
views, not a rebuild of the top on them) added 8,898 hold buffers and routed
28,747 nets again, and its detailed route was still in its first pass when this record was written, so the top of this run keeps the ECO against the post-tree views.

What it decided
---------------

The partition routes clean on this RTL and floorplan when the router runs its
schedule; the earlier runs were stopped too soon to show it. Its open items
are now timing and slew, which the ECO repairs, and the ECO's own routing
pass is the next cost to bring down. The top's drc (about 40 GB, alone on
the machine) and lvs on the merged GDS were not run in this session.
