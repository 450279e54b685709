Run 16: what fills the partition's vertical tracks
==================================================

The partition is 74.5 um wide and 261 um high, and its only vertical signal
layers are M3 and M5, with 2,008 and 1,506 tracks across the core. In run 14
the global route used 71% of M3 and 56% of M5, and detailed routing stopped
at 8,936 violations. This run finds out which signals cross the height of the
partition, how many of those crossings the pin plan forces, and what a
placement constraint changes. It built nothing to GDS. It read run 14's
databases and routing guides, and ran global placement trials from run 14's
floorplan.

The counts come from ``make crossings-lanai_port``. The scripts in
``scripts/crossings`` dump every net's terminals with their places, count on a
horizontal line the separate spans of a net's M3 and M5 guides that cross it,
and follow each net back through buffers to its logical signal, whose driver
and final loads give it a function. A crossing counted this way takes one
vertical track. Trials ran ``place_trial.tcl`` (global placement and
``repair_design`` as in the place stage, without the setup passes) and
``route_trial.tcl`` (global route with the partition's layer settings, clocks
routed as plain nets). They were meant to run on one thread, but make
exports the flow's ``FLOW_THREADS=8``, which the scripts' thread setting
follows, so they ran on eight threads like run 14 (see the last section).
The base trial gave run 14's placement exactly (the same wire length and the
same crossing estimate), so the trials compare directly with it.

Where the logic sits
--------------------

Run 14 placed both flit buffers one bit above another. Each bit's slots lie
close together, but the bits are spread over a third to a half of the
partition's height, and so are the stages behind them. The heights of the
main register groups after global routing, with the 10th and 90th
percentiles:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - y (um): 10%, median, 90%
     - x (um), median
   * - egress buffer slots (``u_tx/buffer.slot``)
     - 2,080
     - 99, 158, 224
     - 60
   * - E2 and E3 (``e2_data``, ``phy_tx_data``)
     - 512
     - 144, 182, 217
     - 41
   * - replay write registers (``rp_wdata``)
     - 512
     - 231, 245, 255
     - 28
   * - replay read registers (``pack.read_data``)
     - 512
     - 240, 251, 259
     - 37
   * - egress input register (``in_data``)
     - 129
     - 251, 255, 259
     - 64
   * - sequence table entries (``u_tx/seq/entry``)
     - 1,792
     - 7, 26, 44
     - 46
   * - ingress buffer slots (``u_credit/buffer.slot``)
     - 1,048
     - 146, 195, 234
     - 11
   * - receive output register (``u_rx/out_data``)
     - 256
     - 67, 83, 95
     - 9
   * - fabric output register (``u_credit/fab_out_data``)
     - 256
     - 242, 250, 256
     - 8

The transmit pipeline is thus held between its north pins (fabric input and
both SRAM banks) and its south pins (PHY). E3 sits at 182 um, and from there
every bit runs 182 um down to its PHY pin and about 60 um up to the replay
write registers.

What crosses
------------

Crossings at three heights, from run 14's guides, by the function of the
logical signal. "Needed" counts the signals whose driver and final loads lie
on both sides of the line, each of which must cross at least once where it is
placed.

.. list-table::
   :header-rows: 1

   * - function
     - y = 90 um (needed)
     - y = 170 um (needed)
     - y = 210 um (needed)
   * - egress buffer read data and selects
     - 356 (272)
     - 467 (306)
     - 278 (173)
   * - transmit CRC, E1 data to lane terms
     - 0
     - 403 (307)
     - 317 (243)
   * - PHY output, E3 to pins
     - 266 (262)
     - 177 (170)
     - 101 (94)
   * - replay write data, E3 to SRAM pins
     - 0
     - 99 (93)
     - 248 (230)
   * - replay read data, SRAM pins to E1
     - 47 (24)
     - 89 (80)
     - 224 (211)
   * - egress buffer write data, selects and fabric input
     - 121 (87)
     - 264 (192)
     - 313 (255)
   * - ingress buffer write and read
     - 225 (215)
     - 472 (328)
     - 450 (340)
   * - other ingress (receive pipeline, credits)
     - 269 (206)
     - 29 (21)
     - 38 (33)
   * - clocks and clock gates
     - 71 (26)
     - 215 (57)
     - 181 (44)
   * - scan chain and scan enable
     - 101 (49)
     - 187 (122)
     - 150 (95)
   * - resets, register ring, transmit control, other
     - 187 (120)
     - 65 (50)
     - 40 (32)
   * - total on M3 and M5
     - 1,643 (1,261)
     - 2,467 (1,726)
     - 2,340 (1,750)

At 170 um the transmit unit carries 1,552 of the 2,467 crossings, the ingress
path 501 and clocks, scan and resets the rest. Two patterns account for most
of them. Because each bit of the egress datapath is placed at its own height,
a line through the transmit unit is crossed by the fabric input, the replay
write and read data of every bit placed below it, by the PHY output of every
bit above it, and by the buffer's per-slot selects and gated clocks, which
reach all 130 bits of a slot (16 gated clocks cross 170 um 74 times). The CRC
then gathers all 224 E1 bits into 64 lane terms, and its XOR trees cross the
line 403 times where 64 partial terms would do.

Buffers add to this. Nets driven by timing-driven placement's buffers carry
1,142 of the crossings at 170 um, but most of those signals would cross
anyway. Beyond one crossing per signal, the line sees 253 crossings where a
single net crosses again (a Steiner tree with branches on both sides), 364
where more than one net of a buffer tree crosses, and 124 from signals whose
ends all lie on one side. The largest zig-zags are in high-fanout trees.
``scan_en`` crosses 61 times through its 366 buffers, and ``rst_core_n`` 29
times at 90 um. Hold buffers drive 53 crossing nets at 170 um.

Pin plan and placement
----------------------

The pin plan forces a crossing only for a signal path from a pin above the
line to a pin below it. The least number of nets that parts all pins above a
line from those below, with every cell free to go either side, is 570 at
30 um, which is the number of PHY signal pins on the south edge, and rises to
631 at 210 um with the side pins below the line.

.. list-table::
   :header-rows: 1

   * - line
     - forced by the pin plan
     - signals with ends on both sides
     - crossings in the guides
   * - y = 90 um
     - 586
     - 1,261
     - 1,643
   * - y = 170 um
     - 627
     - 1,726
     - 2,467
   * - y = 210 um
     - 631
     - 1,750
     - 2,340

At 170 um, then, a quarter of the crossings are inherent to the pin plan,
45% come from where placement put the logic, and 30% from buffer trees and
Steiner routes that cross more than once.

Placement trials
----------------

Each trial started from run 14's floorplan. Regions are hard: the placer keeps
a region's cells inside it and all other cells out. The estimate counts nets
whose ends straddle a line, on 26 lines 10 um apart (``count.py --profile
10`` without guides), and runs at about 80% of the guide count after global
routing. A second run of the base case at a density of 0.62 moved the
estimate's maximum by 2.5% and its mean by 1.4%,
but single lines by up to 14%, so only the maximum and mean are compared.
Slack is after ``repair_design``, before any setup repair.

.. list-table::
   :header-rows: 1

   * - trial
     - region
     - estimate, max / mean
     - worst slack (ps)
   * - base, as run 14
     - none
     - 2,004 / 1,520
     - -668.5
   * - base at density 0.62
     - none
     - 2,054 / 1,499
     - -568.1
   * - no timing-driven buffers kept
     - none, ``-keep_resize_below_overflow 0``
     - 1,914 / 1,483
     - -661.8
   * - transmit pipeline, replay and input registers
     - east half, y 160 to 260 um
     - 2,121 / 1,549
     - -531.5
   * - transmit unit without sequence table
     - full width, y 150 to 260 um
     - 1,933 / 1,296
     - -87.2
   * - the same, pipeline, replay and input registers on top
     - y 215 to 260 um, the rest y 145 to 215 um
     - 1,821 / 1,376
     - -530.9
   * - the same, buffer and control on top
     - y 190 to 260 um, pipeline y 145 to 190 um
     - 2,475 / 1,458
     - -488.4
   * - transmit unit with sequence table
     - full width, y 125 to 260 um
     - 2,254 / 1,547
     - -407.8
   * - three bands: replay and input registers, buffer, pipeline
     - y 240 to 260, 174 to 240, 147 to 174 um
     - 2,802 / 1,549
     - -121.1

Without kept buffers, ``repair_design`` inserted 4,651 buffers for slew and
capacitance where timing-driven placement had kept 5,768, so the buffers
follow from the long nets rather than cause them. A variant with the
pipeline above the buffer in three bands overfilled its smaller regions at
the target density and is left out.

Four trials were legalized and routed globally. The regions steer global
placement only, and they are removed before legalization. The 4,424 buffers
that timing-driven placement inserted inside the band belong to no group, and
with the region in place the legalizer ran for over ten minutes without
finishing, because it had to move them all out of the band. Without the
region it took 2 seconds.

.. list-table::
   :header-rows: 1

   * - trial
     - crossings, max / mean over 26 lines
     - M3 / M5 demand (tracks x gcells)
   * - base, as run 14
     - 2,443 / 1,841
     - 479,904 / 270,585
   * - transmit unit without sequence table, north band
     - 2,414 / 1,654
     - 438,370 / 219,014
   * - the same, pipeline, replay and input registers on top
     - 2,549 / 1,720
     - 446,218 / 246,720
   * - transmit unit with sequence table, north band
     - 2,662 / 1,884
     - 476,415 / 291,371

With the transmit unit in the north band, the lines below 150 um lose 22% of
their crossings (1,237 against 1,566 at 90 um), and the vertical wire on M3
and M5 falls by 12%. The lines inside the band keep the base case's peak,
with 2,414 crossings at 210 um against 2,443 at 200 um. Of those at 210 um,
671 are egress buffer reads and selects, 604 CRC, 271 the ingress output on
its way to the fabric pins and 245 the PHY output on its way down. The worst
setup path after ``repair_design`` moved from ``rst_core_n`` into the credit
unit (-668.5 ps) to the sequence table's ``seq_next`` (-87.2 ps, against
-125.9 ps in the base case), and the total negative slack from -451 ns to
-0.6 ns.

The band also takes the replay SRAM's write data from near the north edge.
E2 and E3 sit at 223 um (median) beside the replay write registers at
248 um, and the replay write and read data crossing 210 um fall from 249 and
225 in the base case to 46 and 98. The RTL cannot take the write data any
earlier than E2, because replayed flits go out without a new CRC and the SRAM
must hold them sealed.

Detailed route markers
----------------------

Run 14's markers lie in the east half (7,024 of 8,936), across y = 90 to
260 um, and along the south edge between x = 30 and 60 um, under the PHY
transmit pins and the sequence table. By layer, west and east half: M2 631
and 3,015, M3 932 and 2,618, M4 193 and 753, M5 51 and 235, vias 90 and 342.
In 15 x 30 um tiles (markers, mean M3 and M5 guide spans across the tile,
routing cells whose M3 holds 14 nets or more, utilization in percent):

.. code-block:: text

          x  0              15              30              45              60
   240     18 347  69 50    45 406 143 52    77 428 143 62    11 446 186 59   314 392 203 56
   210    100 458 175 52    27 426 166 56   111 460 262 58   284 530 410 59   723 517 508 46
   180    129 498 207 53    87 553 359 63   159 549 534 64   594 569 595 57   530 510 528 48
   150     81 482 212 54    71 494 199 61   132 517 384 65   427 546 452 61   377 510 537 49
   120     89 441 145 55    51 453 124 57   205 449 182 60   449 502 400 60   436 480 516 51
    90     50 407 143 53    69 424 154 55   325 448 272 54   388 487 391 56   206 442 377 51
    60    106 432 324 74    19 312 117 51    68 341  72 57    59 350 141 56    38 268  71 47
    30     54 500 396 63    24 344 177 55   203 382 170 65   440 397 230 65    53 243  52 34
     0    112 432 447 63   121 403 420 62   375 388 257 69   609 384 225 62    90 172  67 18

Over the 45 tiles the markers' rank correlation is 0.74 with full M3 routing
cells, 0.48 with the mean vertical spans, 0.35 with the area in hold and
placement buffers and 0.29 with utilization (0.72, 0.60, 0.30 and 0.22 over
180 tiles of 7.5 x 15 um). The markers follow the full M3 columns where the
transmit unit's vertical wiring peaks, not cell density. The tile with the
most markers (x = 60 to 74.5 um, y = 210 to 240 um) is 46% full. Only the
northeast corner under the ``fab_in_data`` pins, where hold and placement
buffers take 19% of the area, has a marker count that goes with buffer
density.

What next
---------

For the next build of the partition we would hold the transmit unit, without
its sequence table, in a full-width region at the north edge from y = 150 um
during global placement only (``u_tx`` cells other than ``u_tx/seq``,
4,912 um2 at 62%), and remove the region before legalization so that the
buffers of later stages are free. This command repeats the trial:

.. code-block:: text

   make crossings-trial TRIAL=north TRIAL_CELLS_PATTERN='^u_tx/(?!seq/)' \
     TRIAL_BOX="1.08 150 73.386 260.01"

After legalization it cut the mean crossing by 10% and the
vertical wire by 12%, took 22% of the crossings off the lines below 150 um,
and took the worst slack after ``repair_design`` from -668.5 to -87.2 ps. It
leaves the peak inside the band, so the detailed router would still meet about
2,400 crossings there.

We would not pad cells in the east half, keep fewer placement buffers, or
move the sequence table into the band. The markers follow vertical wiring
and not density, repair puts the buffers back, and the sequence table in the
band raised the peak to 2,662. Layer adjustments can only move crossings
between M3 and M5, which at 170 um carry 63% and 37% of them against 57% and
43% of the tracks, so balancing them would move about 150 crossings a line.

The remaining peak is the egress buffer's read gather and the CRC's XOR
trees over the bit-stacked E1 data. Forming the CRC terms per group of bits
in the RTL would bound its share at a line to about 64 partial terms instead
of 604. This has not been tried.

The band in the flow
--------------------

The partition's global stage now holds the transmit unit without its sequence
table in the north 42.5% of the core (y 149.97 to 260.01 um at depth 8,
31,829 cells, 4,911 um2, 62% full) and removes the region right after global
placement, before scan stitching and legalization. We ran the global and
placement stages on one thread from run 14's floorplan, once with the band
and once with the flow as it was, and routed each placed database globally
with ``route_trial.tcl`` (``TRIAL_LEGALIZE=0``) for the 26-line profile of
``count.py``.

These figures are not directly comparable with the trials above. The north
trial's log shows eight threads, because make exports ``FLOW_THREADS=8``
from ``mk/flow.mk`` to the trial recipes and the scripts' thread setting
follows it, not ``-threads 1``. The trials also stitched no scan chains and
routed after ``repair_design`` only, while the flow stitches the chains
before legalization and routes after setup repair. Our two runs read the
partition's current constraints, which no longer time setup on the scan data
in functional mode, and the trials read run 14's. Without the band the
placement stage ended at -185.5 ps, against +0.2 ps in run 14, so the thread
count and the constraints together moved the result a long way, and only our
two runs compare with each other directly.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - crossings, max / mean
     - M3 + M5 demand (tracks x gcells)
   * - base trial
     - 8
     - 2,443 / 1,841
     - 750,489
   * - north band trial
     - 8
     - 2,414 / 1,654
     - 657,384
   * - flow without the band
     - 1
     - 2,459 / 1,883
     - 768,233
   * - flow with the band
     - 1
     - 2,580 / 1,782
     - 714,958

.. list-table::
   :header-rows: 1

   * - run
     - worst slack before setup repair (ps)
     - worst slack after the placement stage (ps)
     - placed cells
     - legalizer displacement, mean / max (um)
   * - run 14, eight threads
     - -669.7
     - +0.2
     - 65,906
     - 0.2 / 1.4
   * - base trial
     - -668.5
     - not run
     - not recorded
     - not recorded
   * - north band trial
     - -87.2
     - not run
     - 63,365
     - 0.3 / 4.4
   * - flow without the band
     - -677.0
     - -185.5 (TNS -72.3 ns)
     - 66,119
     - 0.2 / 1.3
   * - flow with the band
     - -643.8
     - -78.3 (TNS -16.9 ns)
     - 66,834
     - 0.4 / 4.4

The trial's cell count is its legalizer's, less the 2,879 tap cells. Slack
before setup repair is after ``repair_design``, which in the flow's
placement stage changed under ten nets.

On one thread the band cut the mean crossing by 5.4% and the vertical demand
by 6.9%, about half of what the trial showed. The lines below 150 um lost 17%
of their crossings (mean 1,422 against 1,715), while those from 150 um up
gained 6% (2,203 against 2,080), and the peak rose to 2,580 at 210 um. The
total global route length stayed at 745 mm, and M4 took up most of what M3
and M5 gave.

The trial's gain in slack before setup repair did not recur. In both
one-thread runs the worst path runs from ``rst_core_n``, which enters at the
northwest corner, into the credit unit's queue registers. The band keeps every
other cell out of the north 42%, so those registers sat at a median height of
35 um against 105 um without it, and the fabric output register
(``u_credit/fab_out_data``) at 135 um against 250 um, far below its pins on
the north edge. After the placement stage the band still ended 107 ps better
(-78.3 against -185.5 ps), but the fabric outputs went from +27.5 to -20.4 ps.
The global stage took 352 s and the placement stage 286 s on one thread.

An eight-thread build with the band has not been run. A band that leaves
room for the fabric output register and the reset's first buffers near the
north edge has not been tried either.

The band was not taken into the flow. On the same footing it gave half of
the trial's gain, raised the peak line that the router has to pass, and
moved the fabric output register away from its pins, so the next partition
build places without it.
