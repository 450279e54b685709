Run 08: testbench against the surviving mutants
===============================================

The testbench of commit ``fb9bec9`` ran on the RTL of commit ``7075690``. All
twelve runs of ``make bench`` pass, and so do the three runs of ``make
bench-depths`` at depths 8 and 15. The workload figures are unchanged:

.. code-block:: text

   workload FIGURE ingress_flits_per_cycle 2.000000
   workload FIGURE egress_flits_per_cycle 2.000000
   workload FIGURE ingress_latency_cycles 5

In the top's mutant check the twelve runs on the unmutated design took 13.5 s
together, against 12.6 s with the previous bench. The twelve runs also pass on
the RTL of commit ``fe064cc``, whose clock generator takes the core gate's
enable from a register.

Survivors before
----------------

With the bench of commit ``7e44e27`` the mutant check caught 24 of 30 mutants at
the top (16 of 20 in control logic) and 23 of 30 in the partition (17 of 20).
The partition's draw is tested where it stands, so its mutants sit in every
port. Reading the survivors against the interface specification showed three
kinds. Some break a rule that the bench did not drive hard enough, some only
move the cycle of a decision that the specification leaves open, and some
cannot reach a port at all.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and check
     - catches
   * - ``credits``
     - 32 phases of 250 cycles with partial grants at 45% or 20% of quarters,
       one- and two-flit packets on one or two VCs, and in half of them lane 1
       left empty in half of the cycles. The balance stays near zero while
       forwarded and buffered credits share it, and every flit on ``fab_out_``
       must be backed by a grant.
     - top 18, a forwarded credit handed out against a balance that a buffered
       flit takes in the next cycle (port 5, VC 0)
   * - ``poison``
     - 800 cycles of partial grants at 30% with packets of up to three flits,
       so that a poisoned tail on lane 1 cuts through while lane 0 waits
     - partition 12, the poison bit of a lane 1 flit lost when only lane 1
       takes the bypass
   * - ``replay_timer``
     - After the run's replays the adapter stops the transmit credits of one VC
       at a time while eight packets of that VC wait, so the port must spend
       exactly what it holds. Then a replay of seven three-flit packets starts
       with three credits left and must wait inside its first packet.
     - partition 22, a VC bit read from the sequence table's odd bank, and
       partition 24, the walker paying one credit for a pair of one VC
   * - ``reset_quarter``
     - A backlog builds while the arbiter grants nothing, and the first grant
       after it meets a quarter reset at eight offsets
     - none; aimed at partition 20 (see below)

Two other checks were tried and left out, because neither is a rule of the
specification and the design does not meet them. With one-flit packets on every VC the design sends 1.92 to 1.94
flits per cycle, since a 16-slot buffer cannot keep a packet of every VC
waiting. Sixteen one-flit packets held in the buffer by a half reset leave in 8
to 11 cycles.

Figures after
-------------

``signoff run signoff/lanai_slr.toml --only mutants -j 4`` (1,500 s) and
``signoff run signoff/lanai_port.toml --only mutants -j 4`` (387 s), on the same
RTL and the bench of ``fb9bec9``:

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``lanai_slr``
     - 24 of 30 (80%)
     - 25 of 30 (83.3%)
     - 16 of 20
     - 16 of 20
   * - ``lanai_port``
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
     - 17 of 20
     - 17 of 20

The partition passes both bars and its open item is removed. Run again with
the item removed, on the tree of ``fe064cc``, its check passes (422 s). The top's "all"
figure stays open at 25 of 30, with 85% needed. The top's check was repeated on
the RTL of ``fe064cc`` from a copy of its configuration with ``patience = 4``,
which gives every proof four times as long. It drew the same mutants but one
in the changed generator, which was caught, and left the same five survivors,
so more time does not let the prover settle 4, 13 or 14.

What still survives
-------------------

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - why the bench does not fail
   * - top 0
     - port 1, the pick of the next VC after a one-flit packet leaves from the
       buffer's second view, with the test for VC 3 inverted
     - Flits, their order within a VC and all credits are unchanged. The pick
       takes VC 3 just as its last flit leaves, or passes over it, which now
       and then costs a lane for one cycle. With one-flit packets on every VC
       port 1 sent 1.932 against 1.933 flits per cycle over 1,000 cycles. The
       specification asks for two flits per cycle only while every VC has
       packets waiting, which no bench traffic can hold, so no bound separates
       the two.
   * - top 4
     - port 0, bit 9 of the replay walker's head count stuck at 0
     - The count starts at the number of outstanding packets, at most 128 by
       the sequence table, and only falls, so bit 9 is never set. The prover
       did not settle it within its time.
   * - top 13
     - port 0 bank 0, the SRAM enable held high at the macro
     - The partition raises ``rp_we`` only with ``rp_ce`` and resets both with
       the same retimed half reset as the wrapper. The one write that the
       wrapper drops outside test mode is the one a half reset cuts off, and
       the partition makes it again with the same address and data before any
       read. Extra reads reach a register that loads only on reads the
       partition asked for. Only the macro's pins differ, and the bench does
       not look inside the design, because the gate-level runs have no such
       hierarchy.
   * - top 14
     - the reset value of the second flop of the hub's reset-flag
       synchronizer, 0 instead of 1
     - It matters only at the first ring edge after ``rst_ring_n`` rises, when
       every ring register has just been reset and no access can be pending.
       The flag acknowledge then skips one pulse, or comes a ring cycle later
       while a block-side flag is up. That moves the clearing of the flag by a
       ring cycle, inside the four ring cycles after a reset in which the
       specification allows status 1 or 2.
   * - top 26
     - port 5 VC 2, a room of exactly 16 not counted as room for one forwarded
       credit
     - The VC misses a forwarded credit in that cycle and gets it later, or
       another VC's credit goes first. Balances and credits stay correct, and
       the specification sets no time for handing out a credit.
   * - partition 9
     - test enable of the CRC term clock gate stuck at 0
     - It differs only while ``scan_en`` is high, which the bench holds low as
       the scan insertion entry of the sign-off configuration says.
   * - partition 11
     - the partition's retimed half-domain reset never asserted
     - The partition keeps driving ``rp_ce`` and ``rp_we`` in a half reset,
       and the top's wrapper drops those operations. The rewrite after the
       reset covers the last write of each bank, and with the pipeline stopped
       we found no sequence that loses an earlier one. The replays after the
       five half resets of ``reset_half`` still match the packets as first
       sent, and only the partition's ``rp_`` pins, inside the top, differ.
   * - partition 17
     - the buffered-credit pick passes over VC 2 when it lies above the last
       pick
     - It changes which VC gets the next buffered credit, an order that the
       specification leaves open. VC 2 is still picked once no VC above the
       last pick wants a slot.
   * - partition 20
     - lane 1 popped without lane 0 in the two cycles before a quarter reset
       clears the balance
     - It needs two flits of one VC waiting and a balance for both in those
       cycles. At depth 8 every slot is some VC's own, so a VC holds a second
       waiting flit only when a forwarded flit lands behind a buffered one. The
       new quarter-reset phase did not reach that case, and its traces on port
       0 match the design's cycle for cycle.

Not run: coverage and the gate-level runs on this bench. The control draws
were not worked on, since both pass.
