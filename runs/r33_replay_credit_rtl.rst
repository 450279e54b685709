Run 33: the partition rebuilt on the replay and credit repairs
==============================================================

Run 33 rebuilt the partition from synthesis on RTL ``d3b09c9``, eight threads
throughout, with the flow and constraints of run 32 (38 ps of hold between
``core`` and the divided clocks). The build cache of the earlier runs was
gone, so every stage ran afresh. The top was not rebuilt.

RTL
---

Four faults were found by simulation at the ports of both levels, and each
now has a testbench run that fails on the RTL before ``d3b09c9`` and passes
on it:

.. list-table::
   :header-rows: 1

   * - fault
     - cause and repair
     - run, and its failure before the repair
   * - timer expiry and a releasing ack in the same cycle: the replay's first
       flit leaves without its head and tail flags
     - ``port_seq_tx``: the timer's release did not exclude the ack's, so the
       replay took the released packet's number while the window base held
       the next packet's head. An ack that releases a packet now restarts
       the timer in that cycle too.
     - ``replay_ack_expiry``: ``phy_tx_ lane 0: flit without a head``
   * - one ack empties the sequence table while the window is full: egress
       never sends again
     - ``port_seq_tx``: the window base was reloaded only while packets were
       outstanding. With nothing outstanding it now follows the next flit.
     - ``replay_release_all``: ``port 0 sent no new flit in 40 cycles after
       one ack released all 84 outstanding packets``
   * - a replayed pair waits for credits of both flits, so a VC with one
       transmit credit hangs the replay
     - ``port_tx``, ``port_tx_unpack``: a pair whose second flit has no
       credit sends its first flit alone, and the second follows in the next
       half cycle (it reads the same bank). The walker counts prepaid flits
       across a half-domain rewind.
     - ``replay_one_credit``: ``port 0 resent no flit of its nacked packet in
       400 cycles, with one transmit credit of VC 2``
   * - ingress below two flits per cycle with the VC chosen at random for
       each packet
     - ``port_credit``: an idle VC aimed at 4 fabric credits and an active
       one at 56, so the VC at the head of the link waited for its first
       grant while the other VCs' credits lay at the adapter. Every VC now
       aims at 56 (plan, Request target).
     - ``workload_random_vc``: ``ingress with random VCs sustains 1.9433
       flits per cycle on port 6, below 2``

The stalled VC in a trace of the fourth fault, before the repair (cycle,
the VC the partner waits on, and the adapter's credits of VCs 0 to 7):

.. code-block:: text

   1786 stall vc 1 cr 30 0 27 36 37 32 24 43
   1798 stall vc 1 cr 34 0 31 40 37 36 28 43
   1811 stall vc 1 cr 42 0 35 40 37 38 34 43

The port kept forwarding credits of VCs that the adapter held in plenty.
Three other repairs were tried at the same point, with the experimental
bench's full-rate workload and random VCs at depth 8 (worst port over four
seeds), before the single target:

.. list-table::
   :header-rows: 1

   * - trial
     - flits per cycle
   * - RTL before the repair
     - 1.900 to 1.947
   * - forwarded credits capped at 16 a VC
     - 1.857 to 1.871
   * - idle target 32
     - 1.962 to 1.971
   * - idle target 32 with forward priority to VCs low at the adapter and
       request priority to VCs with arrivals
     - 1.967 to 1.984
   * - one target of 56 on every VC
     - 2.000

With one target, ``workload_random_vc`` gives 2.000 at depths 8 and 15 for
seeds 0 to 7 (1.915 to 1.967 at depth 8 and 1.910 to 1.961 at depth 15
before). A review of the change found that at depth 15 the want could pass
the 6-bit balance. That fix (the want stops at 63) and the forwarded
count's assertion came in ``ef30d34``, after this run's synthesis, so this
layout does not carry them; design review rows R17 to R20 give the findings.

On ``d3b09c9`` the testbench passes its 16 tests, and sign-off's mutant
checks catch 26 of 30 and 19 of 20 in the partition and 26 of 30 and 17 of
20 at the top (``--only lock,design,bench,mutants``). Synthesis gives
9,277.9 um2 (9,377.2 on the RTL before).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (flow's session)
   * - synthesis, floorplan, global placement, placement
     - 130 s, 50 s, 268 s, 85 s
     - 10,343 um2 placed (55%); setup +0.3 ps, hold -8.0 ps with ideal clocks
   * - clock stage
     - 520 s
     - core registers 312.3 to 370.9 ps at SS, median 337.2 ps; 4,541 hold
       buffers (run 29: 2,957, before the 38 ps between core and the
       divided clocks); setup -10.9 ps, hold +11.8 ps; 11,094 um2 (59%)
   * - global route
     - 228 s
     - no overflow; 782,718 um; 71,080 cells; setup +5.1 ps, hold -47.5 ps
   * - detailed route (up to 64 passes, three antenna rounds)
     - 8,729 s for the stage, 2 h 24 min in the router, at most 28.6 GB
     - 0 violations after the eighth pass; no antenna violation; 641,645 um
       of wire (M2 91,989, M3 272,904, M4 118,336, M5 148,478, M6 9,936),
       883,310 vias; setup -1.0 ps, hold +7.5 ps on placement parasitics
       after filling

Violations after each pass:

.. code-block:: text

   pass        0      1      2     3    4    5    6    7
   run 33  29,962  7,431  6,174   417   80    6    6    0
   run 29  31,585  8,482  6,850   634  211  105   77   35   (0 after the twelfth)

The worst hold paths at global route are scan hops from half registers into
core registers (for example ``u_tx/pack.read_data[1][42]_reg`` to the
``SI`` pin of ``u_tx/in_data[69]_reg``, -47.5 ps at FF), which carry the
38 ps of functional-mode hold uncertainty between the two clocks although
scan data moves only in shift mode. The clock stage's repair had put five
buffers on each of them on placement parasitics.

Global route's layer use:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              328727        191178           58.16%             0 /  0 /  0
   M3              742952        474453           63.86%             0 /  0 /  0
   M4              576052        170928           29.67%             0 /  0 /  0
   M5              559542        255618           45.68%             0 /  0 /  0
   M6              316322         12757            4.03%             0 /  0 /  0

Final stage and sign-off
------------------------

The final stage (76 s), GDS (11 s) and the three timing views (one corner per
session, 101, 96 and 93 s) ran on the routed database as it stood
(``FINAL_FROM=5_route``). Sign-off (``signoff run signoff/lanai_port.toml -j
6``, 32 min, signoff 1.6d) then gave SIGNOFF FAIL with 21 checks passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed          31.138 mW
   PASS  coverage     3 of 3 items passed          98.853 % lines, 98.752 % branches
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed          0.507 % (3.55 mV) on VSS
   PASS  drc          3 of 3 items passed          42 of 207 windows
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed          26 of 30, 19 of 20
   PASS  constrained  19 of 19 items passed
   OPEN  electrical   slew/func/SS: 30 pins over; worst u_tx/_57842_/B 0.4439 ns (at most 0.32)
                      port_buffers: 537 ports meet logic with no buffer or pad between
   OPEN  slack        setup/func/SS: -0.047556 ns, u_tx/buffer.select[1].rank[3]_reg/QN to
                      u_tx/crc.e1_data[197]_reg/D; 57 of 22463 endpoints miss
                      hold/func/FF: -0.038035 ns, u_tx/e3_flit[9]_reg/QN to
                      u_tx/pack.stage_pair[8]_reg/D; 630 of 11322 endpoints miss
                      hold/shift/FF: -0.038035 ns; 484 of 21559 endpoints miss
   OPEN  clocks       port_skew/func/SS/core: 0.054007 ns (at most 0.04705); 105 of 2723
                      slew/func/TT: 95.743 ps (at most 60), half_rst_n_reg/CLK
   OPEN  rtl          registers: 9 of 11161 registers' next states differ from the RTL
   FAIL  record       a new bench figure, and three layout figures moved

The equiv check passes against the netlist that synthesis wrote again from
``d3b09c9``, so that netlist is the one the route started from.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, routed without the ECO)
     - run 29 (RTL ``5fe2522``)
     - run 33 (RTL ``d3b09c9``)
   * - setup at SS
     - -42.2 ps, 79 endpoints
     - -47.6 ps, 57 endpoints
   * - functional hold at SS / TT / FF
     - -17.9 / -8.6 / -8.4 ps
     - -0.7 / -18.6 / -38.0 ps
   * - shift-mode hold at SS / TT / FF
     - -80.6 / -55.3 / -38.6 ps
     - -6.0 / -23.9 / -38.0 ps
   * - slew pins at SS, worst
     - 142, 411.3 ps
     - 30, 443.9 ps
   * - power, IR drop
     - 30.99 mW, 0.70%
     - 31.14 mW, 0.51%

The constrained check, which had stood as a fault of the command since run
29 because the timer took the receive lanes' gated clocks as stopped in shift
mode, passes on this database, and its pending row is removed. The rtl
check's finding is unchanged and stays a ``tool:`` row. The functional hold
misses at FF are mostly paths between ``core`` and the divided clocks that
now carry 38 ps of hold uncertainty.

The clock plan document was written from this database (``make clock-plan
CLOCK_PLAN_LEVELS=lanai_port HANDOFF_STAGE=6_final CLOCK_PLAN_RUN="run
33"``): core 246.1 / 303.7 / 347.0 ps (minimum, median, maximum) at SS,
skew 100.9 ps; half 312.6 / 320.7 / 342.9 ps; quarter 309.5 / 319.6 /
335.8 ps.

Not run
-------

The partition's ECO, the top against this partition, flat timing and clock
skew across both levels, and the top's drc were not run on this RTL. The
partition figures above are on ``d3b09c9`` and the top's in the README stand
on run 32 against run 29's partition (RTL ``5fe2522``). After the route, a
make target that was started for the final stage saw the new RTL of
``ef30d34`` and began the flow again from synthesis; it was stopped in
global placement, before it reached the routed database, and the final
stage, GDS, views and sign-off then ran on the routed database with
``d3b09c9``'s synthesized netlist written again.
