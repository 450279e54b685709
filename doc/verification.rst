Lanai-SLR verification scripts
==============================

The testbench and the sign-off command check the function, the netlists and
the layout of both levels. Two scripts of the project cover what they do not
measure: a four-state simulation of the top RTL, which shows that no control
output is unknown after reset, and a scan shift simulation, which shows that
every scan chain of a netlist shifts with exactly the length and inversion
that the flow wrote for it. Both keep their work files under
``build/h-sim/``. A third proves that the CRC terms of the RTL, which are
formed per group of bits, equal the single XOR trees that they replaced. The testbench is also run on the RTL from random initial
states. Coverage of the RTL by the testbench is measured by the
sign-off command itself, and a section below gives the figures and every
point that the testbench does not reach. The last section reads the mutants
that the testbench lets through.

Four-state simulation
---------------------

``make four-state`` runs ``scripts/four_state.py``. It reads the ports of
``lanai_slr`` with Yosys, writes a small driver into
``build/h-sim/four_state/``, compiles the driver with ``rtl/*.v`` and the
SRAM model ``tb/fakeram7_256x256.v`` in Icarus Verilog (``-g2012``) and runs
it with ``vvp``. The testbench of the project is not used.

Every input is held at 0, apart from the clocks and the resets. ``clk_core``
runs at 941 ps and ``clk_ring`` at 5 ns, started 123 ps off the core grid so
that no ring edge meets a core edge. The resets follow the interface
specification (section Resets), with every pulse 24 core cycles long, which
also spans four ring cycles:

.. list-table::
   :header-rows: 1

   * - sequence
     - resets asserted
     - released at the falling core edge of cycle
   * - power-up
     - all four, from time zero
     - 24
   * - core
     - ``rst_core_n``
     - 348
   * - half
     - ``rst_half_n``
     - 672
   * - quarter
     - ``rst_quarter_n``
     - 996
   * - ring
     - ``rst_ring_n``
     - 1,320
   * - all
     - all four
     - 1,644

After each release 300 cycles are simulated, 1,944 core cycles in all. The
outputs are checked at the falling edge of every core cycle, from the first
release to the end, so the later resets are checked while they are asserted
as well.

**Control outputs.** These must be 0 or 1 in every checked cycle. Each pattern
must match at least one output of the top, or the run fails:

.. list-table::
   :header-rows: 1

   * - pattern
     - outputs of ``lanai_slr``
   * - ``*_valid``
     - ``arb_req_valid``, ``fab_in_credit_valid``, ``fab_out_valid``,
       ``phy_rx_ack_valid``, ``phy_rx_credit_valid``, ``phy_tx_valid``,
       ``ring_out_valid``
   * - ``*_credit_valid``, ``*_ack_valid``, ``ring_out_valid``
     - the same valids by name
   * - ``*_ready``
     - ``arb_ready``, ``fab_in_ready``, ``phy_rx_ready``, ``phy_tx_ready``
   * - ``quarter_phase``
     - ``quarter_phase``
   * - ``scan_out``
     - ``scan_out`` (function mode, ``test_mode`` and ``scan_en`` low)



**Lane outputs.** Every other output must end in ``_data``, ``_head``,
``_tail``, ``_poison``, ``_vc``, ``_seq``, ``_count`` or ``_nack``, because the
interface specification qualifies a lane's data, head, tail, poison and VC
bits by its valid bit. Each belongs to the valid whose name is
the longest prefix of its own (``phy_rx_ack_seq`` to ``phy_rx_ack_valid``).
Its width is split evenly over the valid's bits, and a lane is checked only
in cycles in which its valid is 1. An output of neither kind, or a data
output without a valid, fails the run.

**Verdict.** The script passes when the simulation prints its end line, at
least one bit was checked, no bit was unknown (x or z), and ``vvp`` printed
no error, warning or assertion. It fails when Yosys cannot read the ports,
when Icarus does not compile the design, when the simulation runs past
300 seconds or stops early, and on any unknown bit. Each unknown output is
listed once, with the number of cycles in which it was unknown and the first
of them.
The run takes about 32 seconds (5 s to compile, 26 s to simulate).

``FOUR_STATE_PATCH=FILE`` applies a patch to a scratch copy of the RTL in
``build/h-sim/four_state/rtl`` before the run. The patch
``tests/cases/four_state/clock_counter_without_reset.patch`` takes the reset
off the generator's divider counter, so that the counter never becomes
known. The script then reports:

.. code-block:: text

   UNKNOWN quarter_phase: up to 1 bits in 1870 cycles, first in cycle 26
   four_state: FAIL: 1870 control or valid data bits were unknown

The first runs, on RTL ``fe064cc`` and ``7075690``, failed twice. Icarus did
not compile ``port_tx.v``, which used ``refill`` and ``go1_view`` in the port
list of the egress buffer before it declared them (Verilator and Yosys accept
this). The declarations now come ahead of that instance, and the synthesized
netlist is the same. The run then found ``phy_tx_head`` and ``phy_tx_tail``
unknown while ``phy_tx_valid`` was low, from the E3 registers ``e3_head`` and
``e3_tail``, which have no reset and are loaded only when a flit passes. At
that time they were listed as control outputs. The interface specification
now states that a lane's head, tail, poison and VC bits are qualified by its
valid, as its data is, and the script checks them as lane outputs. On the
present RTL the run passes:

.. code-block:: text

   four_state: 6 reset sequences released in cycles 24, 348, 672, 996, 1320, 1644, 1944 core cycles, 382134 output bits checked, 0 unknown
   four_state: PASS

Random initial state
--------------------

The sign-off command runs the testbench on the netlists from random initial
states, but not on the RTL. ``make bench-random`` (``mk/bench_random.mk``)
does so on the RTL in about three minutes. It builds the testbench with Verilator's ``--x-initial
unique`` and runs the ``workload`` test from Verilator's random
initialization with seeds 1 to 16. One test is enough, because the initial
state matters only until the first core reset, which every test begins with.
The RTL's assertions stay on. Each module that has them holds them off
with a flag (``checks_on``) that rises once its reset has been low at a
clock edge, because the state and even the registered resets are random
before that. Without the flag, the assertions fired before reset from 6 of
the 16 seeds, and the sign-off command's gate-level simulation of the top,
which takes the partitions as RTL, failed every test from its second random
start and from all ones (run 18). A run passes as in ``make bench``, and the
target fails when any seed fails.

On RTL ``7b30a3a`` seeds 3 and 10 failed, as seed 3 had failed the sign-off
command's gate-level simulation of both partition netlists of run 14:

.. code-block:: text

   FAIL seed 3: BENCH FAIL workload port 0 cycle 2: ready high during core reset (phy_rx 0 phy_tx 1 fab_in 0)
   FAIL seed 10: BENCH FAIL workload port 0 cycle 2: ready high during core reset (phy_rx 0 phy_tx 1 fab_in 1)

The top registered its reset pins on the gated core clock. The core gate's
enable register (``core_enable``) is reset by the registered
``rst_core_n`` itself, so it can power up low while ``rst_core_q`` powers
up high. The gate then holds back core edge 0, ``rst_core_q`` first samples
the pin at edge 1, and the partitions take the reset at edge 2 instead of
edge 1. At edge 1, still out of reset, ``tx_ready`` in ``port_tx`` loads
``!test_mode`` and the pipelines move their random contents, so
``phy_tx_ready`` is high and flits leave in cycle 2. The interface
specification (section Resets) samples the pins on core, with the partition
acting one cycle after the edge that first samples the pin low, and the
testbench checks every ready low from cycle 2. The reset registers now run
on core in front of the gates, where every edge reaches them, and all
16 seeds pass. Only the first reset after power-up was affected, because
``core_enable`` is high from edge 0 on.

The ring master's monitor in the testbench takes no answer words from test
mode until the next ring reset. The interface specification (section Test
mode) leaves every port undefined from the fall of ``test_mode`` until the
resets that follow it, and in the scan netlist the ring hub's registers shift
chain data while ``scan_en`` is high. In the sign-off command's gate-level
simulation of run 37's top, the shift in ``registers`` left
``ring_out_valid`` high, and the monitor failed at the first ring edge after
test mode, before the testbench's ring reset arrived:

.. code-block:: text

   BENCH FAIL registers cycle 7868: ring answer word 0000 without a pending access

In the RTL no register shifts, since the flow inserts the chains, and the test passed there. Every
place where the testbench leaves test mode is followed by a ring reset, so
no access goes unchecked.

CRC term equivalence
--------------------

``make crc-equiv`` (``mk/crc.mk``) proves that ``port_tx_crc`` and
``port_rx`` compute exactly what they computed at commit ``8f90337``, where
every CRC term was one XOR tree over the flit (``CRC_EQUIV_BASE`` names
another commit). For each unit, Yosys flattens both copies, turns every
register into a D output and a Q input and every clock gate into its pins,
and writes BLIF. ``yosys-abc`` then runs ``cec``, which pairs the ports by
name, so the outputs and the next state, clock and enable of every register
are compared from any state. A unit passes only when ABC reports the networks
equivalent, and a missing tool, a Yosys error or a time-out of 300 s fails
it. Both units passed in 23 s on one thread. The transmit unit was
equivalent after structural hashing alone, because Yosys builds a reduction
in bit order, just as the groups and folds do.

``make crc-equiv-selftest`` flips one column bit of the 128-bit matrix in a
copy of each unit, and the proof fails on both with a counterexample (in
``port_rx``, flit bit 40 changing bit 7 of the lane 0 term).

Scan shift simulation
---------------------

``make scan-flush LEVEL=lanai_port STAGE=3_1_global`` runs
``scripts/scan_flush.py`` on ``build/LEVEL/STAGE.v`` with the chain file
``build/LEVEL/scan_chains.txt``. ``STAGE`` defaults to ``6_final``. For
``LEVEL=lanai_slr`` the script also reads the partition netlist
``build/lanai_port/PORT_STAGE.v`` (``PORT_STAGE`` defaults to ``STAGE``), so
each of the eight copies of the partition is simulated from its own gates.

The cell models are built at run time. Yosys reads the kit's typical Liberty
(AO, INVBUF, OA, SEQ and SIMPLE, in LVT, RVT and SLVT) and writes a model of
every cell it can. It leaves out the clock gates, whose Liberty has no
function, so ``scripts/scan_flush/icg_cells.v`` models ``ICGx*``: the enable
(``ENA`` or ``SE``) is latched while ``CLK`` is low and ``GCLK`` is ``CLK``
and the latched enable. A cell that has no model and is placed without any
pin (tap and filler cells) gets an empty module. Any other cell without a
model fails the run. The SRAM macros use ``tb/fakeram7_256x256.v``.

**Shift mode.** ``test_mode`` and ``scan_en`` are held at 1, the resets at
their inactive level from ``design.json``, and every other input at 0.
``clk_core`` toggles with a 10 ns period. A partition alone also gets the same
clock on ``clk_half`` and ``clk_quarter``, because in test mode the
generator makes both equal to core at the top. An input that looks like a
reset but has no level in ``design.json`` fails the run.

**Pattern.** Each chain gets its own 32-bit LFSR (x^32 + x^22 + x^2 + x + 1)
with its own seed, one bit on ``scan_in`` before each rising edge. After
rising edge k, with k at least the chain's flop count n, ``scan_out`` must
equal the bit that was applied before edge k - n + 1, inverted when the
chain's inversion count is odd. The simulation runs for the longest chain
plus 256 cycles, so every chain is compared at least 256 times. A chain one
flop longer or shorter shows the pattern shifted by one place, which differs
from the expected bit in about half of the cycles. A broken chain shows an
unknown or a constant value.

**Verdict.** One line is printed for each chain, with its length, inversion
count and pass or fail, and then a count of passed and failed chains. The
script exits with status 1 when any chain fails or is not compared at all,
when a line of the chain file cannot be parsed, when the chain file does not
list every ``scan_in`` and ``scan_out`` bit of the level exactly once, when a
netlist or a cell model is missing, when the simulation does not build, and
when it does not reach its end within an hour.

**Simulator.** ``SCAN_SIMULATOR`` chooses Verilator (the default) or Icarus
Verilog (``icarus``). Verilator builds with four threads and without any
machine-specific option. On the placed partition (about 65,000 cells and
11,190 scan flops, 3,054 shift cycles) Icarus took 421 s to simulate, while
Verilator took 77 s to build and 0.1 s to run. The top, with the eight
partitions flat, took Verilator about 6 minutes to build, with up to 5.9 GB of
memory, and 0.4 s to run. Icarus would take eight times the partition's
time there, about an hour, so
Verilator is the default. The results below give each run's times.

**Cases.** ``make scan-flush-cases`` runs the script on the hand-written
netlists in ``tests/cases/scan_flush/``, a partition with two chains (a gated
flop, a flop on each divided clock, a buffer and an inverter on the chains,
tap and filler cells) and a top with two copies of it, a clock gate, an SRAM
and flops of its own at both ends of the chains. It fails unless each case
gives the expected verdict:

.. list-table::
   :header-rows: 1

   * - case
     - change
     - expected
     - result
   * - ``port``, ``top``
     - none
     - pass
     - pass
   * - ``port_long``
     - chain 0 listed one flop longer
     - fail
     - chain 0: 124 of 257 bits wrong
   * - ``port_short``, ``top_short``
     - a chain listed one flop shorter
     - fail
     - 124 of 259 and 119 of 259 bits wrong
   * - ``port_parity``
     - chain 0 listed with an even inversion count
     - fail
     - 257 of 257 bits wrong
   * - ``port_broken``
     - one scan input of chain 1 left open
     - fail
     - 130 of 258 bits wrong in Verilator, all 258 in Icarus

Every case gave the expected verdict in both simulators.

**Results.** The netlists of RTL ``7075690``, with the chains that the flow
stitched after global placement. At the top,
chains 0 to 3 hold the top's own flops beside partition 0's chains (2,840,
2,840, 2,840 and 2,836 flops), and the other 28 chains are the partitions'
own. The top was later built again on RTL ``fe064cc``, whose generator adds
a register (``core_enable``), one flop more on chain 3, and that netlist was
flushed as well. Every chain inverts once
per flop.

.. list-table::
   :header-rows: 1

   * - netlist
     - chain file
     - simulator
     - result
     - build, run
   * - ``lanai_port`` ``3_1_global``
     - as written: 2,798, 2,798, 2,798 and 2,796 flops
     - Verilator
     - 4 chains passed
     - 77 s, 0.1 s
   * - ``lanai_port`` ``3_1_global``
     - as written
     - Icarus
     - 4 chains passed
     - 17 s, 421 s
   * - ``lanai_port`` ``3_1_global``
     - chain 2 listed as 2,799 flops and 2,799 inversions
     - Verilator
     - chain 2 failed, 124 of 257 bits wrong
     - 91 s, 0.1 s
   * - ``lanai_port`` ``4_cts``
     - as written
     - Verilator
     - 4 chains passed
     - 93 s, 0.1 s
   * - ``lanai_port`` ``4_cts``
     - as written
     - Icarus
     - 4 chains passed
     - 14 s, 535 s
   * - ``lanai_slr`` ``3_1_global``
     - as written: 32 chains of 2,796 to 2,840 flops
     - Verilator
     - 32 chains passed
     - 355 s, 0.4 s
   * - ``lanai_slr`` ``3_1_global``
     - chain 0 listed as 2,839 flops and 2,839 inversions
     - Verilator
     - chain 0 failed, 134 of 258 bits wrong
     - 364 s, 0.3 s
   * - ``lanai_slr`` ``3_1_global``, RTL ``fe064cc``
     - as written: chain 3 of 2,837 flops
     - Verilator
     - 32 chains passed
     - 429 s, 0.4 s

The partition's ``4_cts`` netlist holds its clock tree (1,508 buffers
named clkbuf), and both simulators passed it. A zero-delay simulation sees
no race in the tree, because every flop model updates with a nonblocking
assignment, after the clock has reached every flop. Routing and
the final stage of the partition, and every stage of the top after
``3_1_global``, were not run, because their netlists did not exist yet.

RTL coverage
------------

The sign-off command's coverage check measures how much of the RTL the
testbench reaches, so the project keeps no coverage script of its own.
``make coverage`` (``mk/coverage.mk``) runs that check alone on both levels,
the top from ``signoff/lanai_slr.toml`` and the partition from
``signoff/lanai_port.toml``, with three jobs each and the output under
``build/coverage/LEVEL/``. The check builds the testbench with Verilator's
``--coverage-line``, runs the twelve runs of the level's design file
(``design.json`` and ``designs/lanai_port.json``), merges their data and fails below 90% of lines or of
branches, when a run fails, and when it cannot read a run's data. The target
prints the check's items and figures for each level and then the number of
missed points in each file from the check's ``coverage/uncovered.txt``. It
fails when either level fails or leaves no such list, and goes on to the
partition when the top fails. CI runs it in the partition's source lane. On
three threads of a loaded machine it took 3 minutes 21 seconds, about 100 s
for each level.

**What is counted.** A line is a statement line of the RTL inside a block
that Verilator's line coverage marks, and it is covered when that block has
run at least once in some run. A branch is one arm of a decision:

* each arm of every ``if`` and ``else if``, and the ``else``, also where the
  source leaves the ``else`` out;
* both arms of every ``?:``, nested ones included;
* each ``case`` item, ``default`` included.

``uncovered.txt`` names the arm of each missed branch, for example ``elsif``,
``else`` or ``cond_then``, with its file and line.

A module counts once however many instances it has, so the eight ports pool
their hits. The top's figures cover all eighteen files of ``rtl/`` and the
partition's the thirteen files of the partition. Constant functions and code
that parameters switch off are not counted (15 points, in the CRC matrix
functions of ``port_rx.v`` and ``port_tx_crc.v``). Nothing is excluded: the
configurations have no ``[[coverage.exclude]]`` entry, so every miss below is
counted as missed.

**Results.** The RTL of ``92d95ca`` with the bench of the commit that added
the coverage target:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``lanai_slr``
     - 98.97% (1,250 of 1,263)
     - 98.85% (686 of 694)
   * - ``lanai_port``
     - 98.82% (1,092 of 1,105)
     - 98.72% (617 of 625)

On the frozen RTL (``6aef72f``) with the bench of run 27, the CI run of
``4fd6227`` measured 98.99% of lines (1,271 of 1,284) and 98.86% of branches
(696 of 704) at the top, and 98.85% (1,113 of 1,126) and 98.74% (627 of 635)
in the partition. The missed points are the same 13 lines and 8 branches,
at the line numbers of the table below.

Before that commit the top stood at 98.57% of lines (1,245) and 97.84% of
branches (679), and the partition at 98.64% and 97.92%. The missed points
were read from ``uncovered.txt``, and the five that some input can reach got
stimulus in existing runs, at their end but for the ``scan_en`` pulse, which
lies inside the test-mode window of ``registers``. Every earlier step and
check of those runs is unchanged. No run was added for them, because the
sign-off command takes at most twelve runs.

The design files hold the seventeen tests of ``BENCH_TESTS`` in those twelve
runs. The testbench takes a comma-separated list in ``+test=`` and resets
the core between tests, so four runs join newer tests to a related one:
``workload_one_vc,workload_random_vc``,
``replay_window,replay_release_all``,
``credits,credits_ceiling,replay_one_credit`` and
``replay_timer,replay_ack_expiry``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and check
     - point reached
   * - ``crc_late``
     - packets lost with ``rx_drop_lane1`` set, so that the next head comes
       in lane 1 beside a tail or a one-flit packet in lane 0; every port
       must see at least one, and the receive reference checks the nacks
     - ``port_seq_rx.v:126``, all three arms
   * - ``reset_half``
     - three half resets 10, 15 and 20 cycles after a nack, inside the
       replay; the partner checks the replayed flits and the credits spent
     - ``port_tx_unpack.v:173``
   * - ``ring_reset``
     - a ring reset released between the two words of an access, which must
       get no answer and write nothing
     - ``slr_ring_hub.v:165``
   * - ``ring_reset``
     - six ring resets one ring cycle after the hub raises its request, at
       six ring phases, so that the block side sees the request at one
       quarter edge only; no answer, and a later write must stick
     - ``slr_ring_hub.v:287``
   * - ``registers``
     - ``scan_en`` high for 6 cycles in test mode, with every ready output
       checked low
     - ``port_regs.v:133``

The twelve runs took 18.8 s together, one at a time, against the 40 s that
the sign-off command allows. ``make bench`` and ``make bench-depths`` pass,
and the mutant checks on this bench catch what they caught before: 26 of 30
and 17 of 20 in the partition, 25 of 30 and 16 of 20 at the top. The SRAM
model later gained a check that the top's wrapper holds each SRAM's enable low
at core-rate edges in test mode and core reset, and ``reset_core`` enters test
mode with traffic in flight. With it the top catches 26 of 30 and 17 of 20
(run 21), which meets both limits.

**Points that no input reaches.** These are the 13 lines and 8 branches that
stay missed on both levels:

.. list-table::
   :header-rows: 1

   * - place
     - missed
     - reason
   * - ``port_credit.v:367``
     - branch (``slots > 1``)
     - At ``BUFFER_FLITS`` 8, the depth that the RTL sets, there are no
       shared slots and each VC owns one, so no VC ever holds two slots.
       Deeper buffers have shared slots, but coverage is measured at the
       RTL's own depth.
   * - ``port_credit.v:419``
     - branch (demand of 64 or more)
     - For the same reason a VC has at most one flit waiting or being
       written, so its need stays at or below 57 (the active target of 56
       plus one).
   * - ``port_seq_rx.v:227`` to ``237``
     - 11 lines, branches at 227, 233 and both arms at 236
     - ``pending_nack`` is cleared by reset and written only inside the
       branch that it enables, so it is always 0. Every nack is sent in the
       cycle after it is found, by the branch that follows.
   * - ``port_seq_tx.v:164``, ``265`` to ``266``
     - branches at 164 and 265, 2 lines
     - Both need a head launched in lane 1 alone into an empty sequence
       table. A head in lane 1 without one in lane 0 follows a flit of an
       earlier packet, which stays outstanding until the partner acks its
       tail, so the table is never empty then.

**Seen failing.** A level without a configuration shows the target failing
when the check cannot run:

.. code-block:: text

   $ make coverage COVERAGE_LEVELS=lanai_none COVERAGE_DIR=build/coverage-bad
   == lanai_none
   SIGNOFF ERROR: signoff/lanai_none.toml: [Errno 2] No such file or directory: 'signoff/lanai_none.toml'
   no list of missed points
   make: *** [mk/coverage.mk:16: coverage] Error 1

The thresholds themselves and the handling of a failed run belong to the
sign-off command and are not tested here.

Fabric credit bound
-------------------

The interface specification (section Ingress: PHY to fabric, Fabric credits)
lets a port hold at most 63 fabric credits of one VC, and lets the arbiter
answer a request only at the quarter edge at which it samples it, on the
request's VC and for at most its count. The arbiter model of the testbench
checks both in every run. At every core edge it adds, for each VC, the
credits that it has granted and not yet seen spent on ``fab_out_`` to the
grant on its pins, and it fails when the sum exceeds 63. A balance taken
back when ``arb_ready`` is sampled low no longer counts. At every quarter
edge it compares the grant on its pins with the request that it sampled at
the edge that launched the grant. That second check guards the model
itself, because the port's count of requests not yet answered relies on
this timing.

``credits_ceiling`` drives the case that needs the bound. After 600 idle
cycles every VC holds its stock of 56 credits. The arbiter then grants
nothing while each port takes four packets of 16 flits on VC 0, which spend
the stock and leave flits of VC 0 waiting in the buffer, 8 of them at a
depth of 15 and one at a depth of 8. The run checks that flits wait and that
the arbiter model holds no credit of VC 0. It then sends packets of 1 to 16
flits at full rate on VCs 1 to 7, drawn at random, while the arbiter grants
again. Those VCs cut through on both ``fab_out_`` lanes, so the waiting flits
cannot leave, and VC 0 asks for 56 credits plus its waiting flits. The run
takes 1,436 cycles. It is part of ``BENCH_TESTS`` and ``BENCH_DEPTH_TESTS``,
and of the run ``credits,credits_ceiling,replay_one_credit`` of the design
files. At a depth of 15 the RTL of ``d3b09c9``, whose want had no ceiling,
fails on seven of the eight ports. The first is:

.. code-block:: text

   BENCH FAIL credits_ceiling port 1 cycle 1067: VC 0: 64 fabric credits granted and not spent, above 63

With the failures passed over, the model's count of VC 0 reaches 120 on six
ports, because the wrapped balance asks for 64 credits again. The present RTL
passes, with at most 63 credits on ports 6 and 7 and 56 on the others. The
check of the grant's timing was seen to fail on two copies of the testbench
with a one-line fault each, a grant on the next VC and a grant of one credit
more than the count:

.. code-block:: text

   BENCH FAIL workload port 0 cycle 38: arbiter model granted 8 on VC 1 in answer to a request of 8 on VC 0
   BENCH FAIL workload port 0 cycle 38: arbiter model granted 9 on VC 0 in answer to a request of 8 on VC 0

Ingress rate after a reset
--------------------------

The run ``rate_after_reset`` measures how ingress recovers from a quarter
reset in full-rate traffic. It has no limit, so it is in neither
``BENCH_TESTS`` nor the design files. Every port takes packets of 1 to 16
flits back to back, on a VC drawn at random for each packet, or on the
port's own VC alone with ``+rate_one_vc``. After 200 cycles ``rst_quarter_n``
is pulsed low for 4 core cycles at a quarter edge while the traffic goes on.
The run then prints the worst port's rate and every port's flit count for
each window of ``+rate_window`` cycles (500 unless given), up to
``+rate_cycles`` (3,000) after the release. The rates in the interface
specification (section Fabric credits) come from the binaries of ``make
bench`` and ``make bench-depths``, for example:

.. code-block:: text

   build/bench/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=250 +rate_cycles=51000 +max_cycles=60000 +seed=1

A run past 30,000 cycles needs ``+max_cycles``. The run record of the
post-reset ingress rate lists every run and its figures.

Mutant survivors
----------------

A mutant that passes every run of the testbench gets a better test, and the
design is never changed to remove it. In run 27 the partition's control draw
left three survivors on the testbench of run 21, which we read against the
interface specification.

Mutant 91 holds ``in_ready`` of the transmit unit at 1 in ``in_ready ||
buffer_idle``, so ``fab_in_ready`` rises in the first cycle after test mode
even while the egress buffer still holds flits. The ready falls only in a core
reset, which empties the buffer, and in test mode, and the testbench had
always begun a core reset in the cycle in which test mode ended. The interface
specification loses flits only in a core reset, and it gives the fabric a
balance of 16 flits whenever ``fab_in_ready`` rises (section Egress: fabric to
PHY). So ``fab_in_ready`` must stay low after test mode while earlier flits
still take buffer slots. Note that the specification does not say what test
mode does to the egress buffer, nor that a core reset must follow it, so this
check reads test mode as keeping the buffer, which only a core reset empties. ``reset_core`` now ends with that case. Each port gets
fabric packets of one VC whose transmit credits are stopped, until the fabric
has nine flits of it outstanding, its limit for one VC, and no flit has left
for 10 cycles. The run fails if the egress does not stall so. Test mode is
then held for four cycles, and ``fab_in_ready`` must stay low in each of the
eight cycles before the next core reset. On the mutant the run fails:

.. code-block:: text

   BENCH FAIL reset_core cycle 2638: port 0: fab_in_ready high in cycle 1 after test mode, with 9 fabric flits still in the egress buffer

``reset_core`` now takes 2,866 cycles instead of 2,573, and the twelve runs
62,415 cycles together. The other two survivors change no port behaviour that
the specification defines, so no test was added for them:

.. list-table::
   :header-rows: 1

   * - number
     - mutant
     - why no port shows it
   * - 92
     - ``port_regs.v:110``, ``reg_in_valid`` stuck at 1 in the last arm of
       the chain output register, which then follows ``reg_in_data`` between
       frames
     - ``reg_out_valid`` is unchanged. Outside a frame ``reg_out_data``
       carries the word before it on the chain (the hub's last data word)
       instead of the port's own last word. Every port and the hub read a
       chain word only with its valid, so no register, ring answer or other
       port of the top changes, and the top has no ``reg_`` ports. The
       specification defines the chain by its frames and gives
       ``reg_out_data`` no value between them.
   * - 110
     - ``port_tx.v:493``, ``go1_view`` stuck at 1 in ``pick_past_view``, the
       pick that passes over the view's VC after a one-flit packet left from
       the buffer's second view
     - The pick is then made whenever no packet stays open and the flit
       offered to lane 1 is a tail, also when nothing left from the view. It
       passes over a VC whose only buffered flit is the view's head, an order
       that the specification leaves free. After a one-flit packet from the
       head register when no other VC has buffered flits, it turns to that
       packet's VC, which may now be empty, and egress loses one cycle. The
       buffer then holds nothing but the tail leaving on lane 0, so only the
       flits arriving meanwhile leave a cycle later, and it cannot happen
       again before egress has caught up with the fabric. The rule of two flits per
       cycle needs packets of every VC waiting, which rules that case out,
       and egress latency has only a lower bound. In a probe (a copy of the
       testbench, not committed) the fabric sent three-flit packets of one VC,
       each followed by a one-flit packet of the next other VC, at full rate
       from an idle port. Ports 0 and 3 sent 186 flits in the first 100
       cycles against 188 without the mutant, the other ports 186 with both,
       and every port then sent 2.0 flits per cycle with both.

With this testbench ``signoff run signoff/lanai_port.toml -j 2 --only
lock,design,bench,mutants`` passes (838 s for the mutants):

.. code-block:: text

   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Mutant 91 is caught in ``reset_core``, so 92 and 110 are the only survivors
of the control draw, which caught 17 of 20 before. The survivors of the "all"
draw are still 11, 13, 19 and 22, which run 21 reads. The same run of
``signoff/lanai_slr.toml`` passes as well (2,947 s for the mutants). The top
still catches 26 of 30 and 17 of 20, and its survivors are those of run 21
(0, 5, 16 and 28, and 90, 92 and 95 in the control draw).

**Draw on the repaired RTL.** The CI run of the mutant checks on the RTL of
``d3b09c9`` drew new mutants in the credit unit and left twelve survivors.
Each was run again, with the mutated RTL of that CI run and the twelve runs of
this testbench, and by hand in a copy of the present RTL where the table says
so. The line numbers are those of the present RTL, whose want has the ceiling
of 63. The partition's mutants sit in all eight ports, and the top's in the
one port named.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - verdict
   * - partition 12
     - ``lanai_clock_gate.v:14``, the test enable of the CRC term gate stuck
       at 0
     - As run 08 (partition 9). It differs only while ``scan_en`` is high,
       which is allowed only in test mode. The gated registers hold the E2
       head, tail and CRC terms, and they are loaded at every edge that sets
       the E2 valid bits, which a core reset clears. After test mode every
       port is undefined until a core reset (section Test mode), so no later
       output depends on what they held.
   * - partition 13
     - ``lanai_port.v:95``, the partition's retimed half reset never asserted
     - As run 08 (partition 11). The transmit pipeline stops on its own
       register of the pin, and only the partition's ``rp_`` pins differ,
       inside the top, where the wrapper drops their operations.
   * - partition 19
     - ``port_credit.v:471``, the buffered-credit pick passes over VC 2 when
       it lies above the last pick
     - As run 08 (partition 17). The order of buffered credits among VCs is
       free.
   * - partition 23
     - ``port_credit.v:671``, ``pop[0]`` inverted in the second pop
     - New test at depths above 8, and no input at depth 8. A second pop
       needs two flits of the pop VC waiting. At depth 8 every slot is some
       VC's own and a forwarded flit is never written to the buffer (the RTL
       asserts this), so no VC holds two waiting flits, which is also why
       ``slots > 1`` is never reached (coverage above). At depth 15 the
       mutant pops lane 1 alone in the cycles before a quarter reset clears
       the balance, and ``reset_quarter``, now in ``BENCH_DEPTH_TESTS``, fails
       on it (``port_flit_buffer.v:278`` asserts first, and with the
       assertion passed over the testbench reports ``fab_out_ lane 1 valid
       without lane 0``). The sign-off command draws at the RTL's depth of 8,
       so it keeps this survivor.
   * - partition 92
     - ``port_regs.v:111``, ``reg_in_valid`` stuck at 1 in the chain output
       register
     - Mutant 92 above, the same change.
   * - top 5
     - ``port_tx_unpack.v:245``, port 0, bit 9 of ``heads_left`` stuck at 0
     - As run 21. The count starts at 128 or less and only falls.
   * - top 16
     - ``lanai_sync.v:15``, the second flop of the hub's flag synchronizer
       resets to 0
     - As run 21. The answer moves by a ring cycle within the window in
       which the specification allows status 1 or 2.
   * - top 20
     - ``port_credit.v:347``, port 5 VC 0, bit 0 of ``lanes_now`` stuck at 0
     - New test, in ``credits``. With one flit of the VC at C3, the room for
       forwarded credits then leaves out that this flit spends one. When it
       spends the last and the next flit comes on the VC's slot credit, a
       grant landing in that cycle is forwarded and also taken by that flit,
       and the balance falls below zero. ``credits`` now ends with eight
       rounds, one VC per port in each, of single flits against a grant of 8
       credits and one of a single credit three quarters later, repeated
       every 4 to 8 quarters. The 8 are spent in a run of flits, and the
       single credit lands with its last forwarded flit. The mutant fails at
       cycle 12273 with seeds 1 to 5 (``fab_out_ lane 0 VC 0: flit beyond the
       fabric credits granted``), and with the sign-off command's seed the
       scarce phases before it fail first, at cycle 6293. The same change on
       VC 3 or 6 of every port fails in the new rounds as well. ``credits``
       takes 14,743 cycles instead of 10,319.
   * - top 28
     - ``port_credit.v:355``, port 5 VC 2, a room of exactly 16 not counted
       as room for one forwarded credit
     - As run 21. The credit is handed out later, which the specification
       leaves open.
   * - top 90
     - ``port_seq_rx.v:166``, port 1, ``rollback`` without its reset
     - No legal input. The register then loads its data input during a core
       reset. That input is set only by a bad tail at C2, from C1 registers
       that are themselves reset, so it is 0 from the second cycle of the
       reset. Every reader of ``rollback`` is a register whose reset comes
       first or feeds one, so the value in the first cycle changes nothing,
       and a core reset lasts at least four cycles (section Resets).
   * - top 92
     - ``slr_clock_gen.v:31``, the half gate's enable without
       ``!rst_core_n``
     - New check. The half clock then stops during a core reset instead of
       running at the core rate (section Clocks and phase). The SRAM model
       now fails when its clock has no edge for more than 2.5 core periods,
       in any run that gives ``+period_ns``, and the mutant fails every run
       in the power-up reset (``no clock edge from 0.471 to 19.291 ns, more
       than two core cycles``).
   * - top 95
     - ``port_tx.v:453``, port 4, ``!found_buffer`` stuck at 1 in the pick
       after a one-flit packet left from the head register
     - No port shows it. The pick takes the last VC with buffered flits in
       the rotation instead of the first, so it still starts a waiting
       packet in the same cycle. Egress picks the next VC only in that case,
       and the order among VCs is free.

Partition 21 and 96 and top 7, 99 and 110 were proved equivalent by the
sign-off command. All twelve runs pass on the unmutated RTL of that CI run,
and on the present RTL ``make bench`` and ``make bench-depths`` pass with
these tests. The twelve runs now take 81,196 cycles, 21.9 s one at a time. The
sign-off command's mutant checks have not been run again on this testbench. By
the runs above the top's draw should then leave 3 survivors of 30 and 2 of 20,
and the partition's 4 of 30 and 1 of 20.
