Run 36: the partition's ECO with sign-off's port reference, fewer hold buffers and port buffers at their logic
==============================================================================================================

Run 36 took run 34's routed partition (RTL ``ef30d34``) into its ECO again,
on eight threads, with three changes to the ECO stage that follow from run
35:

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - the extracted wires are read before the constraints
       (``flow/lib/eco.tcl``)
     - the port budgets count from the register nearest the mean clock
       arrival when the constraints are read; read before the wires, run
       35's ECO took a register 22.7 ps early and read setup -94.0 ps where
       sign-off read -116.8 ps
   * - hold buffers through which setup misses the ECO's margin are removed
       while the hold slack through them stays 15 ps above the hold margin
       (``remove_excess_hold_buffers`` in ``flow/lib/eco_partition.tcl``)
     - run 34's clock stage put seven BUFx2 ahead of
       ``u_tx/in_data[107]_reg``, where sign-off read +99.8 ps of hold at FF
       and -116.8 ps of setup at SS
   * - the port buffers move from their pins to the mean location of the
       logic that they meet (``place_port_buffers_at_logic``)
     - run 35's 591 port buffers beside the north and south pin rows left
       5,925 violations after seven passes of the detailed router
   * - a level routed afresh after its ECO is globally routed afresh too,
       with no incremental global routing
     - incremental global routing stopped on the first removed hold buffer
       (GRT-0703: no segment of the routes read back from the database
       reaches the pin of the joined net)

Three first tries stopped before routing and are not counted as runs:
placement estimates read ahead of the extracted wires made
``remove_buffers`` stop on EST-0104 (inconsistent parasitics state), so the
nets that the ECO changes keep no wire in its session, as before;
incremental global routing stopped on GRT-0703 at the first removed buffer;
and the list of nets to route again named a net that a later removal had
joined away. The repair figures below were the same in the two tries that
reached them.

ECO repair
----------

.. list-table::
   :header-rows: 1

   * - step
     - run 36
     - run 35
   * - extracted timing before repair
     - setup -117.2 ps, hold +3.8 ps
     - setup -94.0 ps, hold +3.8 ps (constraints before the wires)
   * - hold buffers removed
     - 383 of the 1,745 through which setup was under 25 ps (the others
       lay on the same paths, which met the margin once some were gone);
       setup -70.0 ps, hold -9.8 ps after
     - none
   * - port buffers
     - 591 BUFx4, each at the mean location of its logic
     - 591 BUFx4 beside their pins
   * - slew and load, 30% in hand
     - 130 slew and 1 capacitance violations, 132 buffers in 115 nets, 15
       cells resized
     - the same
   * - functional hold, 8 ps margin
     - 25 endpoints, from -9.8 to +8.1 ps, 27 buffers
     - 20 endpoints, 24 buffers
   * - setup, 25 ps margin, sizing and threshold swaps only
     - 453 endpoints, from -49.1 to +25.0 ps; 288 cells resized (73 up,
       215 threshold swaps), pins swapped on 6
     - 561 endpoints, from -94.0 to +25.1 ps; 652 cells resized
   * - shift-mode hold
     - 4 endpoints under the margin, worst +5.1 ps; 3 buffers, +8.0 ps
     - +8.0 ps, no buffer
   * - global route, afresh
     - 182 congested gcells, overflow 257 (148 under the north pin row, 34
       under the south); run 34's last global route: 183, 263 (143, 40)
     - incremental

Detailed route
--------------

The detailed router routes the whole partition afresh from that global
route, as in runs 34 and 35. Violations after each pass, with run 34's route
and run 35's ECO beside them (runs 34 and 35 from their logs):

.. list-table::
   :header-rows: 1

   * - pass
     - run 36, ECO
     - run 34, route
     - run 35, ECO
   * - 1
     - 38,107 (28 min)
     - 33,536 (27 min)
     - 44,263 (32 min)
   * - 2
     - 12,448 (42 min)
     - 9,428 (39 min)
     - 17,463 (48 min)
   * - 3
     - 11,400 (39 min)
     - 8,508 (34 min)
     - 16,612 (43 min)
   * - 4
     - 2,354 (27 min)
     - 1,906 (26 min)
     - 8,090 (35 min)
   * - 5
     - 1,399 (12 min)
     - 1,289 (11 min)
     - 6,882 (19 min)
   * - 6
     - 981 (9 min)
     - 1,018 (6 min)
     - 6,430 (14 min)
   * - 7
     - 838 (8 min)
     - 883 (8 min)
     - 5,925 (11 min)
   * - 8
     - 736 (7 min)
     - 808 (5 min)
     - stopped
   * - 9
     - 658 (8 min)
     - 678 (6 min)
     -
   * - 10
     - 573 (8 min)
     - 573 (5 min)
     -
   * - 11
     - 365 (8 min)
     - 374 (2 min)
     -
   * - 12
     - 199 (7 min)
     - 254 (2 min)
     -
   * - 13
     - 123 (6 min)
     - 128 (3 min)
     -
   * - 14
     - 117 (9 min)
     - 27 (2 min)
     -
   * - 15
     - 110 (7 min)
     - 24 (1 min)
     -
   * - 16
     - 95 (7 min)
     - 24 (1 min)
     -
   * - 17
     - 78 (7 min)
     - 2 (7 min)
     -
   * - 18
     - 78 (8 min)
     - 2 (2 min)
     -
   * - 19
     - 46 (6 min)
     - 1 (under 1 min)
     -
   * - 20
     - 41 (4 min)
     - 1 (under 1 min)
     -
   * - 21
     - 24 (3 min)
     - 1 (under 1 min)
     -
   * - 22
     - 21 (2 min)
     - 0 (under 1 min)
     -
   * - 23
     - 21 (2 min)
     -
     -
   * - 24
     - 21 (6 min)
     -
     -
   * - 25
     - 21 (2 min)
     -
     -
   * - 26
     - 21 (5 min)
     -
     -
   * - 27
     - 21 (2 min)
     -
     -

The router went on to 3 violations after its 43rd pass (passes 28 to 43:
14, 12 four times, 6, 6, 5, 5, 4 four times and 3 three times), at about 18
minutes a pass, and the run was stopped there, so it wrote no database.
Where the last violations lay was not read, because the router writes its
report only at the end. Run 37 then moved the hold buffer removal and the
port buffers to global route, where they need no second detailed route.

Open
----

* The ECO's database, GDS and sign-off: the route was stopped before it
  finished.
