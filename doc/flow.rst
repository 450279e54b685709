Implementation flow
===================

The flow takes each level from RTL to a legally placed database with our own
Tcl scripts on Yosys and OpenROAD, driven by make. It reads the ASAP7 platform
files where they lie under ``$FLOW_HOME/platforms/asap7`` and writes
everything under ``build/<level>/``. The partition ``lanai_port`` is built
first, because the top ``lanai_slr`` places it as a macro from its abstract.

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - reads
     - writes
   * - ``synth-LEVEL``
     - ``flow/lib/synth.tcl`` (Yosys)
     - RTL, ``flow/LEVEL/setup.tcl``
     - ``1_synth.v``, ``synth_stat.txt``, ``synth_stat.json``
   * - ``floorplan-LEVEL``
     - ``flow/lib/floorplan.tcl`` with ``flow/LEVEL/floorplan.tcl`` and
       ``pdn.tcl``
     - ``1_synth.v``, constraints
     - ``2_floorplan.odb``, ``floorplan.rpt``
   * - ``global-place-LEVEL``
     - ``flow/lib/global_place.tcl`` with ``flow/LEVEL/global_place.tcl``
     - ``2_floorplan.odb``, constraints
     - ``3_1_global.odb``, timing reports
   * - ``place-LEVEL``
     - ``flow/lib/place.tcl`` with ``flow/LEVEL/place.tcl``
     - ``3_1_global.odb``, constraints
     - ``3_place.odb``, timing, cell and threshold reports
   * - ``cts-LEVEL``
     - ``flow/lib/cts.tcl`` with ``flow/LEVEL/cts.tcl``, then
       ``flow/lib/cts_repair.tcl`` with ``repair.tcl`` in a second session
     - ``3_place.odb``, constraints
     - ``4_1_tree.odb``, ``4_cts.odb``, ``4_cts.skew.rpt``, timing reports
   * - ``global-route-LEVEL``
     - ``flow/lib/global_route.tcl`` with ``flow/LEVEL/route.tcl``
     - ``4_cts.odb``, constraints
     - ``5_1_grt.odb``, ``route.guide``, congestion and antenna reports
   * - ``route-LEVEL``
     - ``flow/lib/detail_route.tcl``
     - ``5_1_grt.odb``, ``route.guide``
     - ``5_route.odb``, ``5_route_drc.rpt``, antenna report
   * - ``eco-LEVEL``
     - ``flow/lib/eco.tcl`` with ``flow/LEVEL/repair.tcl`` and ``eco.tcl``
     - ``5_route.odb``, constraints
     - ``5_3_eco.odb``, ``5_3_eco.spef``, timing reports
   * - ``final-LEVEL``
     - ``flow/lib/final.tcl``
     - ``5_route.odb`` in the partition, ``5_3_eco.odb`` at the top
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
   * - ``gds-LEVEL``
     - ``flow/lib/gds.sh`` (KLayout)
     - ``6_final.def``, the kit's cell GDS, the partition's GDS at the top
     - ``6_final.gds``
   * - ``abstract-lanai_port``
     - ``flow/lib/abstract.tcl``
     - ``6_final.odb`` (``ABSTRACT_STAGE`` picks another stage)
     - ``lanai_port.lef``, ``lanai_port_slow.lib``, ``_typical.lib``,
       ``_fast.lib``, ``.latency``
   * - ``layout-abstract-lanai_port``
     - ``flow/lib/abstract.tcl``
     - ``5_1_grt.odb`` (``LAYOUT_ABSTRACT_STAGE`` picks another stage)
     - the same files and ``scan_chains.txt`` in ``abstract-5_1_grt/``
   * - ``picture-LEVEL``
     - ``flow/lib/picture.tcl``, ``flow/lib/picture.py`` (KLayout)
     - ``3_place.odb``
     - ``3_place.shapes``, ``LEVEL_place.png``
   * - ``depth-sweep-lanai_port``
     - the synthesis stage at each depth
     - RTL
     - ``build/lanai_port-bfN/``

A stage runs again only when the content of one of its inputs changes:
``flow/lib/run_stage.sh`` hashes the input files, the buffer depth and the
command, and compares the hash with the one stored beside the stage's output.
File dates play no part, so a fresh checkout or a rebuilt netlist that comes
out the same leaves the later stages alone. Each stage logs to
``build/<level>/<stage>.log``. Tools run with eight threads
(``FLOW_THREADS``), because OpenROAD's results repeat exactly only at one
thread count. Giving ``BUFFER_FLITS=N`` on the make command line
builds that depth in ``build/lanai_port-bfN/``.

The settings shared by every stage are in ``flow/lib/settings.tcl`` and those
of one level in ``flow/LEVEL/setup.tcl``, arranged by stage.

Constraints
-----------

Every OpenROAD stage reads the level's own constraints
(``constraints/LEVEL.sdc``) in functional mode with ``TEST_CONTROLS_FREE``
set, which leaves ``scan_en`` without case analysis so that the clock gates'
test enables are timed and repaired. ``test_mode`` is a static pin and stays
at 0 in the flow as in sign-off. The 5% derate and the uncertainties come
from the constraints. The flow stops when:

* reading the constraints prints any warning, such as a port or pin that
  matches nothing
* ``check_setup`` finds an unconstrained endpoint, an unclocked register, a
  loop, a bad generated clock or a port without a delay
* ``check_placement`` finds an illegal cell or macro
* ``check_power_grid`` finds a supply shape or pin that is not connected
* more than 25% of the placed cells are SLVT

The core clock reaches the top's partitions through the generator's core
gate, whose enable is tied high, and OpenSTA passes no rising edge through
such a gate. The top's constraints therefore name a generated clock,
``core_gated``, on that gate's output. Without it the floorplan stage stopped
on 4,579 unconstrained endpoints (Runs, run 03).

For example, one line added to a copy of the partition's constraints,
``set_false_path -from [get_pins u_credit/no_such_reg/CLK]``, stopped the
floorplan stage with exit status 1:

.. code-block:: text

   [WARNING STA-0363] pin 'u_credit/no_such_reg/CLK' not found.
   [WARNING STA-0471] no valid objects specified for -from.
   FLOW-ERROR: read_sdc gave 2 warnings, first: [WARNING STA-0363] pin 'u_credit/no_such_reg/CLK' not found.

A level may name endpoints that are allowed to stay unconstrained, each with
its reason, in ``unconstrained_allowed``. The top names the ``scan_out``
bits, which the partition drives low until scan is inserted, so its timing
model has no arc to them. ``check_setup`` also reports registers with more than one
clock, but that finding is printed and not judged. At the top it names the ring hub's flops,
behind the ring clock mux, even though ``test_mode`` is held at zero and
timing sees only the ring clock there.

Synthesis
---------

Yosys reads the RTL with ``read_verilog -sv``, sets ``BUFFER_FLITS`` with
``chparam`` when a depth is given and keeps the units of the partition (``port_rx``,
``port_seq_rx``, ``port_seq_tx``, ``port_credit``, ``port_tx``,
``port_regs``) and every ``lanai_sync`` as modules of their own, so that no
synchronizer stage is merged with another. The CRC terms of ``port_tx_crc``
and ``port_rx`` are formed per group of 16 data bits (``port_crc_slice``) and
folded in bit order (``port_crc_fold``), and both modules are kept as well.
Placement stacks the datapath bit above bit. With the groups kept whole, ABC
cannot re-associate a term's XOR tree over the height of the partition, and a
line through the stack meets at most three fold levels of 32 wires for each
term. The clock gate wrapper is replaced by the flow's cell view ``flow/lib/cells/lanai_clock_gate.v``, one
``ICGx2_ASAP7_75t_L`` with its test enable on the wrapper's ``test_enable``.

Generic synthesis runs with ``-noabc`` and without the full-adder map, and
ABC then maps the whole design for delay against the 941 ps core period.
Mapping uses LVT and RVT cells only. SLVT is offered to timing repair after
placement, which is how the flow keeps it under the quarter of the cells that
the specification allows. Flops are mapped to ``DFFHQNx1``, which has the scan
twin ``SDFHx1``. ``DFFHQx4``, the negative-edge and the asynchronous flops are
kept out of mapping and repair because they have none. Registers are named
after the signal that they drive (``u_credit/balance[5]_reg``), so timing
reports point at RTL registers.

The top is synthesized with ``lanai_port`` as a black box, read from its RTL
ports, and ``fakeram7_256x256`` as a macro.

Buffer depth
------------

The architecture sizes the partition at about 26,000 cells and lets the
buffer depth move between 8 and 15 to reach it. We synthesized and placed
the partition at the four depths from one source tree (RTL of commit
``cd3f3fd``):

.. list-table::
   :header-rows: 1

   * - ``BUFFER_FLITS``
     - synthesized cells
     - synthesized area (um2)
     - placed cells
     - placed area (um2)
   * - 8
     - 56,306
     - 8,108
     - 57,323
     - 8,385
   * - 11
     - 59,720
     - 8,551
     - 60,822
     - 8,868
   * - 14
     - 61,771
     - 8,814
     - 62,469
     - 9,089
   * - 15
     - 62,062
     - 8,880
     - 62,942
     - 9,175

Each slot of the cut-through buffer costs about 800 placed cells, and even
the smallest depth is more than twice the estimate, so depth 8 comes nearest
26,000 cells and is the one we build. The run record (Runs, run 02) has the
timing of each depth. The rest of the size is the egress
buffer, the transmit and replay registers and the CRC trees, which the depth
does not touch. The synthesized netlist at depth 8 holds 4,733 buffers from ABC,
which the floorplan stage removes before it sizes the partition; placement
buffers the nets again where their loads lie.

Partition floorplan
-------------------

The partition is 86.5 um wide, so that with 4 um gaps it fills its 90.5 um
column (74.5 and 78.5 um up to run 19; the plan document's outline section
gives the reason for the change). Its core is inset 1.08 um from every edge, which leaves room for the
pins and for the wires that leave them. The core height holds the cell area
at 56% utilization in whole rows of 0.27 um. The area used is the
synthesized area times the growth that placement adds (``placed_area_growth``
in the setup, 1.10 from the first placement), because repair buffers and
sizing otherwise push the placed utilization to 62%.

For example, depth 8 gives 7,754 um2 once the ABC buffers are removed. With
the growth that is 8,529 um2, which at 56% over the 72.31 um core width
needed 210.6 um of rows, so 781 rows (210.87 um) and a die of 74.5 x 213.0 um
on the RTL and width of that time. The placed partition then came out at 55.0%.

**Pins.** The pin plan follows the plan document's floorplan section. Each
edge is filled by ``place_pin_row``, which spreads a list of pins evenly over
a span, shares the pins among the given layers in proportion to their free
tracks, and puts every pin on a track of its layer:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east or south to north
     - layers
   * - north, 80 um in the middle
     - ``fab_out_``, bank 0 ``rp_`` (``rp_addr0``, ``rp_ce[0]``,
       ``rp_we[0]``, ``rp_wdata[255:0]``, ``rp_rdata[255:0]``), the three
       clocks, bank 1 ``rp_`` in mirror order, ``fab_in_``
     - M3, M5
   * - south
     - ``phy_rx_`` in the west half, ``phy_tx_`` in the east half
     - M3, M5
   * - west
     - ``reg_in_`` at 70 to 78% of the height, then ``arb_``,
       ``test_mode``, ``scan_en`` and ``scan_in`` at 80 to 95%, and ``rst_``
       in the last 6 um
     - M4
   * - east
     - ``reg_out_`` at the heights of ``reg_in_``, then ``scan_out`` at 80 to
       86%
     - M4

The row needs 66 um on every second track, but it is spread wider, because
global routing overflowed in the band below a 66 um row (run 10): over 72 um
of the 74.5 um partition, and over 80 um since it is 86.5 um wide.
Each group of the north row gets its own share of the span, so the groups
never interleave. M5 tracks under the M5 supply straps are left free of pins,
so every M5 pin can drop straight into the core.

The side pins sit in the top fifth of the west and east edges, next to the
top's channel, because their wires leave through the gaps between partitions,
where the top has no rows for repeaters. With the side pins at 30 to 70% of
the height (up to run 26) the top drove them from the south strip up the
whole gap, 230 um of bare wire, and 30 buffer inputs at the channel reached
up to 584 ps of slew at SS.

**Power grid.** The cell rows have M1 and M2 rails. M5 straps (0.12 um wide,
5.4 um pitch) run north to south over them and M6 straps (0.288 um wide,
5.4 um pitch) east to west. The M6 straps are the partition's supply pins,
which the top's M7 straps join. Taps stand 25 um apart in every row, with
end caps at both ends, so every cell lies within the 30 um tap distance.

Top floorplan
-------------

The die is 728 um wide, eight columns of 90.5 um with 2 um at each edge
(632 um and 78.5 um columns up to run 19).
From south to north it holds a strip of rows 3 um high, the partition row, a
12 um channel, the SRAM strip of 84 um and a strip of at least 4 um, and its
height is the partition height plus about 104 um. The partitions step by
90.432 um, the column width rounded to the 0.144 um grid, so every gap
between them is 3.93 um. Both SRAMs of port k stand upright above the
channel, as a pair in the middle of the column with 6 um to each column
edge: bank 0 (``u_ram0``) mirrored about the y axis at the west, bank 1
(``u_ram1``) unmirrored 12 um east of it, so both have their M4 pins in the
channel between them, and every gap between the pairs of neighbouring
columns is 12 um. Macro origins are snapped to 0.144 um in x
and 0.192 um in y, so the partition's M3 to M6 pins and the SRAMs' M4 pins
land on the top's tracks.

Rows are cut 2 um either side of every macro. That takes them out of the
4 um gaps between partitions and leaves 8 um of rows in each SRAM pin
channel for the SRAM wires' buffers, and 8 um in each 12 um gap between the
SRAM pairs of neighbouring columns. Rows within 0.3 um of a macro's top or
bottom are cut too, because the SRAM edges lie off the row grid and a row
that straddles one fails the placement check. Every PHY pin of port k is placed at the
south edge straight below the partition pin that it feeds, in the
partition's order, and every fabric pin at the north edge above its
partition pin, on M5 and M7 across the SRAM strip. The clocks enter on M7 at
the northwest corner; the ring, reset, phase and test pins sit on the west
edge beside the channel, and the arbiter and scan pins above them, beside
the SRAM strip. Their wires reach the channel over the first SRAM, which
blocks only M1 to M4. Below the channel they shared partition 0's 4 um gap
with the partition's own west pins, and the router left 4 markers against the
partition's edge (run 18).

The top grid has M1 and M2 rails, M5 straps every 5.4 um, M6 straps every
2.7 um, so that the 3 um and 4 um strips each get a pair, and M7 straps
(0.544 um wide, 10.8 um pitch) over the whole die. The M7 straps join the
partitions' M6 pins. Over each SRAM a grid of M5 straps crosses its M4 supply
pins. The vias from M6 to M7 use a cut pitch of 0.078 um, which the rule
deck's V6 spacing needs.

Placement
---------

Signals route on M2 to M6 in the partition and M2 to M7 at the top.
Placement runs in two stages. The global stage spreads the cells with
timing-driven global placement, which buffers and sizes for slew,
capacitance and fanout as it goes, and then legalizes them with detailed
placement. In the partition every cell keeps one free site on each side in
both placers (``placement_pad_sites``, set again by every stage that loads a
database, since the padding is not stored in it), to leave room for pin
access; the global density is 0.72 to match (run 28). It checks the legal
placement and the supplies and writes ``3_1_global.odb``. The placement stage starts from that database. It repairs
slew, capacitance and fanout on placement parasitics, repairs setup over every
violating endpoint, and legalizes again with mirroring. The top first adds a
buffer at every top-level port, as the sign-off port check needs. The
partition leaves its port buffers to global route: run 34 added a BUFx4 beside
the pin of each of 1,151 ports whose net reached a cell other than a buffer,
at this stage, and global routing overflowed by 2,135 under the north and
south pin rows, where run 33 without them had none.
``test_mode`` is buffered by hand because ``buffer_ports`` skips an input held
by case analysis. Clocks are ideal in both stages, and clock wires are
estimated on M5 (M6 at the top, where they route on M6 and M7) rather than at
the platform's average of 51 ohm/um, which overstates them.

Both stages write the 20 worst paths of every group, setup and hold
(``3_1_global.timing.rpt``, ``3_place.timing.rpt``), and WNS, TNS and hold by
path kind (``.summary.rpt``). The placement stage adds ``3_place.cells.rpt``
(placed cells and the SLVT share) and the cell usage by master.

The legalized global placement is what a quick check of the partition needs:
``make global-place-lanai_port`` runs synthesis, floorplan and the global
stage with every stop listed under Constraints. Its database is legal, so the
floorplan check (``CHECK_DB=build/lanai_port/3_1_global.odb``) and
``signoff run signoff/lanai_port.toml --early build/lanai_port/3_1_global.odb``
both read it. On four threads, with other runs on the machine, the three stages
of the partition took 13.7 minutes (339 s, 111 s and 370 s) to 17.4 minutes
(403 s, 132 s and 510 s). Global placement itself is about 250 s of the global
stage, and its two supply checks take another 130 s, because
``check_power_grid`` is slow once timing is loaded. The placement stage adds
230 to 350 s, mostly in setup repair.

Scan
----

Synthesis maps every register to ``DFFHQNx1`` to ``x3``. The floorplan stage
swaps each for the ``SDFH`` of the same drive and threshold flavor by
database edits (``flow/lib/scan_swap.tcl``), with ``SE`` on ``scan_en``, and
stops on any other flop type. The global stage stitches the chains by
location right after global placement (``flow/lib/scan_stitch.tcl``), so that
legalization and repair see the chain nets.

In the partition the flops are cut into four bands of equal count by height,
and each band is walked in rows of ten placement rows, west to east and back.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``; the tie cell that held
``scan_out[i]`` low in the RTL is removed. At the top, chain 4k+i passes
partition k's chain i, and the top's own flops (167) are stitched into the
chains of port 0, as the plan has them. They are shared among its four
chains, between partition 0's ``scan_out`` pins and the port buffers of
``scan_out[0]`` to ``scan_out[3]``, with the ring side's flops first and each
group taken east to west. In run 26, 127 of the 167 stood nearest port 0's
column and 32 nearest port 1's, so only a few hops run far east.
Every partition's ``scan_in`` is then driven by its own ``scan_in`` port, as
in the RTL, and only the ``scan_out`` ports of port 0 see the top's flops.
Runs 20 to 26 shared the top's flops among the nearest partition's chains
instead (13 chains), which the plan does not allow. No chain ends on a synchronizer's first stage
(``stage1_reg``): such a flop is moved back in its chain. ``SDFH`` has only
``QN``, so every flop inverts the chain once. Each level writes
``scan_chains.txt`` (chain, ports, flops, inversions), which the scan flush
simulation reads, and ``scan_chains.order`` with the flops in chain order.

Once the partition's trees are built, the clock stage orders each chain
again, before any repair. A chain keeps its flops, its first flop and its
last, and its interior is grouped by clock leaf net. The next branch taken
is the nearest one among the branches whose median latency is within 3 ps
of the latest branch left, and within a branch the flops are taken nearest
first. A hop inside a branch shares the whole clock path, and a hop between
branches meets a capture clock at most 3 ps later than its launch. Buffers
that placement had put on the old chain nets and that now drive nothing are
removed. The new order is written to ``4_cts.scan.order``.

Before the chains are ordered, a register clock pin of the partition more
than 50 um from its leaf buffer moves to the nearest leaf of the same clock
root if that one is at most half as far (``reattach_far_clock_sinks``, the
step that the ECO also runs); run 34 moved one.

The trees and the new chains are written to ``4_1_tree.odb``, and the
clock stage's setup and hold repair runs on that database in a second
session. In run 27, ``repair_design`` in the session that had built the trees
and reordered the chains stopped with signal 11 inside the timer's network
(``dbNetwork::net``), and on the same database read into a new session it ran
clean.

In run 11, with the chains in placement order, hold repair after the tree
added 10,327 buffers, 5,945 of them on ``SI`` paths. Run 13 took the
branches strictly latest first, which held every hop between branches by
itself and cut the hold buffers to 2,976, but made a long hop at nearly
every branch: the chains grew from 16 mm in placement order to 69 mm. On
run 13's trees the 3 ps window gives 41 mm, with 872 scan inputs under the
hold margin instead of 367. Most hold buffers guard the partition's data
inputs, whose minimum input delay is zero from the mean clock arrival.

The flow's functional variant of the constraints times the ``SI`` paths only
for hold. At the top it also cuts setup to ``SI`` pins, to the partitions'
``scan_in`` pins and to and from the scan ports, and hold between ring and
the core clocks, because at functional speed the top's chains would be
repaired as if they were real paths across the die. Sign-off holds
``scan_en`` at 0 in functional mode and times the chains on the 10 ns scan
clock in shift mode.

Clock trees
-----------

In the partition ``clk_core``, ``clk_half`` and ``clk_quarter`` enter side by
side in the middle of the north edge. Each gets its own tree of LVT buffers
(``BUFx4`` to ``BUFx12f``). The tree builder gives the clock gates a tree of
their own, in clusters of up to eight gates within 30 um, and builds a tree
with ``BUFx12f`` leaves behind each gate and for the ungated registers, with
cluster sizes of its own choice. It buffers long clock wires, such as the
150 um from the pins to the roots in the middle of the partition, and may
take SLVT buffers there, as repair does (one each on core and quarter in
run 19). It then pads every branch with delay buffers up to the latest
branch behind a gate, so that branch sets the insertion delay of the domain. With its default
clusters of four gates within 50 um the gates' tree had four levels instead
of three, and core's median register latency at the slow corner was 408 ps
instead of 339 ps (run 19).

The builder judges its padding by its own delay model, which missed by up to
57 ps on run 22's placement, so the clock stage measures every core branch
again with the flow's parasitics and brings it within 30 ps of core's median
register latency. It takes out the builder's delay buffers, from the root
down, ahead of branches that reach above that window, as long as their latest
register stays at or above the median. It then puts a ``BUFx12f`` ahead of the
highest clock cell whose registers all lie at or below the median, for every
branch that reaches below the window, and repeats this until no branch
qualifies. On run 22's placement this took out 2 delay buffers and added 80,
and core's spread at the slow corner fell from 101 to 59 ps (run 23).

Core has about 10,000 registers, 8,300 of them behind its clock gates, half
about 1,000 and quarter about 80, so the core tree is the deepest and reached
its registers about 190 ps after half's in the first trial. Every crossing
between core and a divided clock then lost that much hold margin. The clock
stage therefore puts a chain of ``BUFx4`` cells at the ``clk_half`` and
``clk_quarter`` pins and adds one at a time until the median register
latency of each is within 12 ps of core's (seven for half and five for
quarter in run 19).

At the top, ``clk_core`` enters at the northwest corner. Five ``BUFx12f``
trunk buffers, in equal steps along the wire (85 um on the 728 um die), take
it along the north strip and down the SRAM pin channel of column 3 to the
generator, whose three gates and the three reset registers stand in the
middle of the channel. Each gate drives a ``BUFx16f`` root buffer beside it,
which feeds the same tree for core, half and quarter in the channel: two
``BUFx16f`` at the middles of the west and east halves, four ``BUFx16f`` at the
middles of the column pairs, and a ``BUFx12f`` tap at the middle of each
column, which drives the partition's clock pin. Until run 30 the tree had no
pair level: each half's buffer drove four taps, the outer ones 1.5 column
pitches away and the inner ones 0.5, and the partitions in columns 0, 3, 4
and 7 were clocked about 40 ps after the others at FF. With the pair level
the 24 partition clock pins lay within 10.2 ps of each other at FF after the
tree (run 31). A tap whose pin is more than 12 ps ahead of the latest then
gets SLVT delay buffers ahead of it; with a window of 4 ps, less than one
delay buffer's step, each round's overshoot made a new latest pin, and six
rounds added 30 ps to every pin without narrowing the spread. Half's
tap also drives a buffer in the column's SRAM pin channel for the two SRAM
clock pins. The three trees use the same cells at the same places, eight rows
(2.16 um) apart, so core, half and quarter reach each partition together.
Until run 31 they stood one row apart, and the router laid their M6 wires on
neighbouring tracks: half's, in the middle, had twice the coupling
capacitance of the others (62.3 fF on its root net against 30.1 and 31.4 fF,
SS extraction of run 31), and its pins were clocked 48 ps after core's at SS
and 21 ps at FF. That holds
only on the same layers, so the top's clock layers are M6 and M7. The router
gives them to the clock nets that reach no register clock pin, which are the
trunk, the roots, the level-one nets and the delay chains. Left to choose
from M4 up, it had put most of the trunk and the half and quarter trees on
M4, where the wire has 1.7 times the resistance of M6, and core's root net on
M6. Half and quarter then reached their taps 21 to 32 ps after core at FF, and
the partitions' core pins 48 ps later at SS than on M6 and M7 (runs 20 and
24). The clock stage estimates its clock wires on M6. The top's
own registers hang from a local buffer at their nearest tap, and only those
nets and the ring clock get trees from the tree builder. A leaf buffer of
those trees that stands more than 10 um from the middle of its registers is
moved there, to shorten the leaf wires. In run 18 the ring hub's registers
reached 73.8 ps of clock slew at TT, against sign-off's 60 ps.

Each local buffer and SRAM buffer then gets a chain of SLVT delay buffers,
until its registers meet the partitions' registers at the fast corner: the
partition pins' median arrival plus the partition's mean register latency
behind that pin, from the abstract's latency file. Until run 30 the stage took
the midpoint of the timing model's clock tree paths instead, from models
written without wire parasitics, which stood 87 ps short at FF, and flat
across both levels the top's registers and SRAMs were clocked 190 to 250 ps
before the partitions' registers at SS (run 30). The
SRAMs are matched 60 ps ahead of them. Level with the partitions, their
inputs had almost no hold to spare: run 18's shift-mode repair added 11,581
buffers, and sign-off found ``rp_addr`` into ``addr_in`` 13.5 ps short at FF.
With the lead, run 20 added 239 and had 77.8 ps on ``addr_in`` at FF at
global route, while the read data into the partitions kept 34.5 ps of hold at
SS. The generator's registers, behind a chain of 20 delay buffers from the
trunk's end, are matched 25 ps ahead of the partitions' registers at the slow
corner instead, because their paths that bind are the setups of the reset
into every partition and of the gate enables. Their chain grows 1.58 times
from FF to SS and the partitions' path 1.45 times, so in run 20, matched at
FF, they stood 24 ps behind at SS and ``rst_core_n`` missed setup into
partition 0. With both corners in one session a generated clock takes the
fast corner's early and the slow corner's late source latency at every
corner, so the match at SS compares late arrivals. The clock buffers are
legalized once and then fixed. The reset registers stay free to move,
because repair upsizes them beside the generator's delay chain.

After the trees are built, the constraints are read again with
``clock_tree_built`` set, so that port budgets count from the mean clock
arrival at the registers, and the stage repairs slew, setup at the slow
corner and hold at the fast corner, with the margins and utilization limit of
``flow/LEVEL/repair.tcl``.

Routing and GDS
---------------

Global routing holds back 0.45 of the capacity of M2, 0.15 of M3 to M5 and
0.25 of M6 in the partition (``flow/LEVEL/route.tcl``; run 28 held back 0.25
of M3 and overflowed under the north pin row), repairs slew and setup on its
parasitics, routes the changed nets again, and repairs antennas with diodes.
The partition keeps 20% of slew and load and 20 ps of setup in hand at this
stage, and repairs hold again on global-route parasitics with the clock
stage's 12 ps margin (``grt_design_margin``, ``grt_setup_margin`` and
``grt_hold_margin`` in ``flow/lanai_port/route.tcl``). Run 33's routed
partition, with no repair of that kind, read setup -47.6 ps and hold -38.0 ps
at sign-off against +5.1 ps and -47.5 ps at global route, and every fix had
needed the ECO, which routes the whole partition again. Hold repair on
global-route parasitics had run for over 20 minutes without finishing in run
11; on run 33's global route it took 430 s (498 buffers, -25.3 to +12.0 ps).

Before that repair the partition runs two of the ECO's steps on its first
global route (``edit_after_global_route`` in ``flow/lanai_port/route.tcl``,
with the procedures of ``flow/lib/eco_partition.tcl``). It removes the hold
buffers in excess where setup misses, and gives every port that meets logic
with no buffer a BUFx4 of its own, placed at that logic. The block is then
legalized and routed globally again, since incremental global routing can't
take up a removed buffer (GRT-0703). In run 37 this removed 10 of the 29 hold
buffers under 20 ps of setup and added 594 port buffers. After the stage's
repair and its last routing, 59 gcells overflowed, most of them at the
north-east corner, where run 34 had 263 in 183 gcells, 143 of them under
the north pin row. Setup read -8.7 ps and hold +2.5 ps on that routing,
against run 34's -53.6 and +5.1 ps.
The top keeps 30% of slew and load and 30 ps of setup in hand at global
route (``flow/lanai_slr/route.tcl``). Global routing estimates its long wires
well short of extraction: in run 37 a fabric input reached partition 7
through 22.7 fF and 48.4 ps of wire at global route and through 30.0 fF and
83.4 ps at sign-off, and the reset wire to ``rst_core_q_reg`` reached 441 ps
of slew. With the margins, run 38's global route buffered 26 nets and sized
696 cells, and the routed top read setup -41.2 ps where run 37's had read
-49.1 ps. The top repairs hold after the tree only, and leaves what routing moves to
the ECO stage on the routed database. Detailed routing uses M2 up to M6 in the
partition and M7 at the top, with up to three rounds of antenna repair. The
partition needs the router's schedule well past its third pass: run 29 left
6,850 violations after the third pass and none after the twelfth.
Fillers and decaps go in last.

The ECO stage extracts the routed database with the kit's RC rules, reads
the result into the slow and the fast corner separately, and repairs hold
(margin ``eco_hold_margin``) and then setup. Setup is repaired by sizing,
threshold swaps and load splitting only, because rebuffering builds trees
from global routes and stopped on the partition (run 17). Setup keeps
15 ps in hand in the partition and 25 ps at the top (``eco_setup_margin``). The ECO reads the
extracted parasitics before the constraints, because the port budgets count
from the register nearest the mean clock arrival when the constraints are
read, and an input delay with a reference pin can't be set again in one
session: read the other way round, on run 34's routed partition, the
reference sat 22.7 ps early on the real wires and the ECO read setup
-94.0 ps where sign-off read -116.8 ps (run 35); with the wires first it
reads -117.2 ps (run 36). The nets that repair changes have no wires in that
session (wire load models): with placement estimates loaded ahead of the
extracted wires, buffer removal stopped on EST-0104. The clock stage and
global route still read the constraints before their estimates, which put
run 34's input hold buffers on the fabric inputs (run 35). Global route and
the ECO take out those that they find in excess. A level's
``repair_other_modes`` then repairs shift-mode hold in a session of its own
with the shift constraints (``flow/lib/shift_hold.tcl``), at both levels.
At the top it first repairs slew and load on the extracted parasitics with
30% of each in hand, and setup again by sizing: the reset ports' buffers
drive wires of up to 306 um to the reset registers at the root, which the
estimates before routing kept under the slew limit and extraction did not
(534.1 ps at ``rst_core_q_reg/D`` in run 29).
In the partition, a level hook ``repair_before_timing`` runs ahead of hold
repair (``flow/lanai_port/eco.tcl``). A register clock pin more than 55 um
from the driver of its leaf net gets a clock buffer of its own halfway along
the wire: in run 37 the clock tree left ``half_rst_n_reg`` 64 um from its
leaf buffer, whose 12 other sinks lie about 60 um to the north, and sign-off
read 68.95 ps of clock slew there at TT against 60 ps. Slew and load are
then repaired with 30% in hand (run 38: 122 buffers on 115 nets and 10 cells
resized, where sign-off had found 13 pins over the limit). The removal of
hold buffers in excess and the port buffers at their logic, which the
partition's ECO made in run 36, run at global route since run 37
(``flow/lib/eco_partition.tcl``), so the ECO removes no cell. On run 37's
routed partition the ECO then added 10 hold buffers and took setup from
-59.2 ps to +15.1 ps by sizing 330 cells, 265 of them threshold swaps
(run 38). Nets that a hook reconnects without moving a cell are routed
again with the others.

Cells that were already placed are locked during legalization, so only new
and resized cells move. Every net of a new, resized or moved cell loses its
wires and is routed again by incremental global routing, which goes on with
remaining overflow as the level's global routing does, and then in detail
from the existing wires. The router takes the access points of every cell
again first (``pin_access``): routed on from those that the global route
stage had stored, the first pass of run 38's partition ECO stopped with
DRT-1231 at ``u_rx/crc[9]_reg/SE``, as run 30's had at another scan enable
pin. The first passes cost what a full route's do: on run 37's partition,
with 958 changed nets, the first pass took about 25 minutes and left 35,299
violations and the second about 37 minutes and 9,807, against 33,025 and
8,457 in the partition's own route (run 38, stopped in the third pass). On
the top, 2,004 changed nets were routed clean in eight passes and 31
minutes (run 38). A level that sets ``eco_reroute_all`` removes
every signal wire and routes the block afresh, globally with the level's own
settings and then in detail. Neither level does so now. Routed afresh in
run 37, the top read setup -99.2 ps after its ECO where it had read -49.1 ps
before it, because the slew buffers on the reset wire had been sized on
nets that the ECO could only estimate, and two BUFx2 then drove 20.5 fF each
on the new route (85.3 and 123.4 ps). Routed afresh in run 36, the partition
had not finished after five hours. Incremental global routing can't take up
a removed buffer (GRT-0703, no segment of the routes read back from the
database reaches the pin of the joined net, run 36).

A level that sets ``eco_hold_corners`` repairs hold with those views alone, in
a session of its own for each mode. The top sets the fast views: with the slow
and fast views in one session, the clocks that the generator's gates divide
take the slow corner's latency up to the gates at the fast corner too, and an
ECO read -127.6 ps of functional hold where sign-off, one corner a run, found
-6.2 ps, and added 18,877 hold buffers (run 30). The partition, which divides
no clock, keeps both views in the ECO's own session. ``ROUTE_END_ITER`` limits the detailed router's
passes in the routing stage and ``ECO_ROUTE_END_ITER`` after the ECO (64 by
default). The top's final stage takes its ECO's database and the partition's takes its
routed database, because the partition's ECO route still takes about as
long as its own route. ``FINAL_FROM=5_route`` skips the top's ECO, and
``FINAL_FROM_lanai_port=5_3_eco`` takes the partition's.
With fewer passes they give a database that is routed but not clean, on
which sign-off lists every class of finding early. The final stage gives each port's net the port's name and then writes the
database, DEF and netlist. The Verilog writer takes the net named like a port
as the port's wire, and the partition's port buffers leave that name on the
logic's side of the buffer: run 37's first netlist drove 591 nets from both a
port and its buffer, and sign-off's structure and equiv checks failed on it.
The stage swaps the two nets' names (594 ports in run 37), and it stops if
a port's net still carries another name or a signal net has no wiring.
``flow/lib/gds.sh`` then streams the DEF with KLayout and merges the
kit's cell GDS (and the partition's GDS at the top). The kit has no GDS for
the replay SRAM, so its cell stays empty in the stream, as in the kit's own
designs.

Partition abstract
------------------

``make abstract-lanai_port`` writes the partition's LEF and one timing model
per corner from a partition stage (``ABSTRACT_STAGE``, the final database by
default) into the partition's build folder, with the partition's constraints
and without input drivers. The top's ECO, its final stage and sign-off read
that abstract. The top's layout stages, from the floorplan to the detailed
route, read the abstract that ``make layout-abstract-lanai_port`` writes from
the partition's global route (``LAYOUT_ABSTRACT_STAGE``) into
``abstract-5_1_grt`` in the same folder, so that the top can be laid out while
the partition is in detailed routing, which takes about three hours. The LEF
is the same at every stage after the floorplan, because every layer up to M6
is taken whole. In run 37 the top, laid out that way, routed clean in eight
passes (1,750 s) while the partition routed.

A placed partition has ideal clocks, but the model writer still measures its unbuffered clock nets and states them as the
cell's clock tree path (353 ps on ``clk_core`` at the slow corner). The top,
also with ideal clocks, takes that path off every clock-to-output arc, so
that ``phy_tx_valid[0]``, which leaves the partition 245 ps after the clock,
read -108 ps. Until the partition has a clock tree, the abstract stage sets
the stated clock tree paths to zero and stops if it finds none.

From the routed database (``6_final``) the abstract stage extracts the wires
with the kit's rules and via resistances (``extract_spef`` in
``flow/lib/common.tcl``) and reads the SPEF back before it writes the model.
Until run 31 it extracted without reading the result, so the models were
timed without wire parasitics: run 29's views put the core registers' mean
clock latency at 93.9 ps at the fast corner, where sign-off's parasitics give
182.2 ps, and the top, timed against those views, met setup and hold that
flat timing across both levels missed (run 30). The technology LEF gives the
cut layers no resistance, so every extraction in the flow first sets the
platform's via resistances (``setRC.tcl``) on them, as sign-off does; with
both, the ECO's extracted setup and hold on run 29's partition (-42.2 and
-8.4 ps) equal sign-off's.

Once the partition has its clock tree, the abstract stage also writes each
clock port's mean register latency at its corner
(``lanai_port_CORNER.latency``, ``flow/lib/clock_latency.tcl``), which the
top's clock stage balances against. On run 29's partition: 182.2 / 187.1 /
179.8 ps behind ``clk_core`` / ``clk_half`` / ``clk_quarter`` at FF and 274.2 /
318.0 / 298.0 ps at SS. The timing model's own clock tree paths give only the
extremes (148.0 to 221.2 ps on ``clk_core`` at FF with the parasitics read,
75.5 to 115.9 ps without), and the top took their midpoint until run 31.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database and the level's
settings and lists every miss:

.. code-block:: text

   BLOCK=lanai_port openroad -no_init -exit scripts/check_floorplan.tcl
   BLOCK=lanai_slr CHECK_DB=build/lanai_slr/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

It checks that every instance is placed, the utilization of the rows (56%
within 2 points in the partition), the die width, the routing layer limit
stored in the database and that no supply shape or pin lies above it (M6 in
the partition, M7 at the top), and that every port has a pin. In the
partition it checks the core inset, that every cell is inside the core, the
edge and layers of every pin group, the order of the north row groups and of
the PHY groups, the PHY halves and that ``reg_out_`` pins match the heights of
``reg_in_``. At the top it checks the width, position and gaps of the eight
partitions, bank 0 ``MY`` and bank 1 ``R0`` with the 12 um channel between
them, that no row crosses a macro or a partition gap, the pin edges, the
clock pins at the northwest corner and that every PHY and fabric pin lies in
its port's column. It also checks that every flop is a scan flop, follows each
chain from ``scan_in`` through ``SI`` pins, buffers, inverters and, at the
top, through each partition from its ``scan_in`` to its ``scan_out`` pin of
the same index, to a ``scan_out`` port, counts the chains (4 in the
partition, 32 at the top) and the flops on them, and fails a chain that ends
on a synchronizer's first stage. With one ``SI`` pin disconnected in a
scratch copy of the stitched partition the check reports
``MISS every scan chain reaches a scan_out pin (1 broken, first scan_in[1])``
and ``MISS 10494 of 11190 scan flops on the chains``, and fails.

The placed partition at depth 8 passed all 20 checks of the time. To see the check fail,
we moved one pin of that database, ``fab_in_valid[0]``, to x = 5 um on the
north edge with ``place_pin``, wrote it to a scratch database and ran the
check on it:

.. code-block:: text

   MISS  fab_in_ after bank 1 rp_ along x (58.69 < 5.00)
   check_floorplan lanai_port: 19 passed, 1 missed
   check_floorplan: FAIL

It exits with status 1 in that case. Run on the floorplan database of a
partition, before its cells are placed, it fails on the unplaced cells, the
utilization and the cells outside the core.

At the top, ``make floorplan-check-lanai_slr`` (``scripts/check_strap_clearance.tcl``)
measures on the floorplan database the gap between each partition's north and
south pin rows and the nearest supply shape of the top on M3 to M6, because the
M6 straps keep their 2.7 um pitch whatever the partition's height. It fails below
0.24 um, which leaves a pin's wire one M6 track with wide-metal spacing to the
partition's obstruction and to the strap, and it fails when it finds nothing to
measure. Against run 34's partition every north row reads 0.415 um and every
south row 0.349 um. Against run 33's partition all eight north rows fail:

.. code-block:: text

   MISS  g_port[0].u_port north row at y 230.142: VDD M6 at 230.310, 0.168 um, at least 0.24
   check_strap_clearance: 8 passed, 8 missed
   check_strap_clearance: FAIL
