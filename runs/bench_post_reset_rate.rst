Post-reset ingress rate
=======================

The interface specification (section Fabric credits) said that the first
few hundred cycles of full-rate traffic after a reset can run below two
flits per cycle, and the plan (section Request target) gave some 500 cycles
for one VC. Nothing in the testbench measured either, and the design review
left R20 uncovered. The testbench now has a measurement run,
``rate_after_reset`` (verification scripts, section Ingress rate after a
reset), and the figures below come from it. It drives packets of 1 to 16
flits back to back on every port for 200 cycles, pulses ``rst_quarter_n``
low for 4 core cycles at a quarter edge with the traffic going on, and
counts each port's flits on ``fab_out_`` in windows from the release. The
testbench's adapter sends a flit one cycle after it samples a receive
credit, and its arbiter grants every request in full at the quarter edge
at which it samples it.

The runs were made on commit ``89f930c`` (RTL ``ef30d34``) with the
testbench change that adds the run, so the figures belong to that change.
Depth 8 is the RTL as it stands, and depth 15 the copy with
``BUFFER_FLITS`` set to 15. Both binaries were built by ``make bench`` and
``make bench-depths`` with ``BENCH_DIR`` set to a scratch folder, so the
depth-8 one is ``$BENCH_DIR/obj/Vlanai_slr_tb`` and the depth-15 one
``$BENCH_DIR/depth15/obj/Vlanai_slr_tb``. Each run takes one thread, and
four runs of 51,000 cycles side by side took 16 s. At depth 8:

.. code-block:: text

   $BENCH_DIR/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=250 +rate_cycles=51000 +max_cycles=60000 +seed=S
   $BENCH_DIR/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=250 +rate_cycles=51000 +max_cycles=60000 +seed=S +rate_one_vc
   $BENCH_DIR/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=10 +rate_cycles=2000 +seed=0 +rate_one_vc
   $BENCH_DIR/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=2000 +rate_cycles=200000 +max_cycles=210000 +seed=S

The same commands ran on the depth-15 binary with ``+buffer_flits=15``,
and every run also had ``+period_ns=0.941``, the default. The random-VC
runs used seeds 0 to 3 for 51,000 cycles, and seeds 0 and 1 again for
200,000 cycles. The one-VC runs used
seeds 0 and 1 and gave the same counts on every port at both depths. The
windows of 500 and 2,000 cycles below were summed from the 250-cycle
counts of each port, and every figure is the worst of the eight ports.
Every run ended in ``BENCH PASS``. Some lines of depth 8, seed 0:

.. code-block:: text

   rst_quarter_n released at cycle 243
   window 0 to 250 after release: worst ingress 1.0000 flits per cycle on port 0, flits of ports 0 to 7 250 274 286 263 292 276 287 288
   window 250 to 500 after release: worst ingress 1.8160 flits per cycle on port 6, flits of ports 0 to 7 500 486 464 474 469 491 454 476
   window 50750 to 51000 after release: worst ingress 2.0000 flits per cycle on port 0, flits of ports 0 to 7 500 500 500 500 500 500 500 500

and of one VC, in 10-cycle windows:

.. code-block:: text

   window 520 to 530 after release: worst ingress 1.6000 flits per cycle on port 0, flits of ports 0 to 7 16 20 20 20 20 20 20 20
   window 530 to 540 after release: worst ingress 2.0000 flits per cycle on port 0, flits of ports 0 to 7 20 20 20 20 20 20 20 20

.. list-table::
   :header-rows: 1

   * - traffic
     - cycles after the release
     - depth 8
     - depth 15
   * - one VC
     - 0 to 250, 250 to 500, 500 to 750
     - 0.756, 1.624, 1.968
     - the same
   * - one VC
     - 0 to 1,000
     - 1.603
     - the same
   * - one VC
     - 10-cycle windows from 530 to 2,000, 250-cycle windows from 750 to
       51,000
     - 2.000
     - 2.000
   * - random VCs
     - 0 to 500
     - 1.416 to 1.474
     - 1.420 to 1.482
   * - random VCs
     - 500 to 1,000
     - 1.820 to 1.892
     - 1.782 to 1.924
   * - random VCs
     - 750 to 1,750
     - 1.932 to 1.949
     - 1.918 to 1.957
   * - random VCs
     - 500-cycle windows, 1,000 to 3,000
     - 1.870 to 1.986
     - 1.856 to 1.976
   * - random VCs
     - 2,000-cycle windows, 3,000 to 7,000
     - 1.9665 to 1.9905
     - 1.9730 to 1.9925
   * - random VCs
     - 2,000-cycle windows, 7,000 to 51,000
     - 1.9810 to 2.0000
     - 1.9850 to 2.0000
   * - random VCs
     - 0 to 51,000
     - 1.9904 to 1.9912
     - 1.9912 to 1.9922
   * - random VCs, seeds 0 and 1
     - 2,000-cycle windows, 50,000 to 200,000
     - 1.9915 to 2.0000, below 2 in 35 and 45 of 75
     - 1.9925 to 2.0000, below 2 in 38 and 42 of 75
   * - random VCs, seeds 0 and 1
     - 50,000 to 200,000
     - 1.99965 and 1.99915
     - 1.99957 and 1.99955

The old wording holds for one VC, which reaches two flits per cycle 530
cycles after the release at both depths. It does not hold for random VCs.
The stock is built only from grants that traffic leaves unspent, and the
arbiter's rate for a port, 8 credits per quarter cycle, equals the port's
full rate. With no idle cycle the stock grows only while the port falls
short, and the shortfall shrinks as the stock grows, so the worst port is
still a little below 2 in 2,000-cycle windows 200,000 cycles after the
release. The depth makes no clear difference.

To be sure that the tail comes from the reset, we ran a local copy of the
testbench, not committed, that idles 500 cycles before the same traffic and
pulses no reset. At depth 8 with seeds 0 to 3 over 200,000 cycles, 399 of
the 400 windows of 2,000 cycles gave 2.0000 and one gave 1.9995, as
``workload_random_vc`` gives 2.000 after its idle start.

The interface specification now gives the one-VC time and the random-VC
rates, and the plan gives the reason. The run is kept out of
``BENCH_TESTS`` and the design files, because it measures without a limit.
``make bench`` and ``make bench-depths`` pass with the change, and every
log of their 17 and 2 x 6 tests matches the log of the testbench before it
but for Verilator's closing lines. ``signoff run --only lock,design,bench``
passes on both levels:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 72 s
   PASS  bench        17 of 17 items passed, 95 s

Not run: the sign-off command's mutant and coverage checks on the changed
testbench, netlists, a core reset in place of the quarter reset,
an arbiter that grants less than the request, and any depth other than 8
and 15.

Bounds over 32 seeds
--------------------

The specification quoted the random-VC figures of seeds 0 to 3 as ranges,
and other seeds go lower. We ran the random-VC measurement again over seeds
0 to 31 at each depth, and the specification now gives bounds a little below
the lowest figure in place of the ranges. The runs were made on commit
``617cb15``, whose RTL (``ef30d34``) and testbench are those of the runs
above. ``make bench`` and ``make bench-depths`` built the binaries in a
scratch ``BENCH_DIR`` and passed with their 17 and 2 x 6 tests. The runs
were:

.. code-block:: text

   $BENCH_DIR/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=250 +rate_cycles=51000 +max_cycles=60000 +seed=S
   $BENCH_DIR/depth15/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=250 +rate_cycles=51000 +max_cycles=60000 +seed=S +buffer_flits=15
   $BENCH_DIR/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=2000 +rate_cycles=200000 +max_cycles=210000 +seed=S
   $BENCH_DIR/depth15/obj/Vlanai_slr_tb +test=rate_after_reset +rate_window=2000 +rate_cycles=200000 +max_cycles=210000 +seed=S +buffer_flits=15

with seeds 0 to 31 for the 51,000-cycle runs and 0 to 7 for the
200,000-cycle runs, 80 runs in all. Run four at a time, they took 7 min
15 s. Every run ended in ``BENCH PASS``. As before, each port's 250-cycle
counts were summed into windows of 500 and 2,000 cycles, and each window
gives the worst of the eight ports. The tables give the lowest window of
each span over the seeds, with the seed that gave it. Seeds 0 to 3 and the
200,000-cycle runs of seeds 0 and 1 gave every random-VC figure of the first
table again.

.. list-table::
   :header-rows: 1

   * - cycles after the release
     - depth 8, seeds 0 to 3
     - depth 8, seeds 0 to 31
     - depth 15, seeds 0 to 3
     - depth 15, seeds 0 to 31
     - specification
   * - 0 to 500
     - 1.416
     - 1.344 (seed 5)
     - 1.420
     - 1.354 (seed 28)
     - at least 1.3
   * - 2,000-cycle windows, 3,000 to 7,000
     - 1.9665
     - 1.9430 (seed 28)
     - 1.9730
     - 1.9555 (seed 20)
     - at least 1.9
   * - 2,000-cycle windows, 7,000 to 51,000
     - 1.9810
     - 1.9520 (seed 13)
     - 1.9850
     - 1.9750 (seed 4)
     - at least 1.9

.. list-table::
   :header-rows: 1

   * - 200,000-cycle runs, seeds 0 to 7
     - depth 8
     - depth 15
   * - lowest 2,000-cycle window, 8,000 to 200,000
     - 1.9795 (seed 2)
     - 1.9750 (seed 4)
   * - lowest 2,000-cycle window, 50,000 to 200,000
     - 1.9915 (seed 1)
     - 1.9860 (seed 6)
   * - windows below 2 of the 75 from 50,000 to 200,000
     - 34 to 45
     - 35 to 43
   * - end of the last window below 2
     - 194,000 to 200,000
     - 198,000 to 200,000

The lowest figures come from single ports that fall behind for a few hundred
cycles. Depth 8, seed 5 and seed 28:

.. code-block:: text

   window 0 to 250 after release: worst ingress 0.9840 flits per cycle on port 3, flits of ports 0 to 7 307 278 266 246 318 288 320 324
   window 250 to 500 after release: worst ingress 1.7040 flits per cycle on port 3, flits of ports 0 to 7 453 460 483 426 435 480 455 444
   window 5500 to 5750 after release: worst ingress 1.8680 flits per cycle on port 6, flits of ports 0 to 7 500 500 500 500 500 500 467 500
   window 6000 to 6250 after release: worst ingress 1.8640 flits per cycle on port 6, flits of ports 0 to 7 500 500 500 500 498 500 466 500

Over the first 500 cycles the lowest figure is 1.344, so the specification
gives at least 1.3. In 2,000-cycle windows from 3,000 cycles on the lowest
is 1.943 (depth 8, seed 28, 5,000 to 7,000), and windows after 7,000 cycles
go nearly as low (1.952 from 9,000 to 11,000 in seed 13), so one bound of
1.9 covers every such window. Both bounds leave about 0.04 below the lowest
run. Every 200,000-cycle run still has a window below 2 that ends at
194,000 cycles or later, which the specification states without a figure.
The depth still makes no clear difference.

Not run: the one-VC runs (the specification's one-VC time is unchanged),
seeds above 31 for 51,000 cycles and above 7 for 200,000 cycles, and runs
longer than 200,000 cycles.
