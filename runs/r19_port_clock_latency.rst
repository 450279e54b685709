Run 19: the partition's clock insertion delay
=============================================

The architecture gives the partition about 120 ps of the core insertion
delay at the slow corner. Run 14's tree put core registers at a median of
408 ps. This run finds where that time goes and which settings of the tree
builder cut it. It built no new placement. Every trial started from run 14's
placed database (RTL ``7075690``) and ran the clock stage of commit
``a3268db`` (``flow/lib/cts.tcl`` with ``flow/lanai_port/cts.tcl``), changed
only in the call to ``clock_tree_synthesis``, on two threads. The stage with
run 14's settings gave run 14's tree and repair exactly on two threads as on
eight.

Latency was measured on the stage's database, one corner a session, with the
flow's constraints (clocks propagated) and placement parasitics. It is the
late arrival of the rising edge at the clock pin of each of the 11,190 flops,
as the stage's matching measures it, and spread is the latest less the
earliest of a domain. To choose the trials, ``clock_tree_synthesis`` also ran
alone on the placed database at the slow corner (a probe of about a minute),
which gave run 14's figures to within 1 ps.

Where run 14's 408 ps went
--------------------------

The tree builder splits each clock at its pin into a tree for the clock
gates, which it treats like macros, and a tree for the ungated registers.
Behind each of the 177 gates it builds another tree. It then measures each
branch and adds delay buffers ahead of the early ones until they meet the
latest branch behind a gate (``CTS-0033``, 41 buffers on core). Two paths at
the slow corner, from the pin, which carries the ``BUFx4`` driver of the
constraints:

.. list-table::
   :header-rows: 1

   * - part of the path
     - ``u_tx/in_data[0]_reg``, behind ``u_tx/in_gate``
     - ``u_rx/output_lane[0].gate.enable_reg``, ungated
   * - pin to the first cell
     - 73 ps, 150 um to the root of the gates' tree
     - 40 ps
   * - tree to the gates
     - four buffers, 158 ps
     - none
   * - clock gate (``ICGx2``)
     - 34 ps
     - none
   * - delay buffers
     - none
     - nine, 192 ps
   * - tree to the flops
     - three buffers, 112 ps
     - five buffers, 174 ps
   * - latency of the flop
     - 378 ps
     - 406 ps

The 268 flops behind ``u_tx/in_gate`` form the latest branch without delay
buffers (median 378 ps). The 1,802 ungated flops have a median of 402 ps,
221 ps without their delay buffers. The gates' tree sets the domain's
latency, and everything else is padded up to it. The pin sits in the middle
of the north edge and the root of each tree near the middle of the
partition, so ``u_tx/in_gate``, 90 um below the pin, is reached over about
320 um of wire. The padding also overshoots. The
builder judges its delay buffers by its own delay model, and the receive
unit's output lanes went from 336 to 450 ps with four of them. They hold
the latest flop (454 ps), where the latest flop of a branch without delay
buffers stands at 417 ps.

The flow's ``-balance_levels`` does nothing. It is obsolete in this OpenROAD
(``CTS-0132``), and the tree came out the same without it. Nor did
``-delay_buffer_derate 0`` remove a single delay buffer of this balancing.

Probes
------

Tree only, slow corner, run 14's placement. Buffers are those on the flops'
clock paths, gates and delay buffers left out.

.. list-table::
   :header-rows: 1

   * - setting against run 14's
     - core median (ps)
     - latest (ps)
     - spread (ps)
     - buffers
   * - run 14's (gates in clusters of 4 within 50 um, flops 20 within 40 um,
       ``BUFx8`` leaves)
     - 408.4
     - 454.0
     - 109.9
     - 1,466
   * - without ``-balance_levels``, or with ``-delay_buffer_derate 0`` or
       ``-sink_clustering_levels 1`` or ``2``
     - 408.4
     - 454.0
     - 109.9
     - 1,466
   * - flops 30 within 60 um
     - 416.7
     - 454.0
     - 84.6
     - 1,397
   * - flop clusters chosen by the builder
     - 405.9
     - 436.7
     - 71.5
     - 1,733
   * - ``BUFx16f`` and ``BUFx24`` added, ``BUFx24`` at the root
     - 449.5
     - 478.0
     - 78.2
     - 1,466
   * - ``-no_insertion_delay`` (no padding)
     - 374.0
     - 457.6
     - 231.9
     - 1,416
   * - ``-repair_clock_nets`` (A)
     - 401.5
     - 438.6
     - 109.9
     - 1,468
   * - A, ``-tree_buf BUFx16f``
     - 404.8
     - 449.6
     - 90.4
     - 1,468
   * - A, ``-sink_buffer_max_cap_derate 0.5`` (``BUFx4`` leaves)
     - 434.9
     - 472.7
     - 125.3
     - 1,468
   * - A, ``-distance_between_buffers 60``
     - 386.3
     - 435.7
     - 121.4
     - 1,498
   * - A, gates 16 within 40 um
     - 375.1
     - 421.9
     - 100.1
     - 1,432
   * - A, gates 8 within 40 um
     - 392.0
     - 448.4
     - 132.3
     - 1,443
   * - A, gates 12 within 30 um
     - 357.8
     - 388.4
     - 79.6
     - 1,437
   * - A, gates 8 within 30 um (B)
     - 356.8
     - 392.4
     - 83.8
     - 1,445
   * - gates 8 within 30 um without A
     - 371.8
     - 409.2
     - 83.8
     - 1,443
   * - B, flop clusters chosen by the builder (C)
     - 353.9
     - 394.5
     - 85.2
     - 1,712
   * - C, ``BUFx12f`` leaves (D)
     - 343.2
     - 374.3
     - 85.6
     - 1,442

With gates in clusters of 8 within 30 um the gates' tree has three levels
instead of four, and the median arrival at the gates falls from 279 to
250 ps (A against B). Clusters within 40 um also gave three levels but came
out slower, so the result depends on the diameter. ``-repair_clock_nets``
puts one buffer on core's wire from the pin, 68 um into it, and one on
quarter's. Both are SLVT (``BUFx12f`` and ``BUFx16f``), which repair may
use. With ``BUFx12f`` leaves the builder chooses larger clusters than with
``BUFx8`` leaves (D against C), so there are fewer buffers and the latest
flop comes 20 ps earlier. A clock wire has no better layer to take: the
trunk runs north and south, and M5 is the only vertical layer in the clock
layers M4 to M6.

The same probes on two other placements of the same netlist: one at the
density of runs 11 and 13 (0.70), and one with the transmit unit held in the
north of the core during global placement (the north band of run 16):

.. list-table::
   :header-rows: 1

   * - placement
     - run 14's settings: median, latest, spread (ps)
     - B
     - C
     - D
   * - run 14
     - 408.4, 454.0, 109.9
     - 356.8, 392.4, 83.8
     - 353.9, 394.5, 85.2
     - 343.2, 374.3, 85.6
   * - density 0.70
     - 373.0, 411.3, 75.5
     - 354.4, 403.3, 91.7
     - 350.9, 382.3, 68.2
     - 346.0, 376.5, 68.9
   * - north band
     - 344.5, 374.5, 77.3
     - 335.7, 374.0, 79.7
     - 335.2, 369.5, 64.5
     - 335.1, 375.8, 63.7

Trials
------

Each trial is the whole clock stage (tree, matching of half and quarter,
chain order, repair). Hold buffers are counted in the stage's database (for
trial 4 the repair's summary line gives 1,577, but its database holds
2,853). Clock power is the clock network's at TT with the tool's default
activity.

.. list-table::
   :header-rows: 1

   * - figure
     - 1: run 14's settings
     - 2: B
     - 3: C
     - 4: D
   * - core at SS: median, latest, spread (ps)
     - 407.5, 453.8, 110.4
     - 354.8, 388.7, 98.0
     - 347.2, 383.6, 75.8
     - 339.4, 377.9, 92.6
   * - half at SS: median, spread
     - 399.4, 11.3
     - 348.0, 11.3
     - 351.1, 12.4
     - 345.9, 15.7
   * - quarter at SS: median, spread
     - 400.0, 25.5
     - 345.8, 25.5
     - 344.9, 25.5
     - 345.6, 25.5
   * - core at FF: median, latest, spread
     - 252.3, 281.9, 65.7
     - 217.8, 244.5, 60.0
     - 215.4, 242.1, 49.3
     - 213.2, 242.5, 62.1
   * - half at FF: median, spread
     - 232.1, 8.8
     - 202.2, 8.8
     - 204.1, 8.3
     - 201.4, 10.1
   * - quarter at FF: median, spread
     - 249.7, 21.7
     - 215.0, 21.1
     - 214.5, 21.1
     - 214.9, 21.1
   * - ``BUFx4`` ahead of half, quarter
     - 9, 6
     - 7, 5
     - 7, 5
     - 7, 5
   * - buffers on clock paths, delay buffers
     - 1,466, 47
     - 1,445, 26
     - 1,712, 25
     - 1,442, 30
   * - clock power at TT
     - 4.53 mW
     - 4.21 mW
     - 4.88 mW
     - 4.85 mW
   * - hold before repair: endpoints, WNS, TNS
     - 1,755, -87.0 ps, -32.3 ns
     - 1,604, -104.5 ps, -28.0 ns
     - 1,658, -77.9 ps, -22.2 ns
     - 1,556, -69.6 ps, -14.8 ns
   * - hold buffers
     - 4,194
     - 3,630
     - 3,343
     - 2,853
   * - setup WNS, TNS after repair
     - -14.1 ps, -0.05 ns
     - +5.1 ps, 0
     - +4.8 ps, 0
     - -12.0 ps, -0.04 ns
   * - cells, cell area
     - 71,661, 11,028 um2
     - 71,061, 10,978 um2
     - 71,044, 11,007 um2
     - 70,311, 10,953 um2
   * - stage time on two threads
     - 21.7 min
     - 20.1 min
     - 16.7 min
     - 16.4 min

Trial 4 misses setup on the path from ``rst_core_n`` through 530 ps of
buffers into ``u_credit/queue[2].room_q[2]_reg``, which trial 1 misses by
13.3 ps. Trial 1's worst, -14.1 ps, is the enable of ``u_tx/in_gate``. The
chain of ``BUFx4`` cells ahead of half and quarter stops at the first
buffer that brings their median within 12 ps of core's or past it, so its
length follows core's median and it adds nothing beyond what the match
needs.

Choice
------

The flow now uses D (trial 4): gates in clusters of 8 within 30 um, flop
clusters chosen by the builder with ``BUFx12f`` leaves, and
``-repair_clock_nets``, without ``-balance_levels``. On run 14's placement it
cuts core's median at SS by 68 ps and its latest flop by 76 ps, and half and
quarter follow, by 54 ps. Hold buffers fall by 1,341 and the stage
by 5 minutes. It gave the lowest median on all three placements, its
latest flop was within 7 ps of the best, and it used about 270 fewer
buffers than C.

Its spread at SS, 92.6 ps, is set by one group: the builder put one delay
buffer ahead of ``u_rx/input_lane[0]`` and none ahead of
``u_rx/input_lane[1]``, whose 128 flops stand at 285 to 289 ps, about 50 ps
under core's median. Those are the ``phy_rx_data`` registers, and sign-off
holds registers at ports within 47 ps of the mean arrival. C had 75.8 ps on
this placement, and the two had the same spread on the other placements.
If the partition's registers at ports miss that bar, or the flat skew misses
100 ps, C is the next setting to try.

Not run
-------

Global routing, detailed routing, the ECO and sign-off were not run on the
new tree, and neither was the top with it, so the flat insertion delay and
skew are not known. If the top's part stays as it is, the partition's cut
comes off run 15's 739 ps one for one, which still leaves core above its
600 ps limit.

What is left is the shape of the tree. On trial 4 a gated flop is reached
in about 70 ps from the pin to the middle of the partition, 130 ps through
the gates' tree, 27 ps in the gate and 90 to 120 ps through three or four
buffers behind it. A trunk that taps the gates
on its way south, instead of a tree rooted in the middle, and padding
measured on the timer's parasitics instead of the builder's model, are the
next steps. Neither is a setting of the tree builder.
