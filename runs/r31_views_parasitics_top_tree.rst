Run 31: the partition's views on extracted wires, its ECO, and the top's tree against them
=========================================================================================

Run 31 started from run 29's routed partition (RTL ``5fe2522``) and run 30's
top floorplan (top RTL ``e3bb652``), eight threads throughout, and did four
things:

* it found why run 30's top met timing against the partition's views while
  flat timing across both levels missed, and wrote the views again;
* it bounded the SRAM read data's hold in shift mode as in functional mode;
* it ran the partition's ECO again with far fewer new cells;
* it rebuilt the top from global placement against the new views, with a
  pair level in its H-tree and its registers and SRAMs balanced against the
  partitions' measured register latency.

The partition's views
---------------------

Run 30's flat timing (``make flat-timing``) missed setup by 128.9 ps at
``fab_in_valid[15]``, where sign-off's view of the same top met it by 300.2
ps. Timed alone against run 29's slow view, the path took the partition's
setup at ``fab_in_valid[1]`` as 104.8 ps after its clock pin. Read at the fast
corner on run 29's final database with the partition's constraints:

.. list-table::
   :header-rows: 1

   * - session
     - mean clock latency of the 10,067 core registers behind ``clk_core``
     - ``u_tx/in_data[0]_reg/CLK``
   * - the abstract stage as it was: extracted, not read back
     - 93.9 ps
     - 75.1 ps
   * - the same with the kit's via resistances set
     - 93.9 ps
     - 75.1 ps
   * - extracted with via resistances, written and read back as SPEF
     - 182.2 ps
     - 177.7 ps
   * - sign-off's parasitics (``parasitics/FF.spef``) read
     - 182.2 ps
     - 177.7 ps

``extract_parasitics`` leaves the timer without the result, so the abstract
stage had written every timing model without wire parasitics: the clock pin
net of ``clk_core`` read 4.5 fF where sign-off's extraction gives 22.2 fF.
Every extraction in the flow now sets the platform's via resistances on the
cut layers and writes a SPEF (``extract_spef``), and the abstract stage reads
it back before it writes the model. The views of run 29's partition were
written again this way (``build/port-r29``). The abstract stage also writes
each clock port's mean register latency:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_half``
     - ``clk_quarter``
   * - FF
     - 182.2 ps
     - 187.1 ps
     - 179.8 ps
   * - TT
     - 215.1 ps
     - 235.3 ps
     - 222.7 ps
   * - SS
     - 274.2 ps
     - 318.0 ps
     - 298.0 ps

With the parasitics read, the model's clock tree paths on ``clk_core`` at FF
are 148.0 to 221.2 ps (75.5 to 115.9 ps before).

SRAM read data in shift mode
----------------------------

Run 29's sign-off found shift-mode hold of -80.6 ps at SS from ``rp_rdata``
into ``u_tx/pack.read_data``: in shift mode every port had a minimum input
delay of 0 against the scan clock's mean arrival, while ``clk_half``'s
registers are clocked about 70 ps after that mean. Run 30's ECO had put 1,840
hold buffers on those 512 inputs. The SRAM's clock-to-output bound of
functional mode (90 ps) holds in shift mode too, since the scan clock reaches
the SRAMs through the same tree, so the partition's constraints now give
``rp_rdata`` that minimum in both modes. Sign-off's configuration for the
partition declares it too: the early sdc check in CI failed the 512 inputs
against the shift-mode budget of the other ports (0 to 5.45 ns) until it did.

Partition ECO
-------------

The ECO ran on run 29's routed database as in run 30, with the new
constraints and extraction. Its extracted timing before repair equals run
29's sign-off (setup -42.2 ps, hold -8.4 ps):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - a buffer at each port whose net reaches a cell other than a buffer
     - 622 BUFx4
   * - slew and load with 30% in hand
     - 131 slew and 2 load violations, 149 buffers on 123 nets
   * - register clock pins far from their leaf
     - ``u_credit/buffer.select[3].rank[0]_reg`` moved from a leaf 100 um
       away to one 6 um away
   * - functional hold, margin 8 ps
     - 673 endpoints, worst -39.0 ps; 512 buffers, worst +8.0 ps
   * - setup by sizing, margin 2 ps
     - 69 endpoints; 66 cells resized (45 threshold swaps), worst +3.0 ps
   * - shift-mode hold (own session), margin 8 ps
     - 256 pins under the margin, worst -11.0 ps; 302 buffers (1,840 in run 30)
   * - legalization with the placed cells locked
     - 1,654 cells (3,192 in run 30)
   * - nets routed again, then every signal wire removed
     - 3,002; incremental global routing ended with congestion (GRT-0115)

A first start of this ECO, before the via resistances were set, made the
same repairs and was stopped in its first routing pass so that the flow's
extraction would match sign-off's. The detailed router, routing the block
afresh: 34,468 violations after the first pass (42 minutes, with the top's
stages beside it; run 29's own route left 31,585 after 25 minutes), 9,207
after the second (72 minutes; 8,482 after 39) and 7,828 after the third (53
minutes; 6,850 after 32), then 1,120, 463, 325 and 191 after the fourth to
seventh (run 29: 634, 211, 105, 77), and 151, 105, 85, 32, 4 and 4 after the
eighth to thirteenth, and 2, 2 and 2 after the fourteenth to sixteenth. The
run was stopped in its seventeenth pass, 4 h 50 min after routing began, when
the session's time for runs ended; the ECO wrote no database, so the partition's sign-off
on the ECO has not run and its slack, electrical and clocks rows stand as run
29 left them. Run 29's own route needed 12 passes and 2 h 59 min on an
otherwise idle machine; this one shared the cores with the top's stages for
its first two passes.

The top against the new views
-----------------------------

The top was built again from global placement on run 29's partition views as
written in this run, with three changes to its clock stage
(``flow/lanai_slr/cts.tcl``):

* a pair level in the H-tree: a ``BUFx16f`` at the middle of each column
  pair between each half's buffer and its taps. Each half's buffer had driven
  four taps at 0.5 and 1.5 column pitches, and in run 30 the partitions of
  columns 0, 3, 4 and 7 were clocked about 40 ps after the others at FF;
* partition pins matched: a tap whose partition pin is more than 12 ps ahead
  of the latest of the 24 gets delay buffers ahead of it;
* the local, SRAM and generator chains aim at the partition pins plus the
  partition's mean register latency from the abstract, not the midpoint of
  the model's clock tree paths.

A first clock stage with a matching window of 4 ps, less than a delay
buffer's step, chased its own overshoot for six rounds: the pins went from
253.1 - 263.3 ps to 281.3 - 293.6 ps at FF, 30 ps later with the same spread.
It was stopped after its global route and run again with 12 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement, placement
     - 130 s, 66 s
     -
   * - clock stage
     - 133 s
     - partition pins 253.1 to 263.3 ps at FF after the tree, no tap matched;
       targets 444.3 / 445.3 / 434.9 ps (core / half / quarter) at FF, the
       generator's 706.7 ps at SS; 11 to 13 delay buffers ahead of the local
       buffers, 6 or 7 ahead of the SRAM buffers, 21 ahead of the generator's;
       setup +6.8 ps, hold -23.2 ps (both corners in one session)
   * - global route
     - 102 s
     - no overflow, 1,181,054 um; setup -4.6 ps, hold -26.7 ps
   * - detailed route
     - 1,916 s
     - 6,994, 842, 492, 24, 11, 10, 10, 0 violations after each pass
   * - ECO
     - 1,836 s
     - extracted before repair: setup -16.1 ps; functional hold at FF alone
       +1.3 ps worst, 85 buffers; setup by sizing to +5.9 ps (13 cells);
       slew and load 520 violations, 521 buffers; shift-mode hold at FF +11.9
       ps, no buffer; routed afresh: 6,874, 717, 423, 20, 9, 7, 7, 0; no
       antenna violation; extracted after: setup -12.3 ps
   * - final, GDS
     - 77 s, 19 s
     - 205,492 um2 with macros

Sign-off's timing group on this top (``signoff run signoff/lanai_slr.toml -D
port_build=build/port-r29 --only timing``): parasitics, electrical, corners,
clocks, exceptions, constrained and sdc pass; slack fails on one endpoint,
output setup -12.3 ps at SS from partition 2's ``fab_out_data[205]`` to the
top's ``fab_out_data[717]``, behind a ``BUFx2`` that drives 20.5 fF at 139.7
ps of slew. Hold is +6.6 ps. The ECO's sizing had left that path at +5.9 ps
before the top was routed afresh, so the top's ECO now keeps 25 ps of setup
in hand.

Flat across both levels (``make clock-skew``, this top with run 29's
partition, sign-off's netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run 30 at SS
     - limit
   * - insertion, core / half / quarter
     - 804.1 / 848.6 / 805.0 ps
     - 549.4 / 551.7 / 524.6 ps
     - 793.0 / 852.5 / 818.4 ps
     - 600 / 700 / 700 ps
   * - skew within core / half / quarter
     - 109.5 / 158.4 / 71.1 ps
     - 100.0 / 88.1 / 59.1 ps
     - 251.8 / 252.6 / 126.4 ps
     - 100 ps
   * - skew at crossings, core to half / half to core / core to quarter / quarter to core
     - 145.0 / 203.9 / 96.4 / 115.5 ps
     - 92.6 / 104.4 / 74.6 / 74.2 ps
     - 302.8 / 244.1 / 260.4 / 133.5 ps
     - 100 ps

At SS the earliest core pins are the generator's registers
(``u_clock_gen.counter[0]_reg``, 694.6 ps), matched 25 ps ahead at the slow
corner by design, and the earliest half pins the SRAMs' clocks (690.2 ps),
matched 60 ps ahead at the fast corner by design; the latest are registers in
partitions 2 and 5. The worst half-to-core pair is inside partition 6, from
``half_rst_n_reg`` to the clock pin of the clock gate ``u_tx/pack.stage_gate``,
which sits high in the partition's core tree.
