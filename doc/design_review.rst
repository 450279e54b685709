Lanai-SLR design review
=======================

The plan was reviewed before design work against the requirements alone.
The review worked concrete cases through it by reading, and nothing was
run. Each row below is a fault shown with a failing case. R1 to R11 come
from the review of the first plan, and R12 to R16 from a second review of
the revised plan. R17 is a fault that a testbench run found in the credit
scheme, and R18 to R20 come from a review of its fix, which worked cases
by reading and also ran short simulations. Every fix is in the specification or the plan, and no
requirement was eased.

The last column says whether the covering test or run has been carried out.
Testbench runs are named by their ``+test`` argument. The two Murphi models
(link and pipeline) are described in the models document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
     - status
   * - R1
     - One VC at two flits per cycle. With one credit returned per cycle the
       adapter sends one flit per cycle, and even with two the five- to
       six-cycle credit loop needs 10 to 12 credits, while one VC has 7 slots
       at depth 14 and 1 at depth 8.
     - serious
     - Every credit interface returns two credits per cycle. A receive
       credit can be backed by a fabric credit from the arbiter, and its
       flit then cuts through without a slot.
     - ``workload``, ``workload_one_vc``, and the workload at
       ``BUFFER_FLITS`` 8 and 15
     - passes: bench on RTL 7075690, 2.000 flits per cycle each way; depths 8 and 15 pass
   * - R2
     - A quarter divider clocked by half never sees its reset while half is
       stopped during core reset, and its extra flop delay cannot be matched
       with core and half at once. The generator delay also puts core
       insertion at 620 to 670 ps against 600.
     - serious
     - Half and quarter are core through clock gates enabled from a core
       counter, with an identical gate on core. The gates stay enabled during
       core reset. Insertion is recounted with the gate and the derate at
       about 470 ps.
     - divider phase assertions in every testbench run, the four-state
       simulation, the clock plan's latency per domain and corner
     - divider assertions pass in every run; four-state simulation and clock latency not run yet
   * - R3
     - The relay's quarter edge comes two core cycles after the arbiter's, so
       a grant gets half its cycle and is missed or taken twice. A grant that
       arrives during a quarter reset is lost, and that VC's credits drain
       away across the switch.
     - serious
     - ``quarter_phase`` marks quarter edges at the boundary. ``arb_ready``
       is low while the logic behind it is in reset, and the arbiter grants
       only to a ready port and takes back its balance when ready falls.
     - ``reset_quarter``, ``reset_core`` (credit conservation at the arbiter
       model), the ``quarter_phase`` check in every run
     - passes: bench on RTL 7075690
   * - R4
     - A three-flit packet leaves a partial group, so the next half cycle must
       write two rows of one bank. With the window full, a partial group
       written at a wrapped address overwrites unacknowledged flits and the
       replay sends garbage.
     - serious
     - Each bank has its own address and takes a pair once both flits are
       sent. An odd flit is written alone only in the drain before a replay.
       The window is counted in pairs, fewer than 512 ahead.
     - ``replay_window``, the pipeline model
     - passes: bench and the pipeline model
   * - R5
     - A ring read of a port in core reset waits on a quarter side that gets
       no edges, and a quarter reset between the acknowledge and its sight on
       the ring side makes a write run twice.
     - serious
     - Reset states are synchronized into the ring domain and the ring side
       answers with status 1. A block-side reset ends a pending access with
       status 2. The block side ignores a request until it has seen it idle.
     - ``ring_reset``, ``registers``
     - passes: bench on RTL 7075690
   * - R6
     - A corrupt packet leaves port 0 with a poisoned tail, reaches port 5
       over ``fab_in_`` without a poison bit, gets a fresh CRC and is
       delivered as good.
     - serious
     - ``fab_in_poison`` marks the tail, which is sent with the inverted CRC.
       A receiver that sees the inverted CRC poisons the tail and acks the
       packet.
     - ``poison``
     - passes: bench on RTL 7075690
   * - R7
     - Bad packet 7 is followed at once by packet 8. The sequence check takes
       8 before the CRC verdict on 7, so the replay either delivers 8 twice
       or loses 7.
     - serious
     - After a late CRC error the expected number returns to the bad packet,
       and every later flit is discarded until its replay arrives.
     - ``crc_late``, the pipeline model
     - passes: bench and the pipeline model
   * - R8
     - The 1,044 ``rp_`` pins need 43 um of edge on every second track of M3
       and M5, while the 12 um channel offers 583 tracks in all.
     - serious
     - One dense row of about 1,590 pins across about 66 um of the
       partition's north edge, each bank's pins under its own macro and the
       fabric pins at the ends. SRAM wires rise over the macros.
     - the flow's floorplan check of pin sides, global routing of the top
       without overflow
     - pin plan and floorplan check pass (runs 05 and 11). Inside the
       partition a 66 um row overflowed global routing in the band below it
       (run 10); spread over 72 um it routes without overflow (run 11). Top
       global routing overflowed and was stopped (run 11)
   * - R9
     - The SRAM row fixes the width at about 632 um. At 56% and 4,500 um2 of
       cells a partition is 108 um high and the die 3.0 to 1.
     - serious
     - None for the arrangement. The outline is fixed at the first placement
       from the measured area, other macro arrangements are tried above 2.75
       to 1, and a remaining miss is listed with its cause.
     - the outline script at every placement, the die area goal at RTL
       freeze
     - miss: 728 x 331.8 um, 2.19 to 1 (run 20), because the partition is 2.5 times its planned area; 632 x 342.6 um and 1.84 to 1 in run 06, before the partition was widened
   * - R10
     - A ``rst_quarter_n`` pulse of one to three core cycles can miss every
       quarter edge.
     - minor
     - The specification sets a minimum pulse of four core cycles.
     - ``reset_quarter`` and ``reset_half`` with the minimum pulse
     - passes: reset runs use four-cycle pulses
   * - R11
     - With ``scan_en`` held at 1 in the flow's shift constraints the clock
       gates pass no edge in the timer, so the flow repairs no shift hold.
     - minor
     - The flow's shift constraints leave ``scan_en`` and ``test_mode``
       free. Sign-off's modes keep them by case analysis.
     - sign-off shift-mode hold at the fast corner
     - not run yet: needs a routed design
   * - R12
     - A nack stops egress while the fabric still holds credits. With egress
       credits backed by PHY credits and window space, the fabric's flits
       have nowhere to go and the replay finds no PHY credits.
     - serious
     - A shared egress buffer of 16 slots, in which every fabric credit is a
       slot. PHY credits are spent only when a flit, new or replayed,
       leaves.
     - ``replay_window``, ``credits``
     - passes: bench on RTL 7075690
   * - R13
     - A reset leaves credits with the PHY adapter and the fabric, so flits
       arrive into logic in reset or overrun it afterwards.
     - serious
     - ``phy_rx_ready``, ``phy_tx_ready`` and ``fab_in_ready`` are low during
       any reset of the logic or credits behind them. A low ready clears the
       sender's balance and credits are issued afresh. After a quarter reset
       the flits already taken drain before the arbiter takes the balance
       back.
     - ``reset_core``, ``reset_half``, ``reset_quarter``
     - passes: bench on RTL 7075690
   * - R14
     - The fabric side can interleave packets of different VCs, but the PHY
       link carries one open packet at a time.
     - serious
     - ``fab_out_`` may interleave VCs, and the fabric must deliver each
       packet to ``fab_in_`` contiguously. The testbench's fabric model
       asserts it.
     - ``workload``, ``workload_one_vc``
     - passes: bench on RTL 7075690
   * - R15
     - A legal four-cycle quarter reset can fall between two ring edges, so
       the ring side never sees it and the access hangs.
     - minor
     - The block side holds a reset flag until the ring side acknowledges it
       through a synchronizer, and the ring side then ends the access with
       status 2.
     - ``ring_reset``
     - passes: bench on RTL 7075690
   * - R16
     - Only a nack starts a replay, so a lost last packet or a lost nack is
       never recovered.
     - serious
     - A replay timer in the sequence unit, restarted on ack progress,
       starts the same replay as a nack. The receiver discards duplicates and
       acks them again.
     - ``replay_timer``, the link model
     - passes: bench and the link model
   * - R17
     - The link partner sends packets of 1 to 16 flits back to back, each on
       a VC chosen at random. An idle VC aims at 4 fabric credits and an
       active one at 56, and the one request per quarter goes to the largest
       demand, so the VC at the head of the link waits for its first grant
       while the other VCs' credits lie unused at the adapter. Ingress falls
       to 1.92 to 1.97 flits per cycle.
     - serious
     - Every VC aims at 56 credits, idle or not (plan, Request target).
     - ``workload_random_vc`` at depths 8 and 15
     - passes: 2.000 at both depths, seeds 0 to 7, on RTL d3b09c9
   * - R18
     - At depth 15 a VC with 8 flits waiting and no balance wants 56 + 8 +
       2 credits, past its 6-bit balance. The balance wraps, and the port
       asks again for credits it holds.
     - serious
     - The want stops at 63, and the specification bounds a port's holding
       of one VC at 63.
     - a depth-15 run of the stock-then-wait sequence and the arbiter
       model's bound on every run
     - passes: ``credits_ceiling`` at depths 8 and 15 on RTL ef30d34 (at
       most 63 held); it fails on d3b09c9 at depth 15 (64 and more)
   * - R19
     - An arbiter that answers a request one quarter late, or grants without
       a request, is not counted in the port's window of requests not yet
       answered, so the forwarded count wraps and an idle port asks for
       credits without limit.
     - serious
     - The specification and the integration notes require the arbiter to
       answer a request at the edge at which it samples it, on its VC and
       for at most its count, and to grant nothing without a request. The
       RTL asserts that the forwarded count stays within 0 to 63.
     - the assertion in every run, and the arbiter model's check of the
       rule
     - passes: the assertion and the model's check of the rule in every
       run on RTL ef30d34
   * - R20
     - Right after ``arb_ready`` rises, one VC at full rate shares the
       grants with seven VCs building their stock, and runs below two flits
       per cycle for some 500 cycles (1.60 over the first 1,000 cycles in a
       trial simulation, against 1.89 with the idle target of 4).
     - minor
     - None in the RTL: giving active VCs the request first lowered the
       random-VC and round-robin figures in the same trial. The
       specification states the time to build the stock.
     - ``rate_after_reset``, a measurement without a limit
     - measured on RTL ef30d34 at depths 8 and 15, not a pass or fail
       check
