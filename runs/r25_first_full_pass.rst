Run 25: the 86.5 um partition and the 728 um top to GDS and sign-off
=====================================================================

Both levels were taken to a routed database, GDS and ``signoff run`` with a
bounded number of detailed-routing passes, so that every class of violation
at the current widths is known. Neither level is clean, and neither had the
ECO: the final stage took the routed database as it is
(``FINAL_FROM=5_route``).

* Partition: RTL ``ee1446e``, rebuilt by ``make route-lanai_port
  ROUTE_END_ITER=1 ROUTE_ANTENNA_ROUNDS=0`` on eight threads from run 22's
  placement (the floorplan and placement stages were up to date), with the
  clock stage's balancing step of run 23.
  ``ROUTE_END_ITER=1`` runs the router's passes 0 and 1; the antenna rounds
  were left out, since each routes the whole block again.
* Top: run 24's global route (728 x 331.8 um, top RTL ``e3bb652``, against
  run 22's post-tree partition view), detailed-routed by the route stage on
  eight threads with the same two settings, then final and GDS with this
  run's partition GDS merged. Its sign-off read this run's final partition
  views (LEF, and Liberty written one corner a session from the final
  database).

Partition stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (flow's session, both corners loaded, so estimates)
   * - clock trees
     - 1,953 s
     - setup +4.7 ps, hold +12.0 ps after 3,463 hold buffers; core registers
       from 314.2 to 372.9 ps at SS (median 342.8 ps), half and quarter
       matched to 346.1 and 349.8 ps by 7 and 6 buffers
   * - global route
     - 1,430 s
     - no overflow (run 22: 36 in the northeast corner); M2 46.8%, M3
       64.4%, M4 18.4%, M5 41.1%, M6 1.2%; 759,219 um; setup +5.1 ps, hold
       -29.3 ps
   * - detailed route
     - 2 h 38 min
     - pin access 11 min; pass 0 70 min, 37,252 violations; pass 1 76 min,
       9,296 violations; 27.1 GB at the peak; the router's own antenna check
       found none; 84,501 fillers and decaps
   * - final, GDS, views
     - 129 s, 18 s, 3 x 105 s
     - 11,147 um2 of cells, 58% of the core

The router's violations after pass 1:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      2      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0    241      0    145      0     10      0
   EOL                  0    557      0    264      0    109      0     43      0      0
   Metal Spacing       46    213      0   1511      0    129      0     65      0      0
   Recheck              9    204      0    155      0     20      0      0      0      0
   Short                0    564     29    622      5    141      2     52      1      5
   eolKeepOut           0   2592      0    842      0    525      0    189      0      3

By place, in 15 by 30 um tiles (x east, y north, um; counted from the
router's report by a script that was run here and is not part of the
repository):

.. code-block:: text

             0     15     30     45     60     75
   210      20     44     92     67     45    956
   180      96     41    103    136    544    192
   150     154     82     90    321    866    304
   120     109     94     76    765    490    318
    90      48     59     91    470    165    312
    60      63    100     34     72     96     17
    30      22     24     25     75    652    378
     0      83     59     31    291    119      5

The northeast corner under the ``fab_in_`` pins holds the most (956), then
the east half from y = 90 to 210 um, where the transmit unit stands, as in
run 14. After two passes the count is 9,296 against 10,627 after run 14's
second pass at 74.5 um.

Partition sign-off
------------------

``signoff run signoff/lanai_port.toml -j 6`` on the final database and GDS,
beside the top's routing and the top's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, placement, grid, parasitics,
       corners, crossings, coverage, bench, power, ir, sdc, constrained,
       exceptions
     - pass
   * - lvs
     - 486 shorts, VDD to VSS among them, from the router's shorts (run 14:
       435)
   * - drc
     - 231 markers in 7 rules (M4 bends and spacing, M5 spacing, V3 width,
       V4 and V5 spacing), all in the northeast corner between x = 76 and
       83 um and y = 221 and 229 um (run 14: 146 in 7 rules over 44 windows)
   * - slack
     - setup -45.3 ps at SS in functional mode (309 of 22,553 endpoints,
       ``u_tx/buffer.select[15].rank[1]_reg`` into ``u_tx/crc.e1_data``);
       functional hold -10.9 ps at FF (7 endpoints, ``u_tx/pack``); shift
       hold -78.4 / -49.6 / -38.1 ps at SS / TT / FF (519 to 545 endpoints,
       the SRAM read data ``rp_rdata`` into ``u_tx/pack.read_data``). Run
       14: setup -131.6 ps, shift hold -90.2 ps
   * - electrical
     - slew over 320 ps on 21 pins at SS, worst 349.7 ps at
       ``u_tx/_47123_/A2`` (run 14: 97 pins, worst 585 ps); 538 data ports
       meet logic with no buffer between
   * - clocks
     - clock slew 64.9 ps at TT at ``u_tx/buffer.push_data[259]_reg/CLK``
       against 60 ps, 4 of 11,190 clock pins over; the port-register
       arrival item of run 14 passes
   * - gatesim
     - 23 of 24: the synthesized netlist passes every test from every
       start; the final netlist fails the ``registers`` test from every
       start at cycle 7860, with ``ready`` high in test mode. The test
       raises ``scan_en`` for six cycles in test mode and holds that every
       ready output stays low meanwhile. In the final netlist the ready
       registers are scan flops (``u_tx/phy_tx_ready_reg`` is an
       ``SDFHx1`` with its ``SE`` on ``scan_en``), so they take scan data
       while ``scan_en`` is high. The synthesized netlist has no scan flops,
       and the equiv check compares only with ``scan_en`` at 0, so neither
       shows it. The ready outputs need gating by ``test_mode`` after their
       registers, or those registers kept out of the chains
   * - routing
     - 4 of 33 rules pass: the router's markers by rule
   * - rtl
     - 4 of 5: the same nine registers as in run 14
       (``u_credit.pop_above[1]`` and the registers whose next state reads
       ``u_credit.pop_current[0]``, which synthesis merges), the row's
       ``tool:`` reason; tried again as the closing notes ask
   * - mutants
     - 26 of 30 and 17 of 20, as in run 21
   * - record
     - 14 of 18: setup slack, wire length, exceptions and excepted
       endpoints moved from run 14's figures in ``runs/signoff.csv``. A run
       of the slack, exceptions, parasitics, routing and placement checks
       with ``--record`` wrote nine figures of run 25 to the file; the
       others (power, synthesized cells, timed endpoints, bench) stay run
       14's, within 2% of run 25's

Power is 31.15 mW on the ``workload`` test at TT (6.42 mW of it in the
clocks), and the static drop 0.60% on VDD and 0.63% on VSS (4.2 and 4.4 mV)
with ideal supplies at the 42 M6 pin shapes of each net. The whole run took
70 minutes on six cores beside the other runs.

Project scripts on run 25
-------------------------

* ``make scan-flush LEVEL=lanai_port STAGE=6_final``: 4 of 4 chains flush
  (2,796 to 2,798 flops each); ``make scan-flush LEVEL=lanai_slr
  STAGE=6_final`` with the partition's final netlist: 32 of 32 chains.
* ``make targets-lanai_port``: SLVT 0.58% (409 of 71,121 cells, pass);
  utilization 58.4%, 11,146.7 of 19,095.1 um2 (fail against 56% within 2
  points).
* ``make targets-lanai_slr`` on the routed top: SLVT 1.38% (pass), 94 gaps
  none wider than 12 um (pass), outline 2.19 to 1 (fail); the IR split
  script stopped on the missing top report, since the top's sign-off wrote
  to its own folder.
* ``make clock-skew`` with the top's sign-off netlist and parasitics, at SS:
  insertion 822.4 / 831.7 / 802.4 ps for core / half / quarter (limits 600
  and 700), skew 148.0 / 165.9 / 69.9 ps within them, 149.4 / 180.2 ps
  between core and half and 119.0 / 102.1 ps between core and quarter, each
  way (limit 100). The top's tree was balanced against run 22's
  post-tree partition view, not this run's balanced partition. At TT:
  insertion 656.8 / 647.0 / 629.9 ps, skew 134.6 / 122.9 / 62.9 ps, and
  123.7 / 127.0 ps between core and half and 100.2 / 67.5 ps between core
  and quarter. At FF: insertion 564.5 / 543.8 / 532.4 ps (within the
  limits), skew 127.8 / 99.4 / 58.7 ps, and 107.1 / 94.8 ps between core
  and half and 88.5 / 56.6 ps between core and quarter.

Top stages
----------

The route stage was first started with the default 64 passes. Its first
pass took 87 minutes beside the partition's clock and routing stages and
left 58,757 violations, and at that rate the stage would not have ended in
the time left, so it was stopped in its second pass and started again with
``ROUTE_END_ITER=1``. The first pass repeated exactly (58,757), and the
second left 24,773:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     37      0    613      0    123      0    640      0
   EOL                  0     15      0     10      0     49      0     29      0      1      0      0
   Metal Spacing        1     15      0    121      0     79      0   4098      0    602      0    708
   NS Metal             0      0      0      0      0      0      0      5      0      0      0     19
   Recheck              0      6      0      3      0      0      0      0      0      0      0      0
   Rect Only            0      0      0      0      0      0      0  10494      0   1245      0   2236
   Short                0     32      1     35      0     58      3   2136      0    186      8    318
   eolKeepOut           0     63      0     30      0    220      0    490      0     44      0      0

Run 18's top, with no wide wires, had 12,937 after its first pass and no
``Rect Only`` at all. The router's report lists 20,798 markers; sorted by the
region of their centre and by whether a source net carries the gap wires'
non-default rule (twice the width on M5 to M7, from run 20), 19,482 lie in
the 3.9 um gaps between partitions on those 329 nets, 393 more in the
channel on them, and 1,316 elsewhere. The wide wires in the narrow gaps,
not the outline, are what the router could not finish: the next top build
keeps the default width (run 26).

The route stage took 2 h 25 min with the restart (pin access 53 s, 11.1 GB
at the peak), placed 85,393 fillers and decaps and found no antenna
violation. Final took 135 s and the GDS 34 s, with the partition's GDS
merged.

Top sign-off
------------

``signoff run signoff/lanai_slr.toml -j 4`` with every check but drc, lvs,
and the source checks (lock, bench, coverage, mutants), which CI runs on the
same sources. Drc and lvs were not run, because the 24,773 router markers
would have filled them, and the memory that the top's drc needs (36 GB in
run 18) was held by run 26's routing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, placement, macros, grid, parasitics,
       corners, power, ir, sdc, constrained, exceptions, clocks
     - pass; clocks passes for the first time (run 18: 73.8 ps of clock
       slew at TT)
   * - equiv, rtl
     - pass: every partition ``scan_in`` is driven by its ``scan_in`` port
       as in the RTL, since the top's scan registers are stitched behind
       the partitions' chains; their pending rows were removed
   * - crossings
     - 5 of 8 on the configuration of run 18, which named the hops into the
       partitions' scan inputs from the top's scan registers. With the new
       stitch, two ring registers end chains and drive ``scan_out[0]`` and
       ``scan_out[1]``; the scan entry now names them and stands ahead of
       the qualified entries, and ``--only crossings`` passes 8 of 8
   * - slack
     - functional setup -76.3 ps at SS (987 of 13,344 endpoints, the
       ``fab_in_data`` ports into the partitions' ``fab_in_data`` pins);
       output hold from the partitions' ``phy_tx_tail`` pins to the top's
       ports -39.8 ps at FF in functional mode and -64.8 ps at SS in shift
       mode (up to 1,954 endpoints); shift hold -30.2 ps at FF in the ring
       hub (``reply_data`` into ``answer_data``, 19 endpoints); functional
       hold met
   * - electrical
     - one pin over the slew limit: ``rst_half_q_reg/D``, 541 ps at SS
       (run 18: 42 pins, worst 739 ps)
   * - routing
     - 4 of 40 rules pass: the router's markers
   * - gatesim
     - 23 of 24: the final netlist fails the ``registers`` test from every
       start at cycle 7868, a ring answer word with no access pending, in
       the same test-mode step in which ``scan_en`` shifts the chains; the
       top's ring output registers are scan flops too; not traced further

What was not done
-----------------

* Drc and lvs of the top were not run on this run.
* Neither level had the ECO, so timing is that of the routed database as
  the router left it, with its shorts.
* The ready outputs (and, at the top, the ring outputs) are not yet held
  low in test mode while the chains shift; the RTL or the flow change for
  that is not made, so both final netlists fail the ``registers`` test.
* The flat timing script had not finished when this record was written.
