Lanai-SLR integration notes
===========================

``lanai_slr`` is placed as one block for eight link ports of the switch. The
PHY adapters of its ports abut its south edge, the fabric buses leave its
north edge, and the central arbiter, the register ring, resets and test
pins reach it on the west edge. The core clock comes from the chip clock
spine at the northwest corner. The exact behaviour at every port is given by
the interface specification. These notes list what the chip around the
block must provide and what each partner must do.

Ports at the boundary
---------------------

Per-port signals are packed vectors, with port k at bits ``[k*W +: W]`` for
a signal W bits wide in one port. The delay column is the external input or
output delay that the block is built for, counted from the mean clock
arrival at its registers.

.. list-table::
   :header-rows: 1

   * - group
     - bits per port
     - bits in all
     - direction
     - clock
     - edge
     - external delay
   * - ``phy_rx_`` flits (``valid``, ``data``, ``head``, ``tail``)
     - 262
     - 2,096
     - in
     - core
     - south
     - 375 ps
   * - ``phy_rx_`` ready, credits, acks
     - 23
     - 184
     - out
     - core
     - south
     - 375 ps
   * - ``phy_tx_`` flits and ``phy_tx_ready``
     - 263
     - 2,104
     - out
     - core
     - south
     - 375 ps
   * - ``phy_tx_`` credits, acks
     - 22
     - 176
     - in
     - core
     - south
     - 375 ps
   * - ``fab_out_``
     - 270
     - 2,160
     - out
     - core
     - north
     - 515 ps
   * - ``fab_in_`` flits
     - 270
     - 2,160
     - in
     - core
     - north
     - 515 ps
   * - ``fab_in_`` ready, credits
     - 9
     - 72
     - out
     - core
     - north
     - 515 ps
   * - ``arb_`` requests, ``arb_ready``
     - 9
     - 72
     - out
     - quarter
     - west
     - 1.88 ns
   * - ``arb_`` grants
     - 8
     - 64
     - in
     - quarter
     - west
     - 1.88 ns
   * - ``quarter_phase``
     -
     - 1
     - out
     - core
     - west
     - 470 ps
   * - ``ring_in_``, ``ring_out_``
     -
     - 34
     - in, out
     - ring
     - west
     - 2.25 ns
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     -
     - 3
     - in
     - core
     - west
     - 470 ps
   * - ``rst_ring_n``
     -
     - 1
     - in
     - ring
     - west
     - 2.25 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 66
     - in, out
     - core, scan
     - west
     - 470 ps, 5 ns in shift
   * - ``clk_core``, ``clk_ring``
     -
     - 2
     - in
     -
     - northwest corner
     -

The PHY pins of each port lie on the south edge under that port's column,
receive pins in the west half and transmit pins in the east half. The
fabric pins of each port lie on the north edge above it, ``fab_out_`` to
the west and ``fab_in_`` to the east.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement on the chip
   * - ``clk_core``
     - 1.0625 GHz
     - from the clock spine, the same clock as the fabric and the PHY
       adapters
   * - ``clk_ring``
     - 200 MHz
     - asynchronous to core, from the ring master's clock

The block builds its half (531.25 MHz) and quarter (265.6 MHz) clocks from
``clk_core`` and keeps them inside. Insertion delay from the ``clk_core`` pin
is at most 600 ps to core registers and 700 ps to half and quarter
registers, to match the fabric's. The measured latencies per domain and
corner are in the clock plan.

**Quarter phase.** The ``arb_`` ports are on the quarter clock, whose edges
are every fourth core edge. ``quarter_phase`` is high in the core cycle that
ends at a quarter rising edge. The arbiter must launch grants and sample the
``arb_`` outputs only at the end of such cycles. Every relay on the chip must
release ``rst_core_n`` on the same core edge, so all relays share one quarter
phase and the arbiter can follow any one of them.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - timed to
     - shortest pulse
     - what the chip must do
   * - ``rst_core_n``
     - core
     -
     - Release it on the same core edge in every relay. Reset both ends of
       each link together, because link sequence numbers restart at zero.
       After ``test_mode`` falls, hold it low for at least four core cycles
       before any traffic.
   * - ``rst_half_n``
     - core
     - 4 core cycles
     - Hold it for at least four core cycles. Egress pauses while it is
       asserted.
   * - ``rst_quarter_n``
     - core
     - 4 core cycles
     - Hold it for at least four core cycles. Ingress credits and the fabric
       balance are taken back.
   * - ``rst_ring_n``
     - ring
     -
     - The ring master must not wait for the answer to an access that was
       pending when it asserted the reset. Assert it after ``test_mode``
       falls, before any ring access.

While the logic behind a port is in reset its ready output is low
(``phy_rx_ready``, ``phy_tx_ready``, ``fab_in_ready`` or ``arb_ready``). A
partner that sees ready low drops every credit it holds and sends nothing.
When ready rises the partner starts from a zero balance and credits are
issued afresh. After a quarter reset the flits that the port had already
taken still leave for ``fab_out_`` or wait in the buffer, so none is lost. What each reset alone does to traffic, replay contents and
registers is given in the interface specification, section Resets.

PHY adapter
-----------

On the receive side the adapter must:

* send a flit of VC v only while it holds a receive credit for v, and spend
  one credit for each flit,
* put the older flit in lane 0 and use lane 1 only together with lane 0,
* keep each packet contiguous on its bus (the two lanes of one cycle may
  hold the tail of one packet and the head of the next),
* take up to two credits per cycle from ``phy_rx_credit_``,
* send the acks and nacks of ``phy_rx_ack_`` to the link partner.

The receive credit loop is planned with the adapter sending a flit in the
first or second cycle after it samples a credit. A slower adapter needs two
more credits in flight per VC for every extra cycle.

On the transmit side the adapter must:

* give transmit credits of each VC, up to two per cycle, afresh each time
  ``phy_tx_ready`` rises, and none while it is low,
* take up to two flits per cycle (the relay never interleaves packets on
  ``phy_tx_``),
* pass the partner's acks and nacks to ``phy_tx_ack_``.

For one VC to leave at two flits per cycle the adapter must keep at least
2 x (4 + A) transmit credits of that VC outstanding, where A is its own
cycles from taking a flit to returning the credit. The link partner must
follow the same ack, nack, poison and replay rules as a Lanai-SLR port.

Fabric
------

**From the relay (``fab_out_``).** There is no ready signal. Every flit is
backed by a fabric credit that the port holds from the arbiter, and the
fabric counts a flit at the core edge that samples it. The two lanes can
carry different VCs, and packets of different VCs can interleave, so the
fabric must reassemble packets per VC from ``fab_out_vc``. A tail with
``fab_out_poison`` set must reach the destination port's ``fab_in_poison``
with the packet. After a core reset a packet that had started on
``fab_out_`` ends without a tail. The fabric must learn of the relay's core
reset from the chip's reset control and discard the packet then. After a
quarter reset the packet continues.

**To the relay (``fab_in_``).** The egress rules are:

.. list-table::
   :header-rows: 1

   * - rule
     - requirement
   * - ready
     - Send only while ``fab_in_ready`` is high. When it rises the balance
       is 16 flits.
   * - credits
     - Each ``fab_in_credit_`` credit returns one slot of the VC that
       ``fab_in_credit_vc`` names.
   * - per-VC limit
     - Keep at most 9 flits of one VC sent and not returned.
   * - contiguity
     - Deliver each packet contiguously on ``fab_in_``. No flit of another
       packet may come between a head and its tail, even though the sending
       relay's ``fab_out_`` may have interleaved it with others.
   * - poison
     - Set ``fab_in_poison`` on the tail of a packet that arrived poisoned.
   * - head and tail fields
     - Bits ``[15:0]`` of a head and ``[127:96]`` of a tail are ignored,
       because the port writes them.

The per-VC limit keeps one blocked VC from taking more than 9 of the 16
slots, which leaves a slot for each other VC. It does not make the VCs
independent. When a VC is not drained at the PHY, the fabric stops inside
a packet of that VC once 9 of its flits are outstanding, and it can then
send no flit of any VC, because the packet must be delivered contiguously.
The PHY link also stops for every VC while a packet in progress, or a
replay, waits for transmit credits of its VC, and a replay resends packets
acknowledged after its trigger and waits for their credits too.

The per-VC limit also bounds the rate of a single VC. At two flits per
cycle a VC's slot loop must stay within four cycles (2 x 4 = 8 credits,
within 9), of which the port uses two or three. The fabric should therefore
answer a credit with a flit at the next edge after it samples the credit.

Arbiter
-------

The arbiter must:

* sample ``arb_req_`` and ``arb_ready`` and launch grants only at quarter
  edges,
* treat a new request as replacing the previous one, and a request's count
  (1 to 8) as credits beyond the balance the port already holds,
* grant 1 to 8 credits on one VC per quarter cycle, and only while it
  samples ``arb_ready`` high,
* at the edge at which it samples ``arb_ready`` low, take back the port's
  whole balance, counting a grant that the port samples at that same edge
  (the port drops that grant and clears its balance too).

One VC at two flits per cycle needs a grant of 8 in every quarter cycle,
which is the arbiter's whole rate for that port. The relay never sends more
flits of a VC on ``fab_out_`` than the credits it was granted. Each port asks
for about 56 credits of every VC, idle or not, and can hold up to 63 of one
VC until ``arb_ready`` falls, so the arbiter and the fabric must provision
8 x 63 credits per port. The relay counts on the arbiter answering each
request at the quarter edge at which it samples it, on the request's VC and
for at most its count, and granting nothing without a request. A late or
unrequested grant makes the port ask again for credits it already holds.

Register ring
-------------

The ring carries 16-bit words at 200 MHz. An access is a command word and a
data word, and the answer is a status word and a read data word. The master
must send a new access only after the previous answer has ended. A status
of 1 means the block was in reset, and 2 means a reset ended the access.
The words and the register map are in
the interface specification, section Registers.

Test mode
---------

``test_mode`` must be low in function. With ``test_mode`` high the half and
quarter clocks equal core, the ring side runs on core, the SRAMs are
disabled and every ready output is low, so the partners must send nothing.
``scan_en`` shifts the 32 chains at 100 MHz on ``clk_core``. Chain 4k+i
passes partition k's chain i, and the top's own flops are in the chains of
port 0. After ``test_mode`` falls, every port is undefined until
``rst_core_n`` and ``rst_ring_n`` have reset the block as the table in
Resets gives.

Hand-off views
--------------

Each level is handed over as one folder of views, which ``make handoff``
writes into ``build/handoff/lanai_port`` and ``build/handoff/lanai_slr``.
The views are made from the files that the flow leaves in the level's build
folder (``6_final.odb``, ``6_final.v`` and ``6_final.gds``), and no flow
stage is run to make them. The partition goes first, because the top's
timing models and checks read the partition's hand-off views in place of the
flow's abstract. ``make handoff-LEVEL`` makes one level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - how it is made
   * - layout
     - ``LEVEL.gds``
     -
     - The gds stage's stream of the routed DEF with the kit's cell GDS
       (and, at the top, the partition's GDS), copied. The replay SRAM cell
       is empty, because the kit has no GDS for it.
   * - abstract
     - ``LEVEL.lef``
     -
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
   * - netlist
     - ``LEVEL.v``
     -
     - The final stage's netlist, copied. It has no supply pins and
       contains the tap, filler and decap cells.
   * - parasitics
     - ``LEVEL.spef``
     - every corner
     - OpenRCX with the kit's extraction rules. The rules hold one model,
       which sign-off also uses at the slow, typical and fast corners.
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF libraries
     - ``write_timing_model`` with that SPEF and the functional constraints
       as the flow reads them, one OpenROAD session per corner.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func, shift
     - The level's SDC read as sign-off reads it in that mode, then written
       out by ``write_sdc``.
   * - clock plan
     - ``clock_plan.rst``
     - every corner, func and shift
     - The clock latency per domain from the level's clock pins to its
       registers, and at the top also to the partitions' and SRAMs' clock
       pins, as minimum, median, maximum and skew, with that SPEF. One
       OpenROAD session per corner and mode.
   * - latency views (partition)
     - ``lanai_port_slow.latency``, ``_typical``, ``_fast``
     - SS, TT and FF libraries
     - The mean register latency behind each clock pin, as the abstract
       stage writes it, from the functional session of the clock plan.
   * - manifest
     - ``manifest.txt``
     -
     - Every view with its corner or mode, size and SHA-256, and the stage
       it came from.

Each timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow clock-to-output times. The
constraints are read with ``set_driving_cell`` set aside, because
``write_timing_model`` would count the driving cell into every arc. In the
flow's reading of the functional mode ``scan_en`` is free, so the models keep
the setup and hold arcs of ``scan_in``. They also carry ``VDD`` and ``VSS`` as
input pins without arcs, which is how ``write_timing_model`` writes the
supply ports. The top's models time each partition by the partition's model
of the same corner, and the replay SRAM by its typical view at every corner,
so the top's SRAM arcs are estimates.

The clock plan takes each sink's latency midway between its early and late
arrival, from an ideal edge at the clock pin, because that is how the port
budgets and the partition's latency views count it. The top's figure for a
partition register is the top's tree to the partition pin plus the
partition's latency view of that pin, taken from the partition's hand-off.
The kit's clock gates drop their rising edge when the enable is tied high,
as the generator's core gate is, so the sessions read copies of the
sequential libraries without that condition, as the flat clock check does.
``make clock-plan`` writes the same tables from the flow's databases into
the clock plan document, with the top reading the partition's abstract.

The two SDCs differ as the modes do (see the constraints document). In
``func`` the test controls are held at 0, and the clocks are core, half and
quarter, with ``core_gated`` and ring at the top. In ``shift`` they are held
at 1, and one 10 ns clock named ``scan`` runs on ``clk_core`` (on all three
clock pins of the partition), with 5,000 ps on every top port and 5,450 ps
on every partition port. The project's SDCs count port delays from the mean
clock arrival through a helper of the sign-off tool. ``write_sdc`` turns
them into plain ``set_input_delay`` and ``set_output_delay`` commands with a
``-reference_pin`` at the clock pin of the register nearest that mean, so
the hand-off SDCs source no file. The writing session loads the slow,
typical and fast corners, so that the register is the one nearest the mean
at every corner.
``write_sdc`` also drops the comments, and the reason for every exception
stands in the constraints document, section Exceptions. Times are in ps and
capacitances in fF, as the ``set_units`` line at the top of each file
states.

Every view is checked before the manifest is written, and the target fails
if any check fails.

.. list-table::
   :header-rows: 1

   * - view
     - tool
     - the check fails on
   * - netlist
     - OpenSTA
     - a cell other than a tap, filler or decap without a timing view
   * - timing models
     - OpenSTA
     - a warning while the model is read, or a pin that is not a port of the
       netlist or has another direction (the supply pins aside)
   * - parasitics
     - OpenSTA
     - a warning while the SPEF is read on the netlist, or a net with a
       driver and no parasitics (the clock tree's dummy loads drive no net)
   * - abstract
     - OpenROAD
     - a signal pin that is not a port of the netlist or has another
       direction, or a port without a pin
   * - constraints
     - OpenSTA
     - a ``source`` command, ``test_mode`` not held at the mode's value, no
       clock, or any warning while the SDC is read on the netlist (an
       unmatched name, for example)
   * - layout
     - KLayout
     - anything but one top cell, named after the level
   * - clock plan
     - OpenROAD, Python
     - a missing database, SPEF, corner, mode or latency view, a domain
       without sinks, a sink without a clock arrival, or a figure that is
       not above zero
   * - manifest
     - Tcl
     - a view that is missing or empty, or a file that is not a view

The target stops before any tool runs when the stage's database, netlist or
GDS is missing or empty, and the top's stops when the partition has no
manifest. For work before the final stage, ``HANDOFF_STAGE`` names another
stage and ``HANDOFF_GDS=0`` leaves the GDS out. The parasitics of a database
without detailed wiring are the global router's estimate, or the placement's
before global routing. The manifest of
such a set says so and marks it as not for integration. ``HANDOFF_SOURCE``
takes the databases from another folder.

**Runs so far.** Neither level has a final database yet, so no hand-off set
for integration exists. The partition's global-route database gave a
development set (``HANDOFF_STAGE=5_1_grt HANDOFF_GDS=0``) in 9 minutes on
two threads, and every check passed on it. The netlist, each model and the
abstract have the same 2,230 ports, and the 582 dummy clock loads of the tree
drive no net. Without ``HANDOFF_GDS=0`` the target stopped at once, because
``5_1_grt.gds`` does not exist. On a copy of the netlist with ``arb_ready``
renamed, all four check steps failed (the models, the SPEF, the abstract and
both SDCs, each naming ``arb_ready``), and no manifest was written. The top
has only been tried on a trial placement without a clock tree, with the
partition's development set as its macro (9,195 ports, parasitics from
placement), where every check passed in 3 minutes. The GDS check has only
been tried on two small layouts made for it, and it failed on the one with a
second top cell.
