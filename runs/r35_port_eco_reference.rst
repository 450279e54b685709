Run 35: the partition's ECO on run 34, stopped in its route
============================================================

Run 35 took run 34's routed partition (RTL ``ef30d34``) into its ECO on
eight threads. The repair reached its targets on the extracted parasitics,
but the detailed router, which routes the whole block afresh after the
ECO, converged far more slowly than run 34's own route and was stopped
after its seventh pass, so no database came of it. The run also found why
the flow's timing of the partition's ports differs from sign-off's.

ECO repair
----------

The ECO now keeps 25 ps of setup in hand, as the top's does (2 ps before),
because its extracted slow corner read setup -94.0 ps where sign-off read
-116.8 ps on the same routed database (the cause is below).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before repair
     - setup -94.0 ps, hold +3.8 ps
   * - port buffers
     - 591 BUFx4 beside their pins (``eco_port``)
   * - slew and load, 30% in hand
     - 130 slew and 1 capacitance violations, 132 buffers in 115 nets, 15
       cells resized
   * - register clock pins far from their leaf
     - none moved
   * - functional hold, 8 ps margin
     - 20 endpoints, 24 buffers
   * - setup, 25 ps margin, sizing and threshold swaps only
     - 561 endpoints, from -94.0 to +25.1 ps; 652 cells resized (164 up,
       488 threshold swaps), pins swapped on 8
   * - shift-mode hold
     - +8.0 ps, no buffer

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - run 35, ECO
     - run 34, route
   * - 1
     - 44,263 (32 min)
     - 33,536 (27 min)
   * - 2
     - 17,463 (48 min)
     - 9,428 (39 min)
   * - 3
     - 16,612 (43 min)
     - 8,508 (34 min)
   * - 4
     - 8,090 (35 min)
     - 1,906 (26 min)
   * - 5
     - 6,882 (19 min)
     - 1,289 (11 min)
   * - 6
     - 6,430 (14 min)
     - 1,018 (6 min)
   * - 7
     - 5,925 (11 min)
     - 883 (8 min)

Run 34's route reached 0 after 22 passes. At about 8% a pass from 5,925,
the ECO's route would have needed many more hours, and it was stopped
after 3 h 21 min at 31.0 GB peak. The ECO adds 747 cells to a block that
routed clean, 591 of them port buffers beside the north and south pin rows,
where run 34's placement trial with port buffers also overflowed global
routing. The congestion map and the violations by place were not read,
because the router writes its report only at the end.

Why the flow's port timing differs from sign-off's
--------------------------------------------------

The 22.7 ps between the ECO's -94.0 ps and sign-off's -116.8 ps lies
entirely in the reference of the port budgets. Both time
``fab_in_data[107]`` into ``u_tx/in_data[107]_reg`` through the same cells
and wires, but the ECO counts the input delay from
``u_tx/seq/entry[37].even_entry[0]_reg`` (clock latency 318.7 ps at SS)
and sign-off from ``u_tx/seq/entry[63].odd_entry[11]_reg`` (341.4 ps).
The constraints take the register nearest the mean clock arrival when they
are read, and every stage of the flow reads them before its parasitics
(the clock stage before ``estimate_parasitics -placement``, global route
before its routes, the ECO before the extracted SPEF). The register picked
on those estimates then sits early on the real wires. Read in a session
that loads the same SPEF first, the routed database times at -117.2 ps,
within 0.4 ps of sign-off:

.. code-block:: text

   flow order (constraints, then SPEF):   reference entry[37].even_entry[0]_reg   worst slack max -94.0
   SPEF first, then constraints:          reference buffer.slot[3].data[12]_reg   worst slack max -117.2

The same order explains run 34's hold buffers on the fabric inputs. The
clock stage repaired hold against a reference that its estimates put
early, and put six BUFx2 ahead of ``u_tx/in_data[107]_reg`` (global route
added a seventh). Sign-off at FF reads +99.8 ps of hold slack on that path,
while setup at SS misses by 116.8 ps there. The stage-by-stage
figures of that path, read in sessions of their own:

.. list-table::
   :header-rows: 1

   * - database, parasitics, reference
     - hold at the fast corner
     - setup at the slow corner
   * - clock stage, placement estimates, flow order
     - +35.9 ps (six buffers)
     - +56.4 ps
   * - routed, sign-off's extraction at FF and SS
     - +99.8 ps (seven buffers)
     - -116.8 ps

An OpenSTA input delay with a reference pin can't be set again in the same
session, so the fix is to load parasitics ahead of the constraints in each
stage: the SPEF in the ECO, and estimates written and read back at the
clock stage and global route. It changes the partition from the clock stage
on, so it waits for the next full run of the partition and is not in the
flow yet.

The top
-------

With the ECO stopped, the top of run 34 (routed without its ECO against
the clock-stage views of run 34's partition, whose LEF equals the final
one) was taken to GDS with run 34's final partition merged (25 s), and
sign-off ran its logic, layout, decks, timing, gatesim and levels checks on
it with the final partition views, eight jobs, out
``build/signoff-slr-r34full``.

The result is SIGNOFF FAIL with 19 checks passing. The one failing check
is drc's pending row, which no longer matches a failure, so the row is
removed. Slack, electrical and levels stay open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - **0 judged markers** on 482 of the die's 2,409 windows (the
       command's draw), 258 rules, 3,028 s; 243,355 markers lie in 16 rules
       that stock blocks break too and are not judged; the GDS holds every
       wire, via, pin and cell of the database. Last run on run 26, where
       it did not finish
   * - lvs, routing, macros, grid, placement
     - pass
   * - gatesim
     - 24 of 24
   * - power, ir
     - 445.9 mW on ``workload`` at TT; drop 0.760% on VSS and 0.758% on
       VDD (5.32 and 5.31 mV) against 2%
   * - clocks, corners, parasitics, sdc, constrained, exceptions
     - pass (clock slew 29.7 ps at TT against 60 ps)
   * - equiv, rtl, structure, crossings, size
     - pass
   * - slack
     - setup -100.8 ps at SS from ``fab_in_data[1131]`` into partition 4
       (375 of 13,344 endpoints), the partition's input hold buffers as
       its final timing model states them; shift-mode hold -0.15 ps at FF
       into ``u_ring_hub.u_sync_flag_ack/stage1_reg`` (one endpoint); as
       the timing group of run 34 read
   * - electrical
     - slew on 3 pins at SS, worst ``side_buffer_228/A`` 375.4 ps and
       ``rst_quarter_q_reg/D`` 357.6 ps against 320 ps, the reset wires that
       the top's ECO repairs
   * - levels
     - the partition's own run (run 34) says FAIL

Bench, coverage, mutants, lock, design and record were not in this run;
CI runs the first five.

Open
----

* The partition's ECO. Before it runs again, the constraints should be read
  after the parasitics in each stage, and the port buffers need a place
  that the router can reach, since both trials with 591 of them beside the
  pin rows congested the rows.
* Then the top's ECO against the partition's final views, the top's full
  sign-off, flat timing, clock skew, and the clock plan with both levels.
