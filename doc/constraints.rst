Lanai-SLR timing constraints
============================

Each level has one SDC, ``constraints/lanai_slr.sdc`` for the top and
``constraints/lanai_port.sdc`` for the port partition. Both are written in
ps and fF, as the ASAP7 libraries are, and both serve the two modes, which
the variable ``SIGNOFF_MODE`` selects (``func`` by default, or ``shift``).
Sign-off reads them once for each mode and corner on the flat layout. The
flow reads the same files with the variable ``TEST_CONTROLS_FREE`` set to 1,
which leaves some test controls free (see Modes).

Clocks
------

The top has one functional clock pin for the block, ``clk_core``, and the
asynchronous ring clock. Half and quarter are core passed through the
generator's clock gates (design plan, section Clocks), so we create them as
generated clocks of ``core`` on the gate outputs. A divided clock is high
for core's high phase once every two or four core cycles, which is what
``-edges {1 2 5}`` and ``-edges {1 2 9}`` describe. After synthesis each
gate is one ICG cell inside ``u_clock_gen/u_gate_half`` or
``u_clock_gen/u_gate_quarter``. The SDC finds it by instance name and cell
type, in a flat netlist or a hierarchical one, and stops with an error if
it does not find exactly one.

The partition receives the three clocks on its own pins and does not see the
gates. Its SDC creates ``half`` and ``quarter`` on ``clk_half`` and
``clk_quarter`` as clocks with the waveform that those edges give (rising at
0, falling at 470.5 ps, periods of 1882 and 3764 ps). Inside the partition
there is no path from ``clk_core`` to those pins, so generated clocks there
leave OpenSTA without a source latency once clocks are propagated (STA-1062).
Clocks on one time base are related, so every path among the three is still
timed at its real edge relation.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - top source
     - partition source
     - period
     - setup / hold uncertainty
   * - ``core``
     - func
     - ``clk_core``
     - ``clk_core``
     - 941 ps
     - 30 / 8 ps
   * - ``half``
     - func
     - output of ``u_gate_half``, edges 1 2 5 of core
     - ``clk_half``, edges 1 2 5 of core
     - 1,882 ps
     - 50 / 8 ps
   * - ``quarter``
     - func
     - output of ``u_gate_quarter``, edges 1 2 9 of core
     - ``clk_quarter``, edges 1 2 9 of core
     - 3,764 ps
     - 90 / 8 ps
   * - ``ring``
     - func
     - ``clk_ring``
     - none
     - 5,000 ps
     - 150 / 8 ps
   * - ``scan``
     - shift
     - ``clk_core``
     - ``clk_core``, ``clk_half``, ``clk_quarter``
     - 10,000 ps
     - 150 / 8 ps

In the partition's functional constraints, paths between ``core`` and
``half`` or ``quarter``, each way, carry 38 ps of hold uncertainty in place of
8 ps. The three pins are reached through separate trees from the top's three
clock gates, so the top leaves some of its own mismatch between them, and the
5% derates apply to each tree on its own past the gates. Flat across both
levels, a core register's clock met a half register's 70 ps closer than the
partition alone showed (run 31's top on run 29's partition, hold -72.8 ps at
SS from ``u_tx`` ``pack.stage_data`` to ``rp_wdata``, +16.7 ps in the
partition's own sign-off). The extra 30 ps are the partition's share of that
gap; the top's share is in matching its trees (see the flow notes). The
specification's hold uncertainty of 8 ps is a least value, which this meets.

Every path among core, half and quarter is timed at its real edge
relation. A path from core to half, for example, is launched at any core
edge and captured at the next half edge, so the timer checks it over one
core period, which is the case the RTL has to meet when it does not hold
the data. There is no false path, clock group or multicycle path among these
clocks. A multicycle path would need RTL that holds the data and a testbench
assertion that checks it, and none is written yet.

Once the flow has built the clock tree it sets ``clock_tree_built``, and
the SDC then propagates every clock.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are held at 0 by case
analysis. At the top ``test_mode`` at 0 also selects ``clk_ring`` at the
ring clock mux, so the hub's ring side is clocked by ``ring`` alone.

In shift mode both are held at 1. The generator's gates then pass core to
every domain, the ring mux puts core on the ring side, and one clock,
``scan``, drives every flop. At the partition ``scan`` is created on all
three clock pins, since all three carry core in test mode.

The flow's variant leaves ``scan_en`` free in both modes, and ``test_mode``
free in shift mode. OpenSTA passes no rising edge through an ICG cell whose
``ENA`` or ``SE`` pin is held at 1, so with the controls held the flow would
leave every gated register untimed in shift mode and repair no hold there.
At the top the variant keeps ``test_mode`` at 0 in functional mode, because
a free ``test_mode`` would put core and ring together on the hub's ring
side. In functional mode the variant also holds ``test_mode`` at 0 at the
partition, since it is a static pin, and cuts setup from ``scan_en`` (see
Exceptions). The same timer behaviour is why the generator's core
gate takes its enable from a register (``core_enable``, low only while
``scan_en`` shifts in test mode) rather than a tie. With a tied enable the
timer passes no edge through the gate, and the core domain would be timed
from the gate output without the trunk and gate delays that half and
quarter carry (about 240 ps in the first top tree). The top also creates
``core_gated`` on that gate's output, a generated clock of core divided by
one, so that the registers behind the gate are reported apart from the
divider counter in front of it.

Port budgets at the top
-----------------------

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``. Before the clock tree that
gives the clock alone, and after it a reference pin at the register nearest
the mean. Minimum delays are 0 throughout, so every port keeps its hold
check.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - output load
   * - ``phy_*``
     - core
     - 375 ps
     - 5 fF
   * - ``fab_*``
     - core
     - 515 ps
     - 20 fF
   * - ``arb_*``
     - quarter
     - 1,880 ps
     - 10 fF
   * - ``ring_*``, ``rst_ring_n``
     - ring
     - 2,250 ps
     - 10 fF
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``, ``quarter_phase``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - core
     - 470 ps
     - 10 fF
   * - every port, shift mode
     - scan
     - 5,000 ps
     - 10 fF

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_L``. In shift
mode the PHY outputs take the common 10 fF.

Partition port budgets
----------------------

The top puts a buffer at every port and runs a wire from it to the
partition's pin. Both are outside the partition, so the partition's input
delay is the top's budget plus that buffer and wire, and its output delay
likewise. This assumes that the top's clock tree brings the partition's
registers to the mean arrival of the top's own registers, which the skew
target of 100 ps within a domain asks for anyway.

We estimated the buffer and the wire at the slow corner (SS, 0.63 V,
100 C) with the 5% derate. OpenSTA on the LVT Liberty gives these delays
for ``BUFx4_ASAP7_75t_L`` driven by the same buffer:

.. list-table::
   :header-rows: 1

   * - load
     - 5 fF
     - 10 fF
     - 20 fF
     - 40 fF
   * - delay
     - 40 ps
     - 46 ps
     - 57 ps
     - 83 ps

For wires we take M5 from the platform's RC table, 19.3 ohm and 0.172 fF per
um. A run of 100 um then has 1.9 kohm and 17 fF and adds about 17 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - what lies outside the partition
     - outside delay
     - top budget
     - partition budget
     - partition share of the period
   * - ``phy_*``
     - the port buffer in the south strip, about 10 um of wire
     - 40 ps, 42 ps derated
     - 375 ps
     - 420 ps
     - 491 ps
   * - ``fab_*``
     - the port buffer in the north strip, about 100 um of wire across the
       channel and the replay strip
     - 57 + 17 ps, 78 ps derated
     - 515 ps
     - 595 ps
     - 316 ps
   * - ``arb_*``
     - the port buffer on the west edge and about 560 um to port 7, in four
       segments of 140 um with a buffer each (62 + 32 ps a segment)
     - 46 + 4 x 94 ps, 443 ps derated
     - 1,880 ps
     - 2,330 ps
     - 1,344 ps
   * - ``rst_*``
     - the top's reset register (clock to output about 55 ps derated) and up
       to 320 um of buffered wire, about 260 ps derated
     - 315 ps
     - registered at the top
     - 320 ps
     - 591 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the top's test pins and up to 320 um of buffered wire, about 260 ps
       derated; in functional mode ``test_mode`` is held at 0 by case
       analysis, in the flow as well, because it is a static pin
     - 260 ps
     - 470 ps at the pins
     - 470 ps
     - 441 ps
   * - every port, shift mode
     - as ``arb_*``, the longest run
     - 443 ps
     - 5,000 ps
     - 5,450 ps
     - 4,400 ps

The share is the period less the uncertainty and the budget. The fabric
ports keep the least, 316 ps, which is enough because every partition output
comes straight from a flip-flop and every input goes into one with little
logic ahead of it.

Two interfaces have no top-level budget. The register chain runs from one
partition to the next, and from port 7 back to the hub. We split the quarter
cycle less its uncertainty (3,674 ps) in three equal parts, one for the
sending partition, one for the wire and buffers between, and one for the
receiving partition, which gives a budget of 2,450 ps on ``reg_*`` at both
ends. The replay SRAM ports are timed against the SRAM's own Liberty view,
which has only a typical corner and gets the 10% derate:

.. list-table::
   :header-rows: 1

   * - ports
     - outside the partition
     - partition budget
   * - ``rp_addr*``, ``rp_ce``, ``rp_we``, ``rp_wdata``
     - SRAM setup 50 ps (55 derated), 100 um of wire (18 ps), about five
       hold buffers at the SRAM pins (75 ps), 100 ps of skew between the
       partition's registers and the SRAM's clock pin, and 50 ps of margin
     - 300 ps
   * - ``rp_rdata``
     - SRAM clock to output 218 ps (240 derated), 100 um of wire (18 ps),
       100 ps of skew and 50 ps of margin
     - 410 ps

Every minimum input delay is 0 except on ``rp_rdata``, whose read data leaves
the SRAM no sooner than its clock to output less the 10% derate of a
typical-only view (196 ps) and the 100 ps of skew allowed between the SRAM's
clock pin and the partition's registers. Its minimum is 90 ps. With 0 the
flow put hold buffers on all 512 read data inputs in the north band, where
global routing already overflows (run 10). The bound holds in shift mode too,
where the scan clock reaches the SRAMs through the same half-rate tree, so
``rp_rdata`` keeps its 90 ps minimum against the scan clock's mean arrival.
That mean is taken over all the partition's registers, which the registers
behind ``clk_half`` follow by about 70 ps at SS (run 29), so the functional
bound is the lower one. With a minimum of 0 in shift mode, run 29's sign-off
read -80.6 ps of hold at the read data, and the partition's ECO added 1,840
buffers on those inputs; with 90 ps it added 302 shift-mode hold buffers in
all (run 31). The partition's sign-off configuration declares the same budget
for ``rp_rdata`` in shift mode (0.090 to 5.450 ns); without it sign-off's sdc
check failed the 512 inputs against the shift-mode budget of every other port.

Loads follow the wire to the top's first buffer: 5 fF on PHY outputs, 20 fF
on fabric and SRAM outputs, 25 fF on arbiter outputs (a 140 um segment) and
10 fF elsewhere. The partition's sign-off configuration holds its SDC to
these budgets.

For writing the partition's timing views the flow sets ``PORT_DRIVERS`` to
0, which drops the input drivers. A driver on the clock pins would
otherwise be counted into every arc of the view.

Derates
-------

Cells and nets are derated by 5%, early and late, at every corner. The
replay SRAM has only a typical view, so the top derates its cell by 10%.

Exceptions
----------

Every exception in the SDCs has its reason written beside it. This section
gives the same reasons in full.

.. list-table::
   :header-rows: 1

   * - exception
     - level and mode
     - reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - both levels, func
     - the functional mode runs with test mode and scan shift off, and
       ``test_mode`` at 0 selects the ring clock at the ring mux
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - both levels, shift
     - the shift mode runs with test mode and scan shift on
   * - ``set_max_delay -ignore_clock_latency`` of 1,880 ps from ``ring`` to
       ``quarter`` and from ``quarter`` to ``ring``
     - top, func
     - see below
   * - ``set_false_path -hold`` from ``ring`` to ``quarter`` and back
     - top, func
     - hold has no meaning between asynchronous clocks, and the maximum
       delay keeps the paths bounded
   * - ``set_false_path -setup`` from ``scan_en``
     - both levels, func, the flow's variant only
     - ``scan_en`` is left free there only so that hold is repaired on the
       gated paths; no mode launches a functional-speed edge on it, since
       sign-off holds it at 0 in functional mode and times it on the 10 ns
       scan clock in shift mode
   * - ``set_false_path -setup`` from ``scan_in``, to ``scan_out``, and in
       the partition's flow variant also to every scan input (``SI`` of the
       scan registers)
     - both levels, func
     - scan data moves only in shift mode, which is timed on the 10 ns scan
       clock; a scan register takes ``SI`` only while its ``SE`` pin is high,
       and functional mode holds ``scan_en``, which drives every ``SE`` pin,
       at 0, so no functional edge on a chain reaches a register or a pin
       that is read (see below)
   * - ``set_false_path -hold`` on the same paths
     - both levels, func, sign-off's variant only
     - the same reason; sign-off's variant keeps setup on the hops between
       registers, which bounds the hops between related clocks as the
       crossing check needs, and the flow's variant keeps hold on them, so
       that they are also repaired at the functional clocks' skew. The top's
       flow variant keeps setup on them as well, so that the flow repairs
       the long hops between the partitions and the top's registers, which
       sign-off times at functional speed (-168.0 ps at SS in run 26, when
       the flow variant cut them)
   * - ``set_max_delay -ignore_clock_latency`` of 1,880 ps and
       ``set_false_path -hold`` from ``ring`` to ``core``, ``core_gated`` and
       ``half``
     - top, func
     - no functional path joins them; the only paths are scan hops from the
       ring hub's registers, which carry data only in shift mode, so they are
       bounded like the ring crossings, with no hold check between
       asynchronous clocks
   * - ``set_max_delay -ignore_clock_latency`` of 1,880 ps and
       ``set_false_path -hold`` from ``core_gated`` to ``ring``
     - top, func
     - the only paths are the scan hops from partition 0's ``scan_out``
       into the ring hub's registers, which port 0's chains reach before the
       top's other flops, and they carry data only in shift mode, so they are
       bounded like the ring crossings, with no hold check between
       asynchronous clocks
   * - ``create_generated_clock core_gated`` on the core gate's output
     - top, func
     - the clock is core divided by one and names the gate's output, so that
       the registers behind the gate are reported apart from the divider
       counter in front of it

Every path between ``ring`` and ``quarter`` runs through the ring hub (see
the design plan, section Registers). Each one ends at the first stage of a
``lanai_sync`` (request, reset flag acknowledge, acknowledge, reset flag and
the quarter-domain reset) or at a register that loads data held behind one
of them (the access towards the quarter side, the reply towards the ring
side). A held word is written at least one ring cycle before its request
rises, or with its acknowledge, and is read only after two synchronizer
stages. We bound every crossing to half a quarter cycle, 1,880 ps, without
clock latency. The held data then settles at least a full cycle before the
signal that qualifies it is used, and each first stage has the rest of its
cycle to resolve. The sign-off configuration lists the same crossings, with
their schemes, for the crossing check.

The scan-data cuts join registers of one clock, so they rest on a
structural argument rather than on a clock relation. The cell selects
``SI`` only while ``SE`` is high, and every scan register's ``SE`` pin is
driven from ``scan_en`` through buffers only: a trace from each ``SE`` pin
back to its port found 11,367 of 11,367 in the partition of run 14 and
167 of 167 scan registers at the top of run 15 (the three clock gates'
``SE`` pins are test enables, driven from ``test_mode``). The rtl check of the sign-off
command compares each register's next state in the netlist, with
``scan_en`` at 0, against the RTL, which never reads ``scan_in``; where that
check passes it proves the cut. Without the cuts, run 15's routed top read
-1,483 ps setup and -347 ps hold in functional mode, all on scan paths; with
them, run 18's sign-off meets setup in both modes at SS and FF, and its hold
misses (-13.5 ps at FF) are between the partitions and the SRAMs.
