Lanai-SLR design plan
=====================

Lanai-SLR relays eight link ports of the GPU interconnect switch between
their PHY adapters and the switch fabric. Each port takes two 128-bit flits
per core cycle from its adapter and passes them to the fabric before the
packet's tail CRC has arrived. In the other direction it numbers the
fabric's packets, regenerates their CRC, sends them to the PHY and keeps
every sent flit in a replay buffer until the link partner acknowledges it.
The block is built in ASAP7 on a 1.0625 GHz core clock, with two
synchronous divided clocks and an asynchronous register ring.

Port behaviour, the flit format, the credit rules and the registers are
defined in the interface specification, and this plan does not repeat them.

Levels
------

The design has two levels. The port partition is hardened once and placed
eight times, and the top holds the partitions, the replay SRAMs and the
shared logic.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - planned size
   * - partition
     - ``lanai_port``
     - receive, sequence, credit and transmit units, register endpoint
     - about 26,000 placed cells
   * - top
     - ``lanai_slr``
     - eight ``lanai_port``, sixteen ``fakeram7_256x256``, clock generator,
       ring hub, port buffers
     - about 16,000 placed cells

Together that is 8 x 26,000 + 16,000 = 224,000 placed cells. The one sizing
parameter is the cut-through buffer depth ``BUFFER_FLITS``, which may be
8 to 15 and is planned at 14. After the first synthesis and placement of
``lanai_port`` we set it to the depth whose placed partition comes nearest
26,000 cells. Throughput must not depend on the choice, and the credit
loops below show why it does not.

Units and data flow
-------------------

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - modules
     - function
   * - receive
     - ``port_rx``
     - input registers, flit framing, per-flit CRC terms, the one-cycle
       running CRC merge, tail compare and poison
   * - receive sequence
     - ``port_seq_rx``
     - expected sequence number, discard, rollback after a late CRC error,
       acks and nacks to the partner
   * - credit
     - ``port_credit``, ``port_flit_buffer``
     - cut-through buffer of ``BUFFER_FLITS`` flits over eight VCs, PHY
       receive credits, fabric credit balance and the arbiter interface
   * - transmit
     - ``port_tx``
     - egress buffer of 16 flits, transmit scheduling, PHY transmit credits,
       egress numbering, CRC regeneration, replay packer and unpacker
   * - transmit sequence
     - ``port_seq_tx``
     - sequence table, ack and nack processing, replay timer
   * - registers
     - ``port_regs``
     - endpoint on the register chain
   * - partition top
     - ``lanai_port``
     - phase counter, retimed domain resets, unit instances

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - module
     - function
   * - clock generator
     - ``slr_clock_gen``
     - two-bit counter, three identical clock gates, ``quarter_phase``, ring
       clock mux for test mode
   * - ring hub
     - ``slr_ring_hub``
     - ring side at 200 MHz, handshake to the quarter domain, register chain
       master, status answers during resets
   * - replay RAM
     - ``slr_replay_ram``
     - wrapper of ``fakeram7_256x256``, disabled in test mode and in
       half-domain reset
   * - wrappers
     - ``lanai_clock_gate``, ``lanai_sync``, ``lanai_clock_mux``
     - clock gate, two-flop synchronizer and clock mux

**Ingress.** A flit moves from the PHY pins to the fabric pins in five
core cycles when it cuts through. The limit is eight cycles without
contention, so three stages are left for placement to use.

.. list-table:: Ingress pipeline
   :header-rows: 1

   * - stage
     - work
   * - C0
     - input registers
   * - C1
     - framing, sequence check, CRC data terms of each lane
   * - C2
     - CRC merge into the 32-bit packet CRC, tail compare, poison
   * - C3
     - buffer write or cut-through bypass
   * - C4
     - ``fab_out_`` registers

The CRC merge is the one loop that must close in a single cycle. The
packet CRC is kept in 32 flops and updated from terms that C1 has already
computed for each flit, so the loop is about six XOR levels and a mux and
needs no SLVT. The sequence check advances the expected number at C1. When
C2 then finds a bad CRC at a tail, the expected number returns to the bad
packet and every flit taken after that tail is discarded until the replay
arrives. No later packet has reached ``fab_out_`` by then, because the
verdict comes two cycles after the tail was taken.

**Egress.** Fabric flits enter the egress buffer from the ``fab_in_``
registers (E0). The scheduler picks a packet at the head of a VC queue and
sends it whole, up to two flits per cycle, through E1 (egress number, link
sequence number and CRC terms), E2 (CRC merge and tail insert) and E3 (PHY
output registers). A flit taken in cycle t therefore leaves no sooner than
cycle t+4. Every sent flit also goes to the replay packer, which writes
pairs of flits to the SRAMs on the half clock.

**Acks.** The receive side sends its acks and nacks on ``phy_rx_ack_``, and
the adapter carries them to the link partner. The partner's acks arrive on
``phy_tx_ack_`` and release entries of the sequence table.

**Registers.** The ring hub moves each access from the 200 MHz ring to the
quarter domain through a four-phase handshake, and sends it as a frame on
the register chain from the hub through port 0 to port 7 and back. Each
port finds its own accesses by a hop count, so the partition needs no strap
pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - what it clocks
   * - ``core``
     - pin ``clk_core``
     - 941 ps
     - 30 / 8 ps
     - port logic, PHY and fabric interfaces
   * - ``half``
     - core through a clock gate
     - 1,882 ps
     - 50 / 8 ps
     - replay SRAMs and the partition's ``rp_`` registers
   * - ``quarter``
     - core through a clock gate
     - 3,764 ps
     - 90 / 8 ps
     - arbiter interface, register chain, the hub's block side
   * - ``ring``
     - pin ``clk_ring``
     - 5,000 ps
     - 150 / 8 ps
     - the hub's ring side
   * - ``scan``
     - pin ``clk_core`` in shift mode
     - 10,000 ps
     - 150 / 8 ps
     - every flop

We follow the fixed-frequency mode of "A 90nm Variable Frequency Clock
System for a Power-Managed Itanium Architecture Processor" (slide "Clock
System Modes"), in which the domains are divided from one master clock,
stay phase aligned, and talk through synchronous interfaces. Its variable
frequency mode is not used. Independent domains with synchronizing queues,
as surveyed in "Voltage and Frequency Control With Adaptive Reaction Time
in Multiple-Clock-Domain Processors" (section 2, Background), would add
synchronizer latency at every crossing. Only the ring is built that way,
because its clock comes from elsewhere.

**Generator.** ``slr_clock_gen`` passes core through three identical clock
gates. The core gate is always enabled in function. The half and quarter
gates are enabled from a two-bit counter on core, so every clock leaves the
generator through exactly one gate and no delay has to be matched. Each
divided clock is a pulse as wide as core's high phase (470 ps), once every
two or four core cycles. The SDC creates ``half`` and ``quarter`` as
generated clocks of ``core`` on the gate outputs with ``-edges {1 2 5}`` and
``-edges {1 2 9}``.

**Divider phase.** The counter starts at zero in the first cycle after
``rst_core_n`` is released, which is the cycle that ends at the first edge
at which the registered ``rst_core_n`` is seen high, one edge after the pin
is first sampled high. Half rises at the end of every cycle in which
the counter is odd and quarter at the end of every cycle in which it is
three, so every half edge is a core edge and every quarter edge is a half
edge. The first eight cycles after a release look like this:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - cycle after release
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - counter
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3
   * - half edge at its end
     -
     - yes
     -
     - yes
     -
     - yes
     -
     - yes
   * - quarter edge at its end
     -
     -
     -
     - yes
     -
     -
     -
     - yes
   * - ``quarter_phase``
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1

Each partition keeps its own copy of the counter, reset by the same
registered ``rst_core_n``, so its core logic knows which core edges are
half and quarter edges without sampling a clock. Every testbench run checks the
phase, through assertions in the generator that each half edge comes while
core is high and each quarter edge while half is high, and through
``quarter_phase`` at the boundary.

**Crossings.** Because every divided edge is a core edge, a path from core
to half or quarter, or back, is timed over one core period (941 ps) from the
nearest launching edge. Every path among core, half and quarter is timed at
its real edge relation, with no false path or clock group among them. A
multicycle path is allowed only where the RTL holds the data, with a written
reason and a testbench assertion. The ring crossings use ``lanai_sync`` and
a four-phase handshake with held data. The exceptions on them are written in
the constraints document.

**Modes.** In function ``test_mode`` and ``scan_en`` are low. In shift mode
``test_mode`` on the gates' test enable makes half and quarter equal to
core, ``lanai_clock_mux`` puts core on the ring side, and every flop shifts
at 100 MHz on ``clk_core``.

Resets
------

All resets are synchronous and active low. ``rst_core_n``, ``rst_half_n``
and ``rst_quarter_n`` are timed to core at the pins and registered once on
core at the top before they reach the generator and the partitions. Each
level retimes the half and quarter resets into their own domains from the
pin value combined with ``rst_core_n``. ``rst_ring_n`` is timed to ring and
resets the ring side of the hub only.

While ``rst_core_n`` is asserted the half and quarter gates are held
enabled. Both domains then run at the core rate and take their own resets,
and the counter starts in its fixed phase when the reset is released.

``rst_half_n`` and ``rst_quarter_n`` must be held for at least four core
cycles. A quarter edge comes every four core cycles, so a pulse of four
cycles always contains one. A legal quarter reset lasts 4 x 941 ps =
3.76 ns, which is shorter than one ring period (5 ns). The hub's block side
therefore keeps a flag of the reset until the ring side has seen it through
a synchronizer.

No port takes a transfer while the logic behind it is in reset. The ready
outputs ``phy_rx_ready``, ``phy_tx_ready``, ``fab_in_ready`` and
``arb_ready`` are low, and the partner's credit balance is cleared and
issued afresh when ready rises. The interface specification, section
Resets, gives what each reset alone does to traffic, to the replay contents
and to the registers.

Sizes and margins
-----------------

**Link rate.** Two 128-bit flits per core cycle carry 256 bits x
1.0625 GHz = 272 Gb/s in each direction. The link needs 212.5 Gb/s, which is
200 bits per core cycle or 1.56 flits, so the port has 28% of headroom
(272 / 212.5 = 1.28). Replays and any lane left idle at the end of a packet
use that headroom.

**Receive credit loop.** A buffered receive credit goes round this loop at
best:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t
     - the adapter samples a credit from the credit register
   * - t+1
     - the first flit that spends it is taken into C0
   * - t+2, t+3
     - C1 and C2 are registered
   * - t+4
     - at C3 the flit is bypassed or leaves its slot, and the credit
       register is loaded
   * - t+5
     - the adapter samples the new credit

The loop is five cycles, and six when the adapter needs a cycle more from
credit to flit. At two flits per cycle one VC needs 2 x 5 = 10 to
2 x 6 = 12 credits in flight. Buffer slots alone cannot give that. One slot
is reserved for each of the eight VCs and the rest are shared, so one VC can
hold ``BUFFER_FLITS`` - 7 slots.

.. list-table:: One VC on buffered credits alone, six-cycle loop
   :header-rows: 1

   * - ``BUFFER_FLITS``
     - slots for one VC
     - flits per cycle
   * - 8
     - 1
     - 1 / 6 = 0.17
   * - 14
     - 7
     - 7 / 6 = 1.17
   * - 15
     - 8
     - 8 / 6 = 1.33

The port therefore forwards credits. A receive credit backed by a fabric
credit that the port holds from the arbiter lets its flit cut through
without taking a slot, so the slot count limits only traffic that has no
fabric credit behind it. The arbiter grants at most 8 credits per quarter
cycle, which is 8 / 4 = 2 per core cycle. That is exactly the port's rate,
so one VC at full rate needs a grant of 8 in every quarter cycle, and the
arbiter has no spare rate for it. A forwarded credit holds its fabric credit
from the moment it is issued until its flit leaves on ``fab_out_`` (C4), one
cycle longer than the loop above, so 12 to 14 fabric credits of that VC are
tied up at full rate.

**Request target.** The port asks for credits on a VC until what it holds
and has asked for reaches a target of 56, the credit loop seen from the
arbiter. The demand that a request carries is registered three core cycles
before the quarter edge that launches it, and a VC's use can start up to a
quarter cycle before that, so 6 to 12 credits go before the request leaves.
The arbiter answers at the next quarter edge, and the grant reaches the
balance two core cycles after the edge at which the port samples it, 10
cycles or 20 credits after the request left. A further 12 are forwarded and
on their way between the pick and C3, and one quarter's grant of 8 is in the
balance. That sums to 46 to 52, and the rest is kept in hand for requests
that lose to another VC's. Trials in ``workload_random_vc`` at depth 8 gave
1.975 to 1.993 flits per cycle with a target of 40, 1.997 to 2.000 with 48
and 2.000 with 56.

The link partner may start a full-rate burst on any VC, so every VC keeps
the whole target, idle or not. Were an idle VC to keep only a few credits, a
burst on it would wait for its first grant, about 18 cycles or 36 flits,
while the credits of the other VCs lie unused, and with the VC chosen at
random for each packet the port falls short of two flits per cycle (1.92 to
1.97 at depth 8). A VC's want also counts its flits waiting in the buffer,
which need credits to leave. At depth 15 a VC can have 8 flits waiting,
which would take the want past the 6-bit balance, so the want stops at 63.
The stock of 8 x 56 credits is built from grants that traffic does not
spend: 56 quarter cycles of grants, about 224 idle cycles after
``arb_ready`` rises. A VC that carries traffic right after a reset shares
the grants with the seven idle VCs until they are stocked, and one VC at
full rate runs below two flits per cycle until then. When packets come on
VCs in random order without an idle cycle, the stock grows only from grants
left unspent while the port falls short. The arbiter's rate for a port
equals the port's full rate, so that shortfall is small and shrinks as the
stock grows, and the port stays a little below two flits per cycle far
longer. The interface specification (section Fabric credits) gives both
times as measured.

**Egress buffer.** The egress buffer holds 16 flits, and every fabric
credit is a slot. The fabric keeps at most 9 flits of one VC sent and not
returned. A VC blocked at the PHY can thus fill 9 slots and leave 16 - 9 = 7,
one for each other VC. That keeps one VC from filling the buffer, but egress
still stops for every VC in the cases that the interface specification lists
(section Egress: fabric to PHY), for example while a packet in progress waits
for transmit credits of its VC. Because every credit is a slot, the buffer
holds every flit the fabric can send, even while a replay or a reset stops
egress.

The cap of 9 also bounds one VC's rate. Let P be the cycles from the edge
that takes a flit to the edge at which the fabric samples the returned
credit, and F the cycles the fabric needs from a credit to the flit that
spends it. One VC sustains two flits per cycle only while
2 x (P + F) <= 9, that is P + F <= 4. The port's share is P = 2 when a flit
moves straight from E0 to E1 and its credit is registered at that edge, and
P = 3 when it is first written to the buffer. With P = 3 the fabric must
answer a credit with a flit at the next edge (F = 1). This margin is thin,
and the ``workload_one_vc`` run measures it.

**Transmit credits.** From a transmit credit sampled at edge t the earliest
flit that spends it is selected into E1 at t+1, passes E2 and E3, and is
sampled by the adapter at t+4. The adapter's own turn, from a flit taken to
its credit returned, adds A cycles, so one VC at full rate needs
at least 2 x (4 + A) transmit credits outstanding (12 with A = 2).

**Replay buffer.** Each port keeps 1,024 sent flits in two 256x256 SRAMs:
2 banks x 256 words x 2 flits of 128 bits = 1,024 flits, or 512 pairs. Pair
p (the egress flit number divided by two) goes to bank p mod 2 at address
(p / 2) mod 256. Any 512 consecutive pairs then fall on 512 different words,
and a flit may be sent only while its pair is fewer than 512 pairs ahead of
the oldest unacknowledged pair. The egress flit number has 11 bits, so pair
numbers run over 1,024 values and the window is exactly half of them, which
keeps the comparison across the wrap unambiguous.

At full rate four flits are sent per half cycle. They complete at most two
pairs, and two consecutive pairs lie in different banks, so each bank takes
at most one write per half cycle. A nack stops new flits before the replay
reads, so a bank never has to read and write in the same half cycle. A
replay reads one pair from each bank per half cycle, 4 flits per 1,882 ps,
which is again two flits per core cycle.

The window covers an ack round trip of 1,024 flits / 2 flits per cycle =
512 core cycles = 482 ns at full rate. A longer round trip lowers the rate to
1,024 flits per round trip.

**Sequence table.** The table holds 128 outstanding packets. It and the
window run out together at 1,024 / 128 = 8 flits per packet. With shorter
packets the table fills first, and full rate needs a round trip under
64 x n cycles for packets of n flits (64 cycles, or 60 ns, for one-flit
packets). Link sequence numbers have 12 bits. At most 128 packets are
outstanding, far fewer than the 2,048 by which the receiver tells a
duplicate from a packet ahead.

**Replay timer.** The reset value of ``REPLAY_TIMEOUT`` is 64, so the timer
fires after 64 x 16 = 1,024 core cycles (964 ns) without ack progress. That
is twice the round trip that the window covers at full rate.

Floorplan
---------

The partitions sit in one row along the south edge, with the replay SRAMs in
a strip above them. Each port owns a column of 90.5 um, and the columns lie
in port order from west to east. The figure is not to scale.

.. code-block:: text

     clk_core, clk_ring        north edge: fab_out_ and fab_in_ of each port
     +-------------------------------------------------------------------+
     | port buffers, about 4 um                                          |
     | +----+--+----+ +----+--+----+                  +----+--+----+     |
     | | B0 |  | B1 | | B0 |  | B1 |      . . .       | B0 |  | B1 |     |  SRAMs, 84 um
     | +----+--+----+ +----+--+----+                  +----+--+----+     |
     | ring hub . . . . . . . . clock root . . . . . . . . . . . . . . . |  channel, 12 um
     | +----------+   +----------+                    +----------+       |
     | |  port 0  |   |  port 1  |      . . .         |  port 7  |       |  partitions
     | +----------+   +----------+                    +----------+       |
     | port buffers, about 3 um                                          |
     +-------------------------------------------------------------------+
       west edge: ring, arbiter,     south edge: phy_rx_ and phy_tx_ of
       resets, test                  each port, in port order

In each column the two SRAMs stand upright (33.25 x 84 um) on either side of
a 12 um pin channel, so the pair is 33.25 + 12 + 33.25 = 78.5 um wide, and it
stands in the middle of its column, with 6 um to each column edge. Bank 0 is
mirrored (``MY``) on the west and bank 1 unmirrored on the east, so both have
their M4 pins facing the channel. The partition lies directly below, 86.5 um
wide, with 4 um gaps without rows between partitions. The first plan had
78.5 um columns and 74.5 um partitions; the section on the outline gives the
reason for the change. The ring hub, the ring clock
mux and the buffers of the west ports sit at the west end of the channel and
strips, with the ring, arbiter, reset and test pins on the west edge.

.. code-block:: text

       fab_out_ k                                         fab_in_ k
     +------------------+-----------------+------------------+
     |   bank 0, MY     |   pin channel   |   bank 1, R0     |  84 um
     +------------------+-----------------+------------------+
     |   channel: core, half and quarter trunks              |  12 um
     +-------------------------------------------------------+
     | fab_out_ | rp_ bank 0 | clocks | rp_ bank 1 | fab_in_ |  pins on M3, M5
     |                                                       |
     |  ingress runs north       sequence   egress runs south |  partition k,
     |  (west half)               units     (east half)       |  86.5 um wide
     |                                                       |
     |  phy_rx_ pins                            phy_tx_ pins |
     +-------------------------------------------------------+

Inside the partition the ingress path runs north up the west half and the
egress path south down the east half, with the sequence units between them
and the replay registers near the north edge. SRAM wires rise over their own
macro on M5 and M7, since the SRAM blocks M1 to M4, and turn into the pin
channel on M6. The fabric buses cross the strip over the macros on M5 and
M7.

**North edge pins.** Every ``rp_`` pin, both fabric buses and the clocks
leave the partition on its north edge:

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``rp_`` (2 x (256 + 256 + 8 + 1 + 1))
     - 1,044
   * - ``fab_out_`` (2 + 256 + 2 + 2 + 2 + 6)
     - 270
   * - ``fab_in_`` (270, and 1 + 2 + 6 for ready and credits)
     - 279
   * - ``clk_core``, ``clk_half``, ``clk_quarter``
     - 3
   * - total
     - 1,596

The pins use every second track of M3 (36 nm pitch) and M5 (48 nm pitch),
which is 1 / 0.072 + 1 / 0.096 = 24.3 pins per um. The row then needs
1,596 / 24.3 = 66 um of the 86.5 um edge, and each bank's 522 pins take
about 21 um under their own macro. The flow spreads the row over 80 um. The 12 um channel alone would hold at most
12 / 0.036 + 12 / 0.048 = 583 pins even on every track, far short of the
1,044 ``rp_`` pins.

The south edge carries 570 PHY pins per port (285 for receive in the west
half, 285 for transmit in the east half), which need 570 / 24.3 = 23 um. At
the top the pins are 8 x 570 = 4,560 on the south edge, 8 x 549 = 4,392 on
the north edge, 241 on the west edge (136 arbiter, 34 ring, 4 resets, 66
test and ``quarter_phase``) and the two clocks, 9,195 in all. Every one but
the clocks gets a port buffer, so port buffers make up more than half of
the top's planned cells.

**Outline.** In the first plan the SRAM row fixed the width at eight columns
of 78.5 um, which is 628 um, or about 632 um with the die edges. From south to north the die
height is 3 um of buffers, the partition, 12 um of channel, 84 um of SRAMs
and 4 um of buffers, so it is the partition's height plus 103 um. At 56%
utilization the partition height is its cell area divided by
0.56 x 74.5 um = 41.72 um.

.. list-table::
   :header-rows: 1

   * - partition cell area
     - partition height
     - die height
     - aspect ratio
   * - 4,500 um2
     - 108 um
     - 211 um
     - 3.00
   * - 5,290 um2
     - 127 um
     - 230 um
     - 2.75
   * - 6,250 um2
     - 150 um
     - 253 um
     - 2.50
   * - 6,500 um2
     - 156 um
     - 259 um
     - 2.44

The target of about 2.5 to 1 thus needs close to 6,250 um2 of cells per
partition, and below about 5,290 um2 the ratio passes 2.75 to 1. The outline
is fixed at the first placement from the measured area. If the ratio comes
out above 2.75 to 1, other macro arrangements are tried before it is listed
as a miss with its cause.

The measured partition came out far larger than planned, about 10,300 um2 of
placed cells, so at 74.5 um wide it was 261 um high and the die 632 x 364 um,
1.74 to 1. Its vertical signal layers, M3 and M5, were then the limit: about
2,400 nets cross a line through the partition, and detailed routing did not
converge (runs 14 and 16). The columns were therefore widened to 90.5 um, the
most that keeps every gap between neighbouring SRAM pairs within the 12 um
channel limit, and the partition to 86.5 um. With the same cells the
partition is about 225 um high and the die about 728 x 328 um, 2.2 to 1, and
each line through the partition has 16% more vertical tracks.

Clock tree
----------

``clk_core`` enters at the northwest corner. A trunk on M7 and M6 with LVT
buffers takes it to the root in the middle of the channel, where the
generator sits. Core, half and quarter leave the root through matched
trunks (the same buffers at the same places) east and west along the
channel to each partition's clock pins and to each SRAM pair.

The longest route runs from the corner to the root, 316 um east and 94 um
south (410 um), and on to the clock pins of port 7, about 275 um east and
6 um south, which makes about 690 um. The insertion delay budget at the slow
corner is:

.. list-table::
   :header-rows: 1

   * - part
     - delay
   * - trunk over about 690 um
     - about 280 ps
   * - generator clock gate
     - 45 ps
   * - inside the partition
     - 120 ps
   * - sum
     - 445 ps
   * - with the 5% late derate (445 x 1.05)
     - about 470 ps

The limits are 600 ps on core and 700 ps on half and quarter, which leaves
about 130 ps and 230 ps. The parts are estimates, and the clock plan
replaces them with the latency measured per domain and corner. Skew must
stay within 100 ps inside each domain and between core and each divided
clock at every crossing. The matched trunks give the three clocks the same
path to every partition, so the crossing skew comes only from the mismatch
of their last stages. Both figures are measured flat across the two levels.

Power grid
----------

Partitions use M1 and M2 rails with M5 and M6 straps, and their supply pins
are the M6 straps. The top adds M7 straps that join the partitions' M6 and a
grid of M5 straps over the SRAMs' M4 supply pins.

The drops of the two levels add, so the limit of 3% per rail is split as 1%
in the partition and 2% at the top. At 0.63 V that is 6.3 mV and 12.6 mV,
18.9 mV in all. The top gets the larger share because its grid carries every
partition's current as well as the SRAMs'. The
SRAMs are assumed at 9 mW each (an estimate), so the sixteen draw 144 mW,
about 229 mA at 0.63 V.

Test
----

Every flop is on a scan chain, and every clock gate takes ``scan_en`` on its
test enable. The partition has four chains and the top 32, where chain
4k+i passes partition k's chain i and the top's own flops are stitched into
the chains of port 0. No chain ends on the first stage of a synchronizer.

RTL freeze
----------

The RTL was frozen at commit ``6aef72f``. Its last change before the freeze
gates the four ready outputs by ``test_mode`` after their registers, because
the ready registers are scan flops and took shift data in test mode (run 25's
final partition netlist failed the ``registers`` test). On the scan netlist of
run 27, after the clock stage, the gate-level runs pass from every start.

One change has been made since, at commit ``5fe2522``, for a timing report: the
clock gate of the fabric input register opens on ``in_ready`` alone instead of
``fab_in_valid[0]`` and ``in_ready``. The gate's clock pin lies above the
registers' tree, about 130 ps ahead of them, so the enable from the input pin
missed setup by 74.1 ps at global route in run 28 (and by 56.1 ps at the top
through the partition's view in run 27). The registers behind the gate are read
only where ``in_valid``, registered from ``fab_in_valid``, marks a flit, so the
flits they load while none is offered are never used; the gate still closes
while ``in_ready`` is low. In run 29 the partition meets setup after the clock
stage and at global route. The testbench passes all twelve runs, coverage is
unchanged at 98.85% of the partition's lines and 98.74% of its branches, and
sign-off's mutant checks catch 26 of 30 and 18 of 20 as before.

At the freeze the top measures 728.0 x 331.83 um, 241,572 um2, which is 2.19
to 1, with the partition at 86.5 x 228.69 um (floorplans of run 27). From
here on an RTL change needs a reason from a report, a review or a failing
test, and its record in ``runs/`` names that reason.
