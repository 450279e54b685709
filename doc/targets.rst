Target scripts
==============

Most targets of the specification are judged by the sign-off command. The
scripts in ``scripts/targets/`` measure the others on the final databases of
both levels and on what sign-off leaves under ``build/signoff/``. Each script
prints its figure with ``PASS`` or ``FAIL`` and exits non-zero on a miss. A
script that cannot run, because a file is missing, a report lacks the section
it reads or a query comes back empty, prints ``FAIL`` with the reason and
exits non-zero too.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - target
     - limit
     - reads
   * - ``targets-lanai_port``
     - ``slvt.tcl``
     - SLVT share
     - at most 25% of the cells
     - ``build/lanai_port/6_final.odb``
   * -
     - ``utilization.tcl``
     - partition utilization
     - 56%, held to 54 to 58%
     - ``build/lanai_port/6_final.odb``
   * - ``targets-lanai_slr``
     - ``slvt.tcl``
     - SLVT share
     - at most 25% of the cells
     - ``build/lanai_slr/6_final.odb``
   * -
     - ``channels.tcl``
     - top channels
     - at most 12 um wide
     - ``build/lanai_slr/6_final.odb``
   * -
     - ``outline.tcl``
     - outline
     - about 2.5 to 1, long side east-west, held to 2.25 to 2.75
     - ``build/lanai_slr/6_final.odb``
   * -
     - ``ir_split.tcl``
     - static IR drop of both levels
     - at most 3% of the supply on each rail
     - ``report.json`` of each level
   * - ``clock-skew``
     - ``clocks.tcl``
     - insertion delay and skew
     - 600 ps core, 700 ps half and quarter, 100 ps skew
     - sign-off netlists and parasitics
   * - ``flat-timing``
     - ``timing.tcl``
     - setup and hold across the levels
     - no negative slack
     - sign-off netlists and parasitics
   * - ``shift-gates``
     - ``shift_gates.tcl``
     - shift-mode setup and hold of the partition's registers behind clock
       gates that the timer takes as stopped (stands in for the partition's
       constrained item, a ``tool:`` row)
     - no negative slack, every data and scan pin timed
     - the partition's sign-off netlist and parasitics

Every make target ends in a line ``N passed, M failed`` and fails when M is
not zero. Logs go to ``build/targets/`` (``TARGETS_OUT``). The databases can
be given as ``TARGETS_PORT_DB`` and ``TARGETS_SLR_DB``, for example a placed
database before routing exists.

Two targets are left to sign-off on purpose. The layer limits (signals and
supplies up to M6 in the partition and M7 at the top) are its routing check,
through ``top_layer`` and ``top_supply_layer`` in each level's limits. Each
level's share of the IR drop (1% in the partition, 2% at the top) is its ir
check, through ``ir_drop_pct``. Only the sum of the two drops is ours.

Layout scripts
--------------

The layout scripts read one database in OpenROAD, given as ``TARGET_DB``.

**SLVT share.** ``slvt.tcl`` counts the standard cells of the level whose
master ends in ``_SL``. Taps and end caps (LEF class ``CORE WELLTAP``),
fillers and decaps (``CORE SPACER``) and macros are not counted, so the
share is of the cells that do logic or buffering. At the top the partitions
are macros, and each level is judged on its own cells.

**Utilization.** ``utilization.tcl`` divides the standard-cell area by the
core area less the part of any macro inside the core. Taps and end caps
count as cells, fillers and decaps do not. The plan gives 56% and no
tolerance, so we use the 2 points of the floorplan check. The
flow sizes the partition for 56% after the growth that placement adds, and
repair after routing moves the figure further, which is why it is measured
again on the final database.

**Channels.** ``channels.tcl`` takes every hard macro of the top, the eight
partitions and the sixteen SRAMs, and measures each of its four sides to the
nearest macro facing it, or else to the die edge. A gap to the die edge
counts only where rows lie in it, since only there can cells go. Gaps without
rows, such as the 4 um between partitions, are measured like the others when
they lie between two macros. Any gap wider than 12 um fails, and the script
lists the widest. Note that the flow rounds the SRAM row up to the 0.192 um
grid above the 12 um channel, so the channel comes out as much as 0.19 um
wider than 12 um. On the top's floorplan with the partition of 261 um it was
12.126 um, and the script reported the 24 sides along it as misses. On the
728 um outline of run 20 every one of the 94 gaps is at most 12.000 um.

**Outline.** ``outline.tcl`` reads the die of the top. The plan sizes it for
about 2.5 to 1 and tries other macro arrangements above 2.75 to 1, so we
take the band as symmetric about 2.5, with the width east-west. While the
partition is far larger than planned the top is too tall for that
(728 x 331.8 um, 2.19 to 1, with the partition of 86.5 x 228.7 um, run 20).

IR drop of both levels
----------------------

``ir_split.tcl`` runs in ``tclsh`` and reads the ``report.json`` of the last
full sign-off run of each level. It takes the drop of each rail from the
items ``drop/VDD`` and ``drop/VSS`` of the ir check and adds the partition's
to the top's, since the drops of the levels add. A report without an ir
check, such as that of an early run, an item in error, or a rail that only
one level reports, fails the script.

Flat clock and timing scripts
-----------------------------

Both flat scripts load the design the same way (``flat.tcl``), one sta
session for each corner (SS, TT and FF of the kit's NLDM Liberty) and, for
timing, each mode. They read the partition's netlist and the top's, link the
top, read the top's parasitics, then the partition's once for each copy
with ``-path``, and source the top's constraints for the mode with the clock
tree taken as built, so every clock is propagated. Every driven net must
then carry parasitics, which catches a copy read under a wrong path.

The kit's clock gate gives its falling arc a condition that also holds when
``ENA`` is tied high, and the timer then drops the gate's rising edge. The
generator's core gate is tied so, and the core registers would lose the gate
from their insertion delay. We therefore read run-time copies of the
sequential libraries without that condition, written to ``TARGETS_OUT``.
With the kit's own files the passing self-test case reads a core insertion of
60 ps instead of 83 ps, and its first core register 0.1 ps after the pin.

.. list-table:: Inputs, with their defaults
   :header-rows: 1

   * - variable
     - default
   * - ``TOP_NETLIST``, ``PORT_NETLIST``
     - ``build/signoff/LEVEL/layout/final.v``
   * - ``TOP_SPEF_DIR``, ``PORT_SPEF_DIR``
     - ``build/signoff/LEVEL/parasitics``, one ``CORNER.spef`` each
   * - ``TARGET_SDC``
     - ``constraints/lanai_slr.sdc``
   * - ``TARGET_CORNER``, ``TARGET_MODE``
     - ``SS``, ``func``
   * - ``TARGET_SPEF``
     - 1; 0 times without parasitics, for a placed design only

**Clock insertion and skew.** ``clocks.tcl`` takes the late arrival of the
rising edge at every register and SRAM clock pin, in every partition copy and
at the top, measured from the clock edge at ``clk_core``. It includes the
delay of the driver that the constraints put on every input (``BUFx4``),
which errs on the safe side. Registers on ``core`` and ``core_gated`` form
the core domain. The insertion delay of a domain is its
latest arrival, and its skew is the latest less the earliest. For each
crossing (core to half, half to core, core to quarter and quarter to core)
the script finds every endpoint that a path from the one domain reaches in
the other, and every register of the launching domain in its fan-in. The
crossing skew is the largest difference of arrival over those pairs.

**Flat timing.** ``timing.tcl`` reports the worst setup and hold slack of the
flat design at the corner and mode, with the start and end of each worst
path, and fails on negative slack or when no path is constrained. The
partition's timing views leave out every path inside the partition, so this
is the only run that times a path from a top register into a partition
register, or between two partitions, with the real clock arrivals on both
ends.

Self-test
---------

``make targets-selftest`` runs every script once on an input that must
pass and once on one that must fail. A failing case counts as passed only if
the script exits non-zero and prints a ``FAIL`` line. The inputs are built
under ``TARGETS_OUT/selftest`` from ``tests/cases/targets/``:
``layout_case.tcl`` writes small placed databases and ``flat_case.tcl`` a
two-level design of two partition copies, a replay SRAM and the three
generator gates, with parasitics for every net; ``shift_gates/`` holds two
small gate netlists and their shift-mode constraints.

.. list-table::
   :header-rows: 1

   * - script
     - passing input
     - failing input and its result
   * - ``slvt.tcl``
     - 10% SLVT flops among taps, fillers and decaps
     - 30% SLVT (30.4%); a missing database
   * - ``utilization.tcl``
     - 55.3%
     - 69.3%
   * - ``channels.tcl``
     - six SRAMs in three columns with 12 um channels
     - one channel of 15 um
   * - ``outline.tcl``
     - 239.5 x 95.8 um, 2.50 to 1
     - 239.5 x 119.8 um, 2.00 to 1
   * - ``ir_split.tcl``
     - 0.62% + 1.84% on VDD
     - 0.95% + 2.20% = 3.15% on VDD; a top report without an ir check
   * - ``clocks.tcl``
     - core insertion 83 ps, skews up to 60 ps
     - 40 kohm on the top's core branch to port 1: core insertion 855 ps,
       core skew 832 ps, crossing skews near 780 ps
   * - ``timing.tcl``
     - worst setup +648 ps, hold +15 ps
     - the same late branch: setup -18 ps, hold -764 ps; a missing
       partition SPEF
   * - ``shift_gates.tcl``
     - a clock gate whose enable ``test_mode`` holds at 0 and whose test
       enable ``scan_en`` holds at 1, with two scan registers behind it:
       setup +9788.6 ps, hold +43.8 ps
     - the same with 500 ps of hold uncertainty: hold -448.2 ps; a gate whose
       enable is free, so no gate is held; missing parasitics
