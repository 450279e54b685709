Lanai-SLR protocol models
=========================

The link replay protocol is the part of the port that is easiest to get
wrong and hardest to test, so we model-check it in Murphi. There are two
models. The link
model (``model/link.m``) has two ports exchanging packets, acks and nacks
over a channel that loses and corrupts them, one message at a time. The
pipeline model (``model/pipeline.m``) has the same protocol cycle by cycle,
with the transmit unit, its sequence table and replay buffer feeding the
receive check of the partner port. Both are checked with rumur. A third
model, ``model/lanai_port.py``, is a transaction-level reference of one
port in Python, written from the interface specification alone, for the
testbench and for quick checks of single cases.

``make model`` builds every model run under ``build/model/`` and fails when a
run finds an error it should not, misses one it should, or takes more than
five minutes. ``make model-test`` runs the reference model's tests with
pytest in about a second, and CI runs it.

Link model
----------

The sending port numbers packets, keeps each outstanding packet's head flit
number in its sequence table, and counts its window in pairs. The receiving
port checks each packet's number against the one it expects. It accepts the
expected packet, acks a duplicate again with the expected number minus one
(the model has no CRC stage, so that is the last checked packet),
and nacks the expected number once when a packet arrives ahead of it, then
discards until that number arrives. A packet with a bad CRC is nacked and
the expected number stays on it. The sender releases packets on an ack,
releases the packets before s and replays from s on a nack, and replays
from its oldest packet when the replay timer expires. A nack that arrives
during a replay is ignored.

Data flows one way. The other direction of a real link is the same protocol
on separate wires and does not interact with this one. The channel is two
in-order queues, one for packets and one for acks, and it can lose any
message, corrupt a packet's CRC, and corrupt a packet's head so that its
number reads as any value. Every message carries a tag that the ports never
read, which is the packet's real identity and lets the checks compare what
was meant with what was decided.

.. list-table:: Link model sizes
   :header-rows: 1

   * - quantity
     - model
     - design
   * - sequence numbers
     - modulo 8
     - modulo 4096
   * - sequence table
     - 3 packets
     - 128 packets
   * - window
     - 2 pairs
     - 512 pairs
   * - egress flit numbers
     - modulo 8
     - modulo 2048
   * - packet length
     - 1 or 2 flits
     - 1 to 16 flits
   * - channel
     - 2 packets and 2 acks in flight
     - the link's delay

The sizes are the smallest at which a window of packets can be in flight
with its acks, a replay and a duplicate at once, while the outstanding
packets still stay below half the number range, as 128 does against 4096.

The model checks these properties:

* The receiver accepts exactly the packet it expects, so every packet is
  delivered once and in order.
* Every ack or nack that the sender acts on names the packet it was sent
  for, and every released packet has been delivered.
* A duplicate is never taken for a new packet, nor the other way round.
* The sequence table and the window are never overrun.
* From every reachable state the sender can reach a state with no
  outstanding packet.

The last one is a liveness check (every state can reach an empty table),
so it holds under the assumption that the channel stops losing messages
for long enough. The timer is modelled as free to expire whenever packets
are outstanding and no replay runs, which covers every nonzero
``REPLAY_TIMEOUT``, the too-short ones included.

The writer had to decide the following:

* An ack that arrives during a replay releases packets, and the replay
  skips those it has not resent yet. Here the link model differs from the
  design, which resends every outstanding flit from s, also of packets
  released meanwhile. The receiver takes those copies for duplicates and
  acks them again. The pipeline model resends them as the design does.
* The nack for a packet ahead is sent once per discard, and a nack for a
  bad CRC counts as that one.
* A duplicate is acked again while the receiver discards.
* The channel never corrupts an ack. Acks carry no check code in the
  specification, so this is an assumption about the PHY (see L3).

Pipeline model
--------------

One step of the model is one core cycle, and every second step ends at a
half edge. Each cycle the transmit unit sends zero, one or two flits, which
stands for the transmit credits and for gaps in the fabric's flits. The
flits go straight into the partner's input register (C0), and the rest of
the ingress pipeline follows the specification. C1 checks framing and the
sequence number and advances the expected number on an accepted head. C2
merges the CRC, and at a bad tail it nacks the packet, returns the expected
number to it and discards every flit taken after the tail, the flit in the
same C2 word included (R7 in the design review). A flit leaving C2 counts
as delivered, because the stages after it only delay it. The ack or nack
of each cycle goes back to the transmit unit one cycle later. In one run an
adapter stage between the ports can hold up to two flits and pass them on
together, as a PHY adapter that waits for receive credits does. It closes
the gaps that the transmit unit leaves, for example between its last new
flit and the first replayed one.

On the transmit side each new flit takes the next egress flit number, and
each new head an entry in the sequence table. The packer queues a pair for
its bank when the pair's second flit has been sent, and the write happens
at the next half edge (R4). A nack or the timer stops new packets. The
drain lets the packet in progress finish, writes the queued pairs, writes
the last odd flit alone in a half cycle in which its bank is free, and
then the replay sends every outstanding flit again from the head of the
replayed packet, with its flags rebuilt from the sequence table. The replay
buffer holds the egress flit number of each half word, so a replayed flit
can be compared with the one first sent, and each write can be checked
against the flits still unacknowledged.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - quantity
     - ``pipeline``
     - ``pipeline_squeeze``
     - ``pipeline_wide``
   * - sequence numbers
     - modulo 8
     - modulo 8
     - modulo 16
   * - sequence table
     - 3 packets
     - 3 packets
     - 4 packets
   * - window and replay buffer
     - 2 pairs, one word per bank
     - 2 pairs, one word per bank
     - 4 pairs, two words per bank
   * - egress flit numbers
     - modulo 8
     - modulo 8
     - modulo 16
   * - packet length
     - 1 or 2 flits
     - 1 or 2 flits
     - 1 or 2 flits
   * - adapter stage
     - no
     - yes
     - no
   * - progress check
     - yes
     - no
     - no

The small run has the progress check, the squeeze run the adapter stage,
and the wide one per-bank addresses and a window that fills with four
packets. The progress check takes longer than five minutes on the two
larger runs, so it is left out there.

The model checks these properties:

* No packet after a bad one reaches the fabric before the bad one's
  replay, and no packet reaches it twice.
* Every replayed flit is the flit first sent with that number.
* No write to the replay buffer overwrites an unacknowledged flit, and
  no bank gets two writes in one half cycle.
* The receiver never sees a head inside a packet or a flit outside one.
* Every ack names a packet that has been delivered.
* From every reachable state the transmit unit can reach an empty
  sequence table (small run only).

The writer had to decide the following, and each decision is a constant
in the model that can be switched off to reproduce its counterexample:

* C2 kills the later lane of its word after a bad tail (``KILL_LATER_LANE``),
  besides the rollback itself (``ROLLBACK``).
* A replay starts at the replayed head, and when that head is in the
  second half of a pair only that half is sent (``REPLAY_FROM_HEAD``).
* The drain writes the last odd flit alone (``ODD_FLIT_ALONE``), and the
  packer keeps that flit until its partner has been sent, so that the
  pair's second write carries both flits (``PACKER_KEEPS_ODD``).
* The drain lets the packet in progress finish before the replay starts
  (``FINISH_PACKET``).
* A head is sent only when the packet's last possible flit would still be
  inside the window (``HEAD_RESERVE``). In the design the pair of the flit
  15 places after the head must be fewer than 512 pairs ahead of the oldest
  unacknowledged pair, so a head at an even flit may be up to 504 pairs ahead
  and one at an odd flit up to 503.
* Several outcomes in one cycle are merged in order (the C2 lanes first,
  then C1), where a later ack replaces an ack and nothing replaces a nack.
* A duplicate is acked again with the number of the last packet that
  passed C2, not with the expected number minus one (``RE_ACK_CHECKED``).
  The two differ only while a packet is between C1 and C2.
* Acks that arrive during a drain or a replay are held and applied when the
  replay ends. New flits are stopped then, so this is not visible at the
  ports except that packets acked meanwhile are still resent.

Results
-------

Every run below was made with rumur 2025.02.02 and four threads. The
counterexample runs take a decision away again and must fail with the error
named. The state counts of those runs depend on the threads' timing.

.. list-table:: make model
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - result
   * - ``link``
     - as in the file
     - 1,117,216
     - 32 s
     - no error
   * - ``pipeline``
     - as in the file
     - 8,527
     - 5 s
     - no error
   * - ``pipeline_squeeze``
     - adapter stage, no progress check
     - 150,766
     - 57 s
     - no error
   * - ``pipeline_wide``
     - window 4, table 4, numbers modulo 16
     - 867,350
     - 119 s
     - no error
   * - ``link_no_timer``
     - no timer, no loss, no head corruption
     - 140
     - 0 s
     - deadlock (L1)
   * - ``link_lossy_no_timer``
     - no timer
     - 1,246
     - 0 s
     - deadlock (L2)
   * - ``link_ack_errors``
     - acks can be corrupted
     - 875
     - 0 s
     - ack aliases another packet (L3)
   * - ``link_large_table``
     - table of 4 with numbers modulo 8
     - 289,789
     - 1 s
     - duplicate taken for a new packet (L4)
   * - ``pipeline_no_rollback``
     - ``ROLLBACK`` false
     - 671
     - 0 s
     - packet delivered out of order (P1)
   * - ``pipeline_no_lane_kill``
     - ``KILL_LATER_LANE`` false
     - 525
     - 0 s
     - packet delivered out of order (P1)
   * - ``pipeline_early_reack``
     - squeeze run, ``RE_ACK_CHECKED`` false
     - 2,261
     - 0 s
     - ack for a packet not yet delivered (P8)
   * - ``pipeline_replay_from_pair``
     - ``REPLAY_FROM_HEAD`` false
     - 715
     - 1 s
     - flit outside a packet (P2)
   * - ``pipeline_no_odd_write``
     - ``ODD_FLIT_ALONE`` false
     - 47
     - 0 s
     - replayed flit differs (P3)
   * - ``pipeline_packer_drops_odd``
     - ``PACKER_KEEPS_ODD`` false
     - 1,839
     - 0 s
     - replayed flit differs (P4)
   * - ``pipeline_replay_mid_packet``
     - ``FINISH_PACKET`` false
     - 182
     - 0 s
     - head inside a packet (P5)
   * - ``pipeline_no_head_reserve``
     - ``HEAD_RESERVE`` false
     - 49,636
     - 37 s
     - progress violated (P6)
   * - ``pipeline_window_in_flits``
     - wide, window counted in flits, no head reserve
     - 102,944
     - 6 s
     - write overwrites an unacknowledged flit (P7)

The whole of ``make model`` took seven minutes on a loaded machine, most of
it in ``pipeline_wide``, ``pipeline_squeeze`` and in compiling the
seventeen checkers.

Counterexamples
---------------

Each trace is given in the design's terms, with packets numbered from zero
after reset. Each one is also a testbench case.

**L1, a nack during a replay.** Packets 0, 1 and 2 are sent and packet 0 is
acked. Packet 1 arrives with a bad CRC, so the receiver nacks 1 and
discards packet 2 behind it. The sender replays 1 and 2. The replayed copy
of 1 is corrupted too, and the receiver nacks 1 again, but the sender is
still replaying 2 and ignores that nack. The replay ends, packet 2 and
every later packet are discarded as ahead, and the receiver has already
sent its one nack. Only the replay timer recovers, after
``REPLAY_TIMEOUT`` times 16 cycles (1,024 at reset), and with
``REPLAY_TIMEOUT`` at zero the link stops for good after two CRC errors
and no loss. Testbench case: corrupt packet s, then corrupt the first
replayed copy of s while later packets are still being replayed, and check
that every packet arrives once and in order after one timer replay
(``TIMEOUTS`` grows by one).

**L2, loss without a timer.** A packet whose head is corrupted into a number
behind the expected one is taken for a duplicate and acked again with the
old number, so it is lost without a nack, and so is a packet lost at the
end of traffic. Without the timer nothing resends it. Testbench case (in
``replay_timer``): corrupt the number of the last packet's head into a
duplicate number and check the timer replay.

**L3, a corrupted ack.** Packets 0 and 1 are sent and the receiver acks 0.
On the way back the ack number changes to 1, and the sender releases packet
1, which the receiver never got. The receiver waits for 1 forever and the
sender never resends it. The ack sideband has no check code, so the model
assumes that the PHY adapter delivers acks and nacks without error, which
the integration notes do not yet require. There is no testbench case,
because the loss follows from the specification.

**L4, numbers too few for the table.** With four packets outstanding and
numbers modulo 8, a replayed packet four behind the expected number reads
as four ahead, and the receiver discards it with a nack instead of acking
it again. The design has at most 128 outstanding packets against a
duplicate range of 2048, far inside the limit. Testbench case: 128 packets
outstanding with every ack lost, then the timer replay, and every replayed
packet must be acked again, none nacked.

**P1, the packet behind a bad one (R7).** Two one-flit packets 0 and 1 are
taken in lanes 0 and 1 of one cycle, and packet 0 is corrupted. C1 accepts
both. In C2 packet 0's CRC is bad, and unless the later lane of the C2 word
is killed with the rollback, packet 1 reaches the fabric before packet 0's
replay, and again after it. Without the rollback the same happens when
packet 1 arrives a cycle later. Testbench case (``crc_late``): a bad tail
followed at once by the next head in either lane and in the next cycle,
checking that the next packet reaches ``fab_out_`` only after the bad one's
replay, and only once.

**P2, a replay from the second half of a pair.** Packet 0 (flit 0) is acked
and packet 1 starts at flit 1. A replay of packet 1 that sends the whole of
pair 0 puts flit 0 on the link outside any packet. Testbench case: a
one-flit packet, then a nack of the next packet, and ``phy_tx_`` must start
the replay with that packet's head.

**P3, the odd flit not written.** Packet 0 is one flit and packet 1 two
flits, so flit 2 waits in the packer for its partner. The timer replays
packet 0, and unless the drain writes flit 2 alone, the replay reads a half
word that was never written. Testbench case: a replay when an odd number of
flits has been sent.

**P4, the packer loses the odd flit.** Packet 0 is one flit and is replayed
after the drain writes it alone. Packet 1 then completes pair 0, and if the
packer no longer holds flit 0, the pair's second write destroys it and a
second replay of packet 0 sends garbage. Testbench case: a replay with an
odd flit pending, one more flit, then a second replay of the same packet,
comparing every flit with the first sending.

**P5, a replay inside a packet.** Packet 0 has two flits and the fabric has
delivered only the first when the timer expires. A replay that starts at
once sends packet 0's head again while the link is inside packet 0, which
breaks the framing rule. The specification lets only the flits already in
the transmit pipeline leave before a replay, so we decided that the drain
finishes the packet in progress. Testbench case: a gap on ``fab_in_`` in
the middle of a packet when a nack arrives or the timer expires, checking
the framing on ``phy_tx_``.

**P6, a full window inside a packet.** Packet 0 (one flit) is corrupted and
its nack is lost. Packets 1 and 2 follow until the window is full, with
packet 2's tail in the next pair. The timer starts a replay, which waits
for packet 2 to finish (P5), and packet 2's tail waits for the window,
which waits for an ack of packet 0, which needs the replay. The link
stops. The design hits this whenever the window fills with a packet open
and a packet or nack is lost, so we decided that a head is sent only while
its packet fits in the window whatever its length. Testbench case
(``replay_window`` with a lost packet): fill the window with 16-flit
packets while the oldest packet is lost, and check the timer replay.

**P7, a window counted in flits (R4, case B).** In the wide run the oldest
unacknowledged packet starts at flit 1, in the second half of pair 0. A
window of 8 flits from that head lets flit 8 go, in pair 4, which shares
its word with pair 0. The drain writes flit 8 alone and overwrites flit 1.
Counting the window in pairs stops flit 8. Testbench case
(``replay_window``): the window full with the oldest flit in the second
half of a pair, then a replay compared with the first sending.

**P8, a duplicate acked before the CRC check.** Packet 0 (one flit) is sent
and the adapter holds it. The timer replays packet 0, and the adapter
passes the first copy and the replayed copy in lanes 0 and 1 of one cycle.
C1 accepts the first copy and takes the second for a duplicate, which it
acks again with the expected number minus one, that is 0, a cycle before
C2 checks packet 0's CRC. The sender releases packet 0. If the CRC then
fails, the nack names a packet that is no longer outstanding and is
ignored, and packet 0 is lost. Acking a duplicate with the last packet that
passed C2 is always safe, so we decided on that. Testbench case: a link
partner that sends a packet and, in the same cycle, the head of a replay of
an earlier packet, with the first packet's CRC bad, and the port must not
ack the bad packet.

Reference model
---------------

``model/lanai_port.py`` has the CRC-32C and the flit framing, the receive
check (expected number, duplicates, the single nack, CRC verdicts, poison
and rollback), the transmit unit (numbering, pairs, banks and addresses, the
window, the sequence table, the replay timer and the replay from any
packet), and the credit rules as counters. Its tests in
``model/test_lanai_port.py`` take one case of each rule, the cases of the
counterexamples above that a transaction model can show, and twenty
random runs of a lossy link that must deliver every packet once and in
order. The transmit unit follows the specification's window rule by
default, and ``head_reserve`` adds the head rule of P6. One test shows the
specification's rule stalling the replay with the window full and a packet
open.

The reference model had to decide two things that the specification
leaves open. A replay waits for the packet in progress to finish (P5). A
receive credit is forwarded only while no flit of its VC waits and no
buffered credit of its VC is outstanding, so that a forwarded flit can
never overtake a flit that must wait for a slot.

What the models leave out
-------------------------

Neither Murphi model has poison, the VCs, the receive buffer and its
credits, the fabric and arbiter credits, the registers or any reset.
Corruption of the head and tail flags is left out, because the
specification does not say how a receiver regains the framing after it.
The pipeline model does not corrupt sequence numbers (the link model does),
does not lose flits, and collapses the replay buffer's register stages, so
a write takes effect at the half edge after the pair completes and a read
is checked when its flit is sent. It does not model the rate of one pair
per bank per half cycle either, which the reference model checks. Packets
are at most two flits long in both models, so the head rule is checked for
that length and the design's value of 8 pairs is derived by hand.
