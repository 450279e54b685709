Run 14: partition spread at placement, chains by nearest branch, routed to GDS
==============================================================================

The partition was built again from synthesis on RTL ``7075690`` (the
synthesized netlist came out identical to run 13's) with three changes
taken together from run 13's findings:

* global placement at a density of 0.60, the kit's usual value, instead of
  0.70, which had packed the logic into the west and north;
* after the trees, each chain takes the nearest clock branch among those
  within 3 ps of the latest branch left, instead of the branches strictly
  latest first;
* a quarter of every layer held back in global routing, as the kit's own
  flow does, instead of 15% on M2 to M5.

The third was taken back after one try (below). Threads: eight, with the
top's routing on six threads beside it.

Placement and clock stage
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - placed cells, area after placement
     - 65,379, 10,288 um2 (55%)
     - 65,906, 10,332 um2 (55%)
   * - half-perimeter wire at the end of global placement
     - 459,778 um
     - 488,748 um
   * - core median register latency after the tree (SS)
     - 372.5 ps
     - 408.4 ps
   * - chain length in placement order, after ordering
     - 16.3 mm, 69.2 mm
     - 17.3 mm, 43.6 mm
   * - hold endpoints before repair, hold buffers
     - 1,448, 2,976
     - 1,755, 4,194
   * - setup / hold after the clock stage
     - +5.0 / +11.7 ps
     - -14.1 / +11.9 ps
   * - cell area after the clock stage
     - 10,911 um2 (58%)
     - 11,028 um2 (59%)

The chain order was tried first on run 13's post-tree database, where it
gave these lengths and scan inputs under the 12 ps hold margin:

.. list-table::
   :header-rows: 1

   * - order after the tree
     - chain length
     - ``SI`` pins under the margin
   * - branches strictly latest first (run 13)
     - 69.2 mm
     - 367
   * - nearest branch within 3 ps of the latest
     - 40.6 mm
     - 872
   * - nearest branch within 6 ps of the latest
     - 39.1 mm
     - 923
   * - nearest flop within 6 ps buckets of branches
     - 21.4 mm
     - 5,191

The spread placement cost wire and clock latency: hold repair added 1,218
more buffers than in run 13 and the core is 59% full after the trees.

Global route
------------

With a quarter of every layer held back, global routing overflowed by 174,
all of it in 15 cells of the grid in the northeast corner (x 65 to 71 um,
y 255 to 260 um), under the ``fab_in_data`` pins and their hold buffers.
Setup repair on those parasitics ended at -116 ps with 1,602 endpoints, and
the stage stopped in parasitic estimation after the incremental route:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 14%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   ...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The first stop came from the incremental route at the end of repair, which
did not allow congestion; allowing it there led to the second. We went back
to run 13's adjustments, with which the same database routed without
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              526445        239266           45.45%             0 /  0 /  0
   M3              736825        522190           70.87%             0 /  0 /  0
   M4              569327        113546           19.94%             0 /  0 /  0
   M5              554489        312049           56.28%             0 /  0 /  0
   M6              313727          2770            0.88%             0 /  0 /  0
   Total          2700813       1189821           44.05%             0 /  0 /  0

Repair on global-route parasitics started at -111.3 ps (1,428 endpoints)
and ended at -75.5 ps (TNS -28.0 ns, 1,213 endpoints), with hold at
-82.4 ps, against +4.8 / -33.5 ps in run 13. The worst paths run from
``rst_core_n`` at the northwest corner through 530 ps of buffers to the
credit unit's registers, and inside the transmit CRC.

Where the vertical tracks go
----------------------------

Counted from the routing guides, 1,554 to 2,266 nets cross each horizontal
line through the partition on M3 or M5, against 2,008 M3 and 1,506 M5
tracks across the core, part of the M5 tracks under the supply straps:

.. code-block:: text

   y =  30 um: M3  1240  M5   702  total  1942
   y =  90 um: M3  1057  M5   497  total  1554
   y = 170 um: M3  1373  M5   893  total  2266
   y = 210 um: M3  1290  M5   902  total  2192

Of the 2,214 nets across y = 170 um, 1,181 belong to the transmit unit and
about 1,000 are driven by buffers that timing-driven placement inserted
(``place*``). The egress buffer itself is placed bit by bit: the 16 slots of
each of its 130 bits lie within 9 um of each other in height. M4 and M6, the
horizontal layers above M2, carry 20% and 1% of their capacity. A global
route of the same database with 35% held back on M3 and 5% on M5 moved
15% of the M3 demand to M5 (M3 49% and M5 58% of their raw tracks) with 47
overflows; it was not routed further.

Detailed route
--------------

The router ran with ``ROUTE_END_ITER=2`` (three passes), so that the routed
database, GDS and a sign-off run would exist this session however many
violations were left.

.. list-table::
   :header-rows: 1

   * - pass
     - run 13
     - run 14
     - time (run 14)
   * - 1
     - 51,368
     - 40,943
     - 36 min
   * - 2
     - 17,199
     - 10,627
     - 55 min
   * - 3
     - 16,242
     - 8,936
     - 48 min

The routing took 2 hours 20 minutes on eight threads (17 CPU hours, peak
29.0 GB). After the third pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    241      0    144      0      6      0
   EOL                  0    489      0    265      0    111      0     29      0      2
   Metal Spacing       57    195      0   1700      0    141      0     70      0      3
   Recheck              8     89      0     51      0      3      0      0      0      0
   Short                0    481     32    673      4    140      5     34      0      0
   eolKeepOut           0   2391      0    861      0    551      0    153      0      6

1,643 of them involve a supply net, most as M3 spacing to the via stacks
that join the M2 rails to the M5 straps. By place, in 15 by 30 um tiles
(x east, y north, um):

.. code-block:: text

            0    15    30    45    60
   240     18    45    77    11   314
   210    100    27   111   284   723
   180    129    87   159   594   530
   150     81    71   132   427   377
   120     89    51   205   449   436
    90     50    69   329   384   206
    60    106    19    68    59    38
    30     54    24   203   437    53
     0    112   121   375   612    90

They lie in the east half, where the transmit unit is, and along the south
edge under the PHY pins. The stage placed 82,262 fillers and decaps and
wrote its database. The final stage read it as routed (``FINAL_FROM=5_route``,
no ECO, since the ECO's own routing would start from these violations), and
the GDS was written from it.

Sign-off
--------

``signoff run signoff/lanai_port.toml -j 6`` ran every check on the final
database and GDS of this run, which carry the router's violations and no
ECO. The partition's configuration did not yet name core, half and quarter
as related clocks, so ``crossings`` counted 7,509 crossings between them as
unlisted. With ``related_clocks`` added, the check passes alone
(``--only crossings``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, placement, coverage,
       parasitics, corners, bench, grid, exceptions, constrained, sdc,
       mutants
     - pass (17 checks with power and ir); levels, goals, faults, macros,
       antenna, frozen and rebuilt have nothing to judge
   * - power, ir
     - pass: 30.9 mW on the ``workload`` test at TT (5.4 mW of it in the
       clocks); static drop 0.73% on VDD and 0.78% on VSS (5.09 and 5.46 mV)
       against 1%, worst near the northwest corner
   * - rtl
     - fail (4 of 5): 9 of 11,205 registers have next states that differ
       from the RTL (``u_credit.pop_above[1]`` to ``[5]`` and four more),
       compared with ``scan_en`` at 0, and 410 more left undecided
       (``u_credit.balance`` among them); an error of the check, traced
       below
   * - record
     - error: ``runs/signoff.csv`` had no row for the partition. A second
       full run with ``--record`` wrote its 16 figures; with the open rows
       in place its verdict was FAIL on ``rtl`` alone, the row for which was
       added after it started
   * - crossings
     - fail in the full run (7,509 unlisted), pass with ``related_clocks``
   * - lvs
     - fail: 435 shorts, among them VDD to VSS, from the router's shorts
   * - routing
     - fail (4 of 32): the router's 8,936 markers by rule
   * - drc
     - fail (3 of 10): 146 markers in 7 rules that stock blocks do not
       break (M4 bends and spacing, M5 and M6 spacing, V4 and V5 spacing), on
       44 of 216 windows
   * - electrical
     - fail (6 of 13): slew on 97 pins at SS, worst 585 ps at
       ``clkbuf_0_clk_quarter/A`` against 320 ps; 551 ports meet logic
       with no buffer between
   * - clocks
     - fail (13 of 16): one port register 49.4 ps from the mean clock
       arrival against 47.05 ps (``u_tx/phy_tx_data[96]_reg``), and clock
       slew of 106 ps at 8 pins at TT against 60 ps
   * - slack
     - fail (23 of 30): setup -131.6 ps at SS (2,561 endpoints), hold
       -37.4 / -62.1 / -72.2 ps at SS / TT / FF in functional mode (20 / 37 /
       66 endpoints, scan hops), hold -88.4 / -88.1 / -90.2 ps in shift mode
       (576 / 595 / 603 endpoints, from ``reg_in_data`` into ``u_regs``)
   * - gatesim
     - fail (0 of 24): every test fails from random initial state (seed 3)
       on the synthesized and the final netlist at cycle 2 of the first core
       reset, with ``phy_tx_ready`` high and flits sent; the same tests pass
       from all-zero and all-one initial states

The gate-level failure is a finding about the design and not about the
layout: with registers starting at random values, the outputs are not yet
quiet two cycles into the first core reset, which the testbench requires.
It has not been traced further.

The register mismatch of the rtl check comes from a merge that synthesis is
free to make, which the check does not follow. In the RTL,
``u_credit.pop_current[0]`` and ``u_credit.pop_above[1]`` have the same next
state and both reset to 1, so synthesis keeps one flip-flop for the two
(``pop_above[1]_reg``; ``1_synth.v`` has no ``pop_current[0]_reg``). The nine
registers reported are exactly those whose next state reads
``pop_current[0]``, so they can differ only in states where the two RTL bits
differ, which no reset reaches. The equiv check had already proved the final
netlist equal to the synthesized one. The credit unit now asserts in every
bench run that ``pop_above`` marks the VCs above ``pop_current``, the equality
that the merge rests on; the assertion fails at once on a wrong reset value.
The 410 undecided registers are mostly CRC terms and sums (``u_rx.c1_term``,
``u_rx.c1_target``, ``u_tx.crc``, ``u_credit.balance`` and
``u_credit.demand``). The check would have left them to its random runs,
which it skips once a register differs.

The whole run took 47 minutes on six cores beside other
work. The hand-off views were written from this
run's final database (``make handoff-lanai_port``) and every hand-off check
passed; they carry the layout's faults and are not for integration. The
scan flush passes on the final netlist (4 of 4 chains, ``make scan-flush
LEVEL=lanai_port STAGE=6_final``). ``make targets-lanai_port`` gives 59.0%
utilization (fail, 11,044.5 of 18,722.2 um2) and 1.27% SLVT cells (pass).

What next
---------

Detailed routing now ends 45% lower than in run 13 after three passes but
does not converge, and setup after global routing fell by 80 ps with the
spread placement. The wiring that blocks the router is the vertical wiring through
the partition's height. Before the next full routing we would:

* give global routing more of M5 and less of M3 for long wires, and take
  back M5 tracks from the supply straps (every 5.4 um now);
* find what the roughly 1,000 placement buffers crossing the upper half
  carry, and whether their nets can stay within a bit slice;
* trace the gate-level reset finding and the shift-mode hold from
  ``reg_in_data``, neither of which routing causes.
