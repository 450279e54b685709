Run 30: the partition's ECO, and the top against the routed partition
=====================================================================

Run 30 started from run 29's routed partition (RTL ``5fe2522``, eight
threads throughout) and did three things:

* it gave the partition's ECO the steps that sign-off's findings on run 29
  called for, and ran it;
* it read the cause of the partition's constrained finding (``scan_in[0]``);
* it rebuilt the top from its floorplan against run 29's routed partition
  views (``ABSTRACT_STAGE=6_final``, the views of the final database written
  one corner a session) and took it through a new ECO and sign-off.

Partition ECO
-------------

Sign-off on run 29 without the ECO had left slack (setup -42.2 ps at SS,
shift-mode hold -80.6 ps), slew (142 pins at SS, worst 411.3 ps; 570 ports
that meet logic with no buffer between) and clock slew (one register clock
pin at 91.2 ps at TT) open. The ECO now runs a level hook ahead of timing
repair (``flow/lanai_port/eco.tcl``), and its steps on run 29's routed
database gave:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before repair
     - setup -42.2 ps, hold -8.4 ps (slow and fast views loaded together)
   * - a buffer at each port whose net reaches a cell other than a buffer
     - 622 BUFx4 (``buffer_ports`` would have added 1,694, one to every port)
   * - slew and load with 30% in hand
     - 131 slew and 2 load violations, 149 buffers on 123 nets, 9 cells resized
   * - register clock pins far from their leaf
     - ``u_credit/buffer.select[3].rank[0]_reg`` moved from a leaf 100 um
       away to one 6 um away; ``u_rx/term_lane[0].gate.gate`` (53 um) had no
       nearer leaf
   * - functional hold, margin 8 ps
     - 673 endpoints, worst -39.0 ps; 512 buffers, worst +8.0 ps
   * - setup by sizing, margin 2 ps
     - 69 endpoints, worst -40.4 ps; 66 cells resized (45 threshold swaps),
       worst +3.0 ps
   * - shift-mode hold (own session), margin 8 ps
     - 740 register data pins under the margin, worst -54.7 ps; 1,840 buffers
   * - legalization with the placed cells locked
     - 3,192 cells, average move 0.6 um, largest 30.2 um, HPWL +8%
   * - nets routed again
     - 4,540

First try: routed on from the existing wires. The detailed router's first
pass took 48 minutes and left 42,706 violations (the route itself: 25 minutes
and 31,585), the second took 45 minutes and left 20,605 (8,482), and the third
stopped 15 minutes in with DRT-1231: pin
``u_tx/seq/entry[57].even_entry[11]_reg/SE`` has no access point. The ECO had
not touched that register; its neighbours had been placed and routed around.
An ECO routed on from the existing wires thus costs at least a full route
here. The partition's ECO now removes every signal wire after incremental
global routing and routes the block afresh from the global routes
(``eco_reroute_all``).

Second try: stopped at the start of routing with STA-0341 (incomplete
command at end of file), because ``flow/lib/eco.tcl`` was edited for the top
while the partition's session was still reading it. The third try made the same
repairs (the edits leave the partition's steps as they were; the same 4,540
nets came out), removed the wires of all 69,999 routed signal nets after
incremental global routing (which ended with congestion, GRT-0115) and routed
the block afresh. Its first pass took 41 minutes, with a CI run beside it, and
left 58,001 violations, against 31,585 in run 29's own route on the same
placement less the ECO's 3,192 new cells; it was stopped 67 minutes into its
second pass, as not converging, and has no result in this record. Where the new cells (the port buffers along
the pin rows above all) add to the crowding was not read.

The partition's constrained finding
-----------------------------------

Sign-off's constrained check on run 29 found ``scan_in[0]`` cut in every mode
and ``u_rx/c0_data[16]_reg/SI``, chain 0's first register, timed in no mode.
Read on run 29's final database with the shift-mode constraints:

* ``phy_rx_ready`` is ``ready & ~test_mode`` (``port_credit``), so in shift
  mode, where the constraints hold ``test_mode`` and ``scan_en`` at 1, the two
  receive-lane clock gates ``u_rx/input_lane[0]`` and ``[1]`` get an enable
  (ENA) of 0. Their test enable (SE) is ``scan_en``, 1, so the gates pass the
  clock.
* The timer's logic values put the gates' outputs at 0 all the same, and no
  path reaches the 256 registers behind them in shift mode; their data inputs
  are timed in functional mode, and their scan inputs in no mode. The other
  175 clock gates, whose enables are not constant, carry the clock.

This is the timer's reading of the kit's gate, not a fault in the design, so
the item stands in ``signoff/pending`` as a ``tool:`` row. Leaving
``test_mode`` free in the shift-mode constraints was tried with sign-off's
slack, constrained, sdc and exceptions checks on run 29: ``test_mode`` to
``phy_tx_ready`` then became a timed input-to-output path with budgets of
5.45 ns at each end against the 10 ns scan clock (-1418.2 ps at SS in the
slack check), so the constraints were restored. They were restored while that
run's constrained check was still going, so its result on the trial is not
known.

``make shift-gates`` (``scripts/targets/shift_gates.tcl``) stands in: at each
corner it reads sign-off's netlist and parasitics with the shift-mode
constraints, finds the gates whose output the timer holds while their SE is 1,
lifts the case analysis on ``test_mode`` alone and times the data and scan pins
of the registers behind them. Its self-test fails on a hold miss, on a case
with no held gate and on missing parasitics. On run 29:

.. list-table::
   :header-rows: 1

   * - corner
     - registers behind held gates
     - pins timed
     - setup slack
     - hold slack
   * - SS
     - 256 behind 2
     - 512 of 512
     - 4059.6 ps
     - 38.1 ps (``u_rx/c0_data[210]_reg/QN`` to ``[211]/SI``)
   * - TT
     - 256 behind 2
     - 512 of 512
     - 4162.0 ps
     - 20.9 ps
   * - FF
     - 256 behind 2
     - 512 of 512
     - 4188.6 ps
     - 12.4 ps

The top against the routed partition
------------------------------------

The top was built from its floorplan on run 29's routed partition views:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, global placement, placement
     - 55 s, 137 s, 77 s
     -
   * - clock stage
     - 171 s
     - setup +11.0 ps, hold -1.4 ps
   * - global route
     - 153 s
     - no overflow, 1,184,661 um; setup +6.6 ps, hold -5.0 ps
   * - detailed route
     - 1,725 s
     - 6,660, 703, 404, 18, 8, 6, 6, 0 violations after each pass

Sign-off on this top, routed and taken to GDS without an ECO
(``FINAL_FROM_lanai_slr=5_route``, run 29's partition GDS merged, ``signoff
run signoff/lanai_slr.toml -D port_build=...`` on a copy of run 29's partition
outputs, every check but the source checks and drc):

* Pass: routing, lvs (for the first time on the top: 0 shorts, 0 opens, every
  port labelled; so its pending row is removed), gatesim (24 of 24), equiv,
  rtl, crossings, clocks, power (436.0 mW, the eight partitions' own run
  counted in), ir, grid, macros, parasitics, corners, sdc, constrained,
  exceptions, placement, size, structure.
* Slack: setup met at every corner and mode (worst +13.8 ps); functional hold
  -1.8 ps at TT and -6.2 ps at FF (2 and 12 endpoints, the ``fab_in_vc`` inputs
  of port 0); shift-mode hold -14.7 ps at FF (29 endpoints,
  ``u_ring_hub.access_addr`` into ``chain_data``); shift-mode output hold -7.5 /
  -13.9 ps at TT / FF (48 and 107 ``phy_rx_credit_vc`` outputs).
* Electrical: two pins over the slew limit at SS, worst 349.2 ps at
  ``place18910/A``.
* Levels: the partition's own run (run 29) says FAIL. Goals: the bench was not
  run, so its figures are missing. Record: ``runs/signoff.csv`` has no row for
  the top.
* drc was left out: it needs about 40 GB alone, and the partition's ECO was
  routing beside it.

Flat across both levels (``make clock-skew`` on this top's and run 29's
partition sign-off netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - insertion, core / half / quarter
     - 793.0 / 852.5 / 818.4 ps
     - 633.2 / 667.9 / 643.5 ps
     - 549.0 / 561.5 / 543.4 ps
     - 600 / 700 / 700 ps
   * - skew within core / half / quarter
     - 251.8 / 252.6 / 126.4 ps
     - 213.8 / 196.6 / 114.1 ps
     - 198.0 / 164.6 / 105.9 ps
     - 100 ps
   * - skew at crossings, core to half / half to core / core to quarter / quarter to core
     - 302.8 / 244.1 / 260.4 / 133.5 ps
     - 239.7 / 202.2 / 211.0 / 107.1 ps
     - 201.4 / 178.2 / 181.8 / 90.5 ps
     - 100 ps

The earliest core registers are the top's reset registers at the root
(``rst_quarter_q_reg``, 541.2 ps at SS) and the latest are in partition 0
(793.0 ps); the earliest half pins are the SRAMs' clocks (599.8 ps). Run 25
had 822.4 ps and 148.0 ps of core skew at SS, with the top balanced against a
post-tree partition view. The top's tree now reaches its own registers and
SRAMs 190 to 250 ps before the partitions' registers, which no stage of the
top's flow balances against the partition's inner tree.

Top ECO
~~~~~~~

A first ECO on this routed top, with the slow and fast views in one session
as before, read functional hold of -127.6 ps (2,785 endpoints, worst at
``u_ring_hub.reply_data[2]_reg/SI``) and shift-mode hold of -59.3 ps at 3,859
partition pins, and added 8,898 and 9,979 hold buffers; legalization moved
cells by up to 235.7 um (HPWL +36%), and incremental global routing of the
28,747 touched nets had printed nothing after 16 minutes, when the run was
stopped (as in run 29, where it was left running at hand-in). Sign-off, one
corner a run, had found only the misses above. In that session the fast
corner's capture clock at ``u_ring_hub.reply_data[2]_reg`` crossed each trunk
buffer in 35 ps and its launch clock in 20 ps: the generator's divided clocks
take the slow corner's latency up to its gates at the fast corner when both
corners are loaded.

The top's ECO now repairs hold with the fast views alone, in a session of its
own for each mode (``eco_hold_corners``), and routes the top afresh after the
ECO (``eco_reroute_all``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before repair (slow and fast loaded)
     - setup -7.8 ps, hold -45.8 ps
   * - functional hold at FF alone, margin 10 ps
     - worst -6.2 ps (``fab_in_vc`` into port 0); 579 partition pins under
       the margin, 512 of them ``phy_rx_data`` at +7.6 ps or more; 590 buffers
   * - setup by sizing
     - 1 endpoint, -7.8 ps at ``rst_half_q_reg/D``; +14.6 ps after one swap
   * - slew and load with 30% in hand
     - 430 nets, 432 buffers
   * - shift-mode hold at FF alone, margin 10 ps
     - worst -15.5 ps; 367 partition pins and 21 register data pins under the
       margin; 572 buffers
   * - nets routed again
     - 3,180 touched; then all 33,219 routed signal nets afresh
   * - detailed route
     - 7,244, 689, 482, 32, 12, 12, then 1 for 21 passes, 0 after the 28th;
       no antenna violation; the ECO stage took 1,907 s

Sign-off on the top after this ECO (the same checks, with ``--record``):

* **Slack passes** at every corner and in both modes: setup +47.9 ps at SS
  (``rst_core_n`` to ``rst_core_q_reg/D``), output setup +41.1 ps
  (``fab_in_ready[3]``), hold +12.9 / +12.4 / +5.0 ps at SS / TT / FF,
  output hold +114.2 / +73.9 / +50.1 ps; shift mode setup over 4 ns, hold
  +30.7 / +18.0 / +4.0 ps and output hold +29.6 / +16.6 / +8.1 ps. Its pending
  row is removed.
* **Electrical passes**, as do routing, lvs, gatesim, equiv, rtl, crossings,
  clocks, power (436.9 mW), ir, grid, macros, parasitics, corners, sdc,
  constrained, exceptions, placement, size and structure.
* Levels fails, because the partition's own run says FAIL (new pending row);
  goals has no bench figures, since the bench was not run; drc was not run.
* ``--record`` wrote the top's 13 figures to ``runs/signoff.csv``, where the
  top had no row.

These figures are against run 29's routed partition views, before the
partition's own ECO. That ECO adds a buffer at 622 partition ports, which moves
every view's port timing, so the top needs another ECO against the partition
once its ECO has landed.

Flat timing across both levels (``make flat-timing`` on this top after its
ECO and run 29's partition, sign-off's netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - functional setup
     - functional hold
     - shift setup
     - shift hold
   * - SS
     - -128.9 ps, ``fab_in_valid[15]`` to port 7's ``u_tx/in_valid[1]_reg``
     - -74.1 ps, port 0's ``u_tx/pack.stage_data`` to ``u_tx/rp_wdata`` (core to half)
     - +3947.0 ps
     - -75.2 ps, port 3's ``u_tx/crc.state`` to ``u_regs/reg_out_data`` (SI)
   * - TT
     - -39.7 ps, the same path
     - -52.5 ps, the same path
     - +4130.2 ps
     - -60.3 ps, port 3's ``u_credit/buffer.select`` to ``u_credit/grant_count`` (SI)
   * - FF
     - +14.4 ps
     - -50.4 ps, port 3's ``u_credit/stop_reg`` to ``arb_ready_q_reg`` (core to quarter)
     - +4234.4 ps
     - -56.4 ps, the same path as at TT

The partitions' views carry each clock pin's inner latency as one figure. Flat,
the top's core, half and quarter trunks reach each partition with the skews
above between them, and hold inside a partition, between its core and its
half or quarter registers, misses by as much as that skew exceeds the
partition's own margin. The setup misses start at the top's inputs
(``fab_in_valid``, and ``rst_core_n`` into ``rst_core_q_reg/D`` at -107.3 ps at
SS), which sign-off's view of the top met with +47.9 ps or more. The
constraints count the port budgets from the mean clock arrival at the
registers, and flat that mean takes in the partitions' registers, which arrive
190 to 250 ps later than the top's own; whether that accounts for the whole
difference was not read.
