Lanai-SLR interface specification
=================================

This document specifies what is seen at the ports and registers of the
relay `lanai_slr` and of its port partition `lanai_port`, fully enough to
verify the design from it. The plan, the floorplan and the clocking are in
the Lanai-SLR design plan.

Every transfer is sampled on a rising edge of the clock named for its port.
"Cycle t" is the core cycle that ends at core rising edge t. A signal "in
cycle t" is the value that is sampled at edge t.

Ports
-----

Top-level vectors pack the eight ports: port k occupies bits
``[k*W +: W]`` of a signal whose partition width is W. The partition has the
same names with one port's width. The table gives the partition's view.
A flit lane's data, head, tail, poison and VC bits are meaningful only while
the lane's valid bit is high, and may hold any value, unknown included,
while it is low.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``clk_half``, ``clk_quarter``
     - in
     -
     - core clock and the two divided clocks from the generator
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - core
     - synchronous active-low resets, registered once on core at the top
   * - ``phy_rx_valid[1:0]``, ``phy_rx_data[255:0]``, ``phy_rx_head[1:0]``, ``phy_rx_tail[1:0]``
     - in
     - core
     - two receive lanes; lane 0 is ``data[127:0]`` and precedes lane 1
   * - ``phy_rx_ready``
     - out
     - core
     - the port can take receive flits and owns the adapter's receive credits
   * - ``phy_rx_credit_valid[1:0]``, ``phy_rx_credit_vc[5:0]``
     - out
     - core
     - up to two receive credits, VC of credit i in ``credit_vc[3i+2:3i]``
   * - ``phy_rx_ack_valid``, ``phy_rx_ack_nack``, ``phy_rx_ack_seq[11:0]``
     - out
     - core
     - ack or nack of received packets, sent to the link partner
   * - ``phy_tx_valid[1:0]``, ``phy_tx_data[255:0]``, ``phy_tx_head[1:0]``, ``phy_tx_tail[1:0]``
     - out
     - core
     - two transmit lanes
   * - ``phy_tx_ready``
     - out
     - core
     - the port can take transmit credits
   * - ``phy_tx_credit_valid[1:0]``, ``phy_tx_credit_vc[5:0]``
     - in
     - core
     - up to two transmit credits from the adapter
   * - ``phy_tx_ack_valid``, ``phy_tx_ack_nack``, ``phy_tx_ack_seq[11:0]``
     - in
     - core
     - the link partner's ack or nack of transmitted packets
   * - ``fab_out_valid[1:0]``, ``fab_out_data[255:0]``, ``fab_out_head[1:0]``, ``fab_out_tail[1:0]``, ``fab_out_poison[1:0]``, ``fab_out_vc[5:0]``
     - out
     - core
     - received flits towards the fabric, VC per lane
   * - ``fab_in_valid[1:0]``, ``fab_in_data[255:0]``, ``fab_in_head[1:0]``, ``fab_in_tail[1:0]``, ``fab_in_poison[1:0]``, ``fab_in_vc[5:0]``
     - in
     - core
     - flits from the fabric to transmit
   * - ``fab_in_ready``
     - out
     - core
     - the port can take fabric flits
   * - ``fab_in_credit_valid[1:0]``, ``fab_in_credit_vc[5:0]``
     - out
     - core
     - up to two egress buffer slots returned to the fabric
   * - ``arb_req_valid``, ``arb_req_vc[2:0]``, ``arb_req_count[3:0]``
     - out
     - quarter
     - request for fabric credits
   * - ``arb_ready``
     - out
     - quarter
     - the port can take grants
   * - ``arb_grant_valid``, ``arb_grant_vc[2:0]``, ``arb_grant_count[3:0]``
     - in
     - quarter
     - grant of 1 to 8 fabric credits on one VC
   * - ``rp_addr0[7:0]``, ``rp_addr1[7:0]``, ``rp_ce[1:0]``, ``rp_we[1:0]``, ``rp_wdata[511:0]``
     - out
     - half
     - replay SRAM bank 0 and bank 1 controls; bank b data is ``wdata[256b +: 256]``
   * - ``rp_rdata[511:0]``
     - in
     - half
     - replay SRAM read data, bank b at ``[256b +: 256]``
   * - ``reg_in_valid``, ``reg_in_data[15:0]``
     - in
     - quarter
     - register chain input, from the hub or the previous port
   * - ``reg_out_valid``, ``reg_out_data[15:0]``
     - out
     - quarter
     - register chain output, to the next port or the hub
   * - ``test_mode``, ``scan_en``
     - in
     - scan
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan
     - four scan chains; ``scan_out`` is driven low until scan is inserted

.. list-table:: Top-level ports beyond the packed port signals
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``clk_ring``
     - in
     -
     - 1.0625 GHz core clock and the asynchronous 200 MHz ring clock
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - in
     - core
     - synchronous active-low resets
   * - ``rst_ring_n``
     - in
     - ring
     - synchronous active-low reset of the hub's ring side
   * - ``quarter_phase``
     - out
     - core
     - high in the core cycle that ends at a quarter rising edge, low in
       reset
   * - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - in, out
     - ring
     - register ring
   * - ``test_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - scan
     - test controls and 32 scan chains

The top has no ``rp_`` or ``reg_`` ports. Arbiter ports are packed like the
others (``arb_req_vc[23:0]``, ``arb_ready[7:0]`` and so on).

Clocks and phase
----------------

Half and quarter are core passed through clock gates. After ``rst_core_n``
is released the generator's two-bit counter starts at zero in the first
cycle after the release and counts every core cycle. That cycle ends at the
first edge at which the registered ``rst_core_n`` is seen high, one edge
after the pin is first sampled high. Half rises at every core edge that
ends a cycle in which the counter is odd, and quarter at every core edge
that ends a cycle in which the counter is three. So every half edge is a
core edge and every quarter edge is a half edge. While ``rst_core_n`` is
asserted both gates stay enabled, and half and quarter rise at every core
edge. ``quarter_phase`` is high in the cycles in which the counter is three.
It is low while ``rst_core_n`` is asserted, from the cycle after the reset
is sampled (see Resets), although quarter then rises at every core edge.

The partition keeps its own copy of the counter, reset by the same
registered ``rst_core_n``, so its core logic knows which core edges are half
and quarter edges without sampling a clock.

The arbiter launches grants at quarter edges and samples ``arb_`` outputs at
quarter edges. Every relay releases ``rst_core_n`` on the same core edge, so
all relays have the same quarter phase.

Flit format
-----------

A flit is 128 bits with the sideband bits ``valid``, ``head`` and ``tail``.
A packet is 1 to 16 flits, contiguous on its bus: once a head has been sent
on a lane, every later flit on that bus belongs to the same packet until its
tail. The two lanes of one cycle may hold the tail of one packet and the
head of the next. Lane 1 is valid only when lane 0 is valid.

.. list-table:: Flit fields
   :header-rows: 1

   * - flit
     - bits
     - field
   * - head
     - ``[11:0]``
     - link sequence number
   * - head
     - ``[14:12]``
     - virtual channel
   * - head
     - ``[15]``
     - zero
   * - tail
     - ``[127:96]``
     - packet CRC
   * - any
     - the rest
     - payload

A one-flit packet has both head and tail set and carries both fields. The
packet CRC is the CRC-32C (polynomial 0x1EDC6F41, reflected, initial value
and final XOR 0xFFFFFFFF) of the packet's bytes in order: every byte of each
flit but the tail, then bytes 0 to 11 of the tail. Byte j of a flit is bits
``[8j+7:8j]``. The CRC is stored with its bit 0 in flit bit 96. A tail that
carries the bitwise inverse of the correct CRC marks a packet poisoned
upstream.

On ``fab_out_`` and ``fab_in_`` the VC is given for every flit in ``vc``
(lane i in ``vc[3i+2:3i]``) and ``poison`` marks a poisoned tail. The head
fields and the tail's CRC are passed to ``fab_out_`` as received. On
``fab_in_`` bits ``[15:0]`` of a head and bits ``[127:96]`` of a tail are
ignored, because the port writes them.

Ingress: PHY to fabric
----------------------

A receive flit is taken in cycle t when ``phy_rx_valid`` and ``phy_rx_ready``
are both high in cycle t. The adapter sends a flit of VC v only while it
holds a receive credit for v, and each flit spends one credit of its
packet's VC.

**Pipeline.** A flit taken in cycle t appears on ``fab_out_`` in cycle t+5
when it cuts through: input register, framing and sequence check, CRC merge,
buffer write or bypass, output register. This is the ingress latency, and it
must not exceed 8 cycles without contention. A flit that waits in the buffer
for fabric credits is contended, as are the flits of a full-rate burst
beyond the balance that its VC holds when the burst starts, for example
soon after ``arb_ready`` rises.

**Sequence check.** The port expects link sequence numbers in order from
zero after a core reset. A head whose number equals the expected one is
accepted and the expected number advances by one. Otherwise the whole
packet is discarded:

* a number behind the expected one (a duplicate, fewer than 2048 behind) is
  acknowledged again with ``ack_seq`` equal to the last packet that passed its
  CRC check (a packet with an inverted CRC counts as passed), or not at all
  if none has passed since the reset. The expected number minus one would not
  do, because that packet's own CRC may still be unchecked and a later nack of
  it would then be ignored;
* a number ahead of it (a lost packet) makes the port send a nack for the
  expected number, once, and then discard every packet until the expected
  number arrives.

**CRC check.** The port checks the CRC of every accepted packet at its
tail, two cycles after the tail was taken.

* A correct CRC acknowledges the packet (``ack_nack`` low, ``ack_seq`` its
  number).
* An inverted CRC forwards the tail with ``fab_out_poison`` set and
  acknowledges the packet. It is never nacked.
* Any other CRC forwards the tail with ``fab_out_poison`` set, sends a nack
  with the packet's number, and returns the expected number to that packet.
  Every flit taken after that tail is discarded until the partner's replay
  of that packet arrives. Because the check is made at the tail, no later
  packet has reached ``fab_out_`` when it is discarded. A copy of the bad
  packet taken within two cycles after its tail may be discarded too, and
  the partner's timer then resends it.

A nack with number s also acknowledges every packet before s. When two tails
are checked in one cycle the port sends one ack or nack for the later
outcome; when the first of them is bad, the second packet is discarded and
has no outcome, and the nack stands. Acks and nacks are sent at most one per cycle; an ack may be
replaced by a later one before it is sent, a nack never.

**Credits.** The port hands out receive credits for a VC from two sources.
A credit is *forwarded* when it is backed by a fabric credit of that VC
that the port holds from the arbiter; such a flit cuts through to
``fab_out_`` and takes no buffer slot. A credit is *buffered* when it is
backed by a free slot of the cut-through buffer (``BUFFER_FLITS`` slots, one
reserved for each VC and the rest shared). A flit waits in the buffer when
its VC has no fabric credit or older flits of its VC wait there, and leaves
in order within its VC once fabric credits arrive. ``fab_out_`` may carry
flits of different VCs in its two lanes and may interleave packets of
different VCs. A discarded flit's credit is given back to the adapter.

The port returns at most two receive credits per cycle. After
``phy_rx_ready`` rises the adapter holds no credits, and the port hands out
its credits afresh. When ``phy_rx_ready`` falls the adapter drops every
credit it holds, sends nothing more, and the port takes back the backing of
those credits.

**Fabric credits.** The port asks the arbiter for fabric credits with one
request per quarter cycle (``arb_req_valid``, VC and a count of 1 to 8). A
request asks for credits beyond the balance the port already holds, and a
new request replaces the previous one. The arbiter grants 1 to 8 credits
on one VC per quarter cycle, or nothing, and grants only while it samples
``arb_ready`` high. It answers a request at the quarter edge at which it
samples it, and the grant it launches there is on the request's VC and for
at most its count. It grants nothing without a request. A grant sampled at the same quarter edge at which the
arbiter samples ``arb_ready`` low is still counted by the arbiter and is
dropped by the port. At that edge the arbiter takes back the port's whole
balance, and the port clears it. Each flit on ``fab_out_`` spends one credit
of its VC. The fabric counts a flit on ``fab_out_`` at the core edge that
samples it, and every such flit is backed by a credit that the port held.

The port asks for credits before flits need them. On every VC, idle or
not, it asks until what it holds and has asked for reaches 56 credits plus
one for each flit of the VC waiting in the buffer, at most 63. That covers
the credit loop at two flits per cycle, so that a full-rate burst can start
on any VC. A port holds at most 63 fabric credits of one VC, and keeps them
until ``arb_ready`` falls. The arbiter and the fabric must provision for
this. The stock of 8 x 56 credits is built only from grants that traffic
does not spend, which takes about 224 idle cycles after ``arb_ready``
rises. Until then a burst on a VC that holds less than its target waits for
grants, so full-rate traffic after a reset runs below two flits per cycle.
With an adapter that sends a flit one cycle after each credit and an
arbiter that grants every request in full, one VC alone reaches two flits
per cycle about 530 cycles after ``rst_quarter_n`` is released. With the VC
of each packet drawn at random and no idle cycle, the worst of the eight
ports carries at least 1.3 flits per cycle over the first 500 cycles, and at
least 1.9 in each window of 2,000 cycles from 3,000 cycles on. Some of those
windows are still a little below two flits per cycle 200,000 cycles after
the release. These figures hold at depths 8 and 15 (testbench run
``rate_after_reset``).

After idle the adapter holds about 57 receive credits of every VC, the
forwarded ones and the credit of the VC's own slot. The adapter must be
able to count up to 63 plus ``BUFFER_FLITS`` credits of one VC.

Egress: fabric to PHY
---------------------

A fabric flit is taken in cycle t when ``fab_in_valid`` and ``fab_in_ready``
are high. Packets on ``fab_in_`` must be contiguous (the fabric delivers no
flit of another packet between a head and its tail), although ``fab_out_``
of the relay that sent them may interleave packets. The fabric is
responsible for reassembling them.

**Egress buffer.** Fabric flits are held in a shared buffer of
``EGRESS_FLITS`` = 16 slots with one queue for each VC. When
``fab_in_ready`` rises the fabric's balance is 16 flits. Every fabric credit
returns one slot, and ``fab_in_credit_vc`` names the VC of the flit that
left it. The fabric keeps at most 9 flits of one VC sent and not returned,
which leaves a slot for each other VC. The buffer holds every flit that the
fabric can send, even while egress is stopped by a replay or a reset.

The VCs are not independent. Egress stops for every VC when

* the fabric stops inside a packet because 9 flits of its VC are
  outstanding and that VC is not drained at the PHY (the rest of the packet
  must come next on ``fab_in_``),
* a packet in progress waits for transmit credits of its VC, or
* a replay waits for transmit credits of a replayed flit's VC, also when the
  flit belongs to a packet acknowledged after the replay's trigger.

**Transmit.** The port picks a packet at the head of a VC queue and sends its
flits in order, up to two per cycle, before it starts another packet. A flit
is sent only when

* the port holds a transmit credit of its VC from the adapter (one credit is
  spent for each flit that leaves for the PHY, new or replayed),
* its pair is fewer than 512 pairs ahead of the oldest unacknowledged pair
  (see replay buffer), and
* for a head, the sequence table has a free entry (128 outstanding
  packets) and the window has room for a whole packet of 16 flits from the
  head on (the pair of the flit 15 places after the head is fewer than 512
  pairs ahead).

Because of the last rule a packet, once started, never waits for the window,
only for transmit credits. The two lanes of one cycle may carry the tail of
one packet and the head of the next, of any VC, and the port uses them so:
with packets of every VC waiting, it sends two flits in every cycle.

The transmit unit numbers packets with link sequence numbers from zero after
a core reset, writes the number and VC into bits ``[15:0]`` of the head, and
regenerates the CRC over the flits as sent. A tail taken with
``fab_in_poison`` set is sent with the inverted CRC. A flit taken in cycle t
leaves on ``phy_tx_`` no sooner than cycle t+4.

The adapter gives transmit credits, up to two per cycle, afresh each time
``phy_tx_ready`` rises, and none while it is low.

**Egress numbering.** Every flit sent for the first time gets the next
egress flit number f (11 bits, wrapping). Pair p = f/2 is kept in bank
p mod 2 of the replay buffer at address (p/2) mod 256, flit 2p in bits
``[127:0]`` of the word and flit 2p+1 in ``[255:128]``. The sequence table
keeps the egress number of each outstanding packet's head.

**Acks.** Acks and nacks on ``phy_tx_ack_`` arrive free of errors, because
the link layer below the adapter protects them. An ack with number s, for an outstanding packet s, releases s and
every earlier packet. A nack with number s releases every packet before s
and starts a replay from s. An ack or nack whose number is not outstanding
is ignored. A nack is ignored from the cycle after a replay's trigger until
the last replayed pair enters the transmit pipeline, about four cycles
before its last flit leaves.

**Replay timer.** While packets are outstanding a timer counts core cycles.
It restarts when an ack releases a packet, and it stands at zero while a
replay waits or runs. When it
reaches the value of ``REPLAY_TIMEOUT`` times 16 it starts the same replay as
a nack of the oldest outstanding packet. ``REPLAY_TIMEOUT`` of zero stops the
timer. Because a nack during a replay is ignored, a replayed copy that is
corrupted again is recovered only by the timer, and not at all with the
timer stopped.

**Replay.** A replay waits until the packet in progress has been sent. It
then stops new flits, lets the flits already in the transmit pipeline
leave, writes every pair that is complete and then the last odd flit alone,
and then sends every outstanding flit again from the head of packet s, in
order, with the same flit contents, sequence numbers and CRCs. Head and tail
flags and the VC are rebuilt from the sequence table. An ack that arrives
while the replay waits or runs releases packets as usual, and the replay
still resends every outstanding flit from s, also of packets released
meanwhile. The partner discards the copies that it already holds and
acknowledges them again. Their data is intact, because the packet in
progress lies inside the window of the oldest packet before that ack and no
new packet starts until the replay ends. If packet s starts in the second
half of a pair, only that half is sent. Replayed flits spend
transmit credits and are read one pair per bank per half cycle. New flits
follow the last replayed one.

**Replay buffer.** The packer writes a pair to its bank at the half edge
after both of its flits have been sent; four flits in a half cycle complete
at most one pair in each bank. An odd flit waits for its partner and is
written alone only in the drain before a replay; its pair is written again
once the partner has been sent.

Replay SRAM port
----------------

The partition drives ``rp_`` from half-domain registers, and the SRAM samples
them at the next half edge. Read data is valid on ``rp_rdata`` after the half
edge at which the SRAM read, and the partition registers it at the following
half edge. A bank with ``ce`` low neither reads nor writes. ``we`` writes the
whole 256-bit word. The top's SRAM wrapper holds ``ce`` low in test mode and
while the half domain is in reset.

Registers
---------

The ring carries 16-bit words at 200 MHz. An access is two words on
consecutive ring cycles with ``ring_in_valid`` high: a command and a data
word. The answer is two words on ``ring_out_``: a status and the read data.
The ring master sends a new access only after the answer to the previous one
has ended; words that arrive earlier are ignored.

.. list-table:: Ring words
   :header-rows: 1

   * - word
     - bits
     - field
   * - command
     - ``[15]``
     - 1 for a write
   * - command
     - ``[14:12]``
     - port
   * - command
     - ``[11:8]``
     - ignored
   * - command
     - ``[7:0]``
     - register address
   * - data
     - ``[15:0]``
     - write data, ignored for a read
   * - status
     - ``[15:14]``
     - 0 done, 1 the block was in reset, 2 a reset ended the access
   * - status
     - ``[13:11]``, ``[7:0]``
     - echoed port and address; bits ``[10:8]`` are zero
   * - read data
     - ``[15:0]``
     - register value; zero for a write or an error

The hub passes an access to its quarter-clock side over a four-phase
handshake with held data, and sends it on the register chain, which runs
from the hub through port 0 to port 7 and back. A chain frame is two words
on consecutive quarter cycles. Each port passes a frame on one quarter cycle
later and decrements the hop count in bits ``[14:12]``; the port that sees a
hop count of zero performs the access, sets bit 11 of the command and puts
the read data in the second word (for a write the second word is zero). The
hub answers the ring with status 0 once the frame with bit 11 set returns. A
chain word sampled at the quarter edge at which a quarter reset takes effect
may be taken or lost.

.. list-table:: Port registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x1A51
     - identifies the port
   * - 0x01
     - ``REPLAY_TIMEOUT``
     - RW
     - 64
     - replay timer in units of 16 core cycles; 0 stops it
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bit 0 a replay waits or runs, bit 1 window full, bit 2 sequence table full, bit 3 ingress discarding
   * - 0x03
     - ``RX_PACKETS``
     - RO
     - 0
     - packets acknowledged by the receive check
   * - 0x04
     - ``RX_CRC_ERRORS``
     - RO
     - 0
     - packets nacked for a bad CRC
   * - 0x05
     - ``RX_POISONED``
     - RO
     - 0
     - packets received with an inverted CRC
   * - 0x06
     - ``TX_PACKETS``
     - RO
     - 0
     - packets sent for the first time, counted once the packet's head has
       entered the transmit pipeline, before it leaves
   * - 0x07
     - ``REPLAYS``
     - RO
     - 0
     - replays started by a nack or the timer
   * - 0x08
     - ``TIMEOUTS``
     - RO
     - 0
     - replays started by the timer
   * - 0x09
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x0A
     - ``BUFFER_FLITS``
     - RO
     - parameter
     - depth of the cut-through buffer

Every register is 16 bits wide, and every counter wraps modulo 2^16. A read
of any other address returns zero, and a write to it or to a read-only
register has no effect. Counters are core registers, and the register
endpoint reads them at a quarter edge. Two accesses to one register are
ordered by the ring, which allows one access at a time.

Resets
------

All resets are synchronous and active low. ``rst_core_n``, ``rst_half_n`` and
``rst_quarter_n`` are sampled on core at the top's pins and registered once
before they reach the generator and the partitions. Each of the three must
be held for at least four core cycles, because a shorter pulse can fall
between two quarter edges. A reset is *sampled* at the edge at which the
partition first sees the registered value, one core cycle after the edge
that first samples the pin low. A domain's
reset is its own pin combined with ``rst_core_n`` and retimed into the
domain, so ``rst_core_n`` resets every domain but the ring side.

No port accepts a transfer while the logic behind it is in reset:
``phy_rx_ready``, ``phy_tx_ready``, ``fab_in_ready`` and ``arb_ready`` are low,
no credit is returned, and ``rp_ce`` is low in half-domain reset.

.. list-table:: Each reset alone
   :header-rows: 1

   * - reset
     - traffic
     - replay contents
     - registers
   * - ``rst_core_n``
     - Every flit in the port is lost and every ready is low. A packet that had
       started on ``fab_out_`` ends without a tail. The fabric must learn of
       the relay's core reset from the chip's reset control and discard the
       packet then. After a quarter reset the packet continues. Both ends of
       the link must be reset together, because sequence numbers restart at
       zero.
     - discarded: the window and the sequence table are emptied
     - every register returns to its reset value
   * - ``rst_half_n``
     - From the cycle after the reset is sampled, no flit, new or replayed,
       leaves for the PHY until the half domain is out of reset.
       ``phy_tx_ready`` stays high and the transmit credits are kept. The
       egress buffer keeps taking fabric flits until it is full. Ingress is
       not affected.
     - kept; a pair write that the reset cut off is made again after it
     - not affected
   * - ``rst_quarter_n``
     - From the cycle after the reset is sampled, ``phy_rx_ready`` is low.
       Flits already taken leave for ``fab_out_`` or wait in the buffer;
       none is lost. ``arb_ready`` changes at the first quarter edge after
       the reset is sampled, so the arbiter first samples it low at the next
       quarter edge. The fabric balance is cleared with the arbiter's. After
       the reset ends ``arb_ready`` and ``phy_rx_ready`` rise, and credits
       are handed out afresh. Egress is not affected.
     - kept
     - ``REPLAY_TIMEOUT`` and ``SCRATCH`` return to reset values; counters
       keep counting
   * - ``rst_ring_n``
     - none
     - kept
     - a pending ring access is dropped without an answer; the block side
       sees its request go idle

A ring access to the block while ``rst_core_n`` or ``rst_quarter_n`` is
asserted is answered by the ring side itself with status 1. A block-side reset
that cuts off a pending access ends it with status 2: the block side keeps a
flag of the reset until the ring side has seen it through a synchronizer,
so even the shortest legal reset ends the access. After any reset the block
side ignores a request until it has seen it idle, so no access runs twice. An access
sent within about four ring cycles of a reset's release can still be answered
with status 1 or 2, because the ring side sees the reset through a
synchronizer.

Test mode
---------

With ``test_mode`` high, half and quarter equal core, a clock mux puts core
on the ring side, the SRAMs are disabled, and every ready output is low.
``scan_en`` shifts the chains, and chain 4k+i of the top passes partition
k's chain i. ``scan_en`` must be low whenever ``test_mode`` is low.

After ``test_mode`` falls, ``rst_core_n`` must be held low for at least four
core cycles, and ``rst_ring_n`` asserted, before any traffic. Until then
every port is undefined.
