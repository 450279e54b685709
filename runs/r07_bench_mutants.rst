Run 07: testbench and first mutant run on the complete RTL
==========================================================

The testbench ran on the RTL of commit ``7075690`` (``make bench``), and the
workload again at both ends of the buffer depth range (``make
bench-depths``). All twelve runs pass. The three figures of the workload:

.. code-block:: text

   workload FIGURE ingress_flits_per_cycle 2.000000
   workload FIGURE egress_flits_per_cycle 2.000000
   workload FIGURE ingress_latency_cycles 5

``workload_one_vc`` gives the same three figures, and so do both runs at
depths 8 and 15. ``signoff run --only lock,design,bench`` passes on both
levels (the partition is tested where it stands, in all eight copies).

Before this RTL the all-VC workload lost egress flits whenever a packet ended
in lane 0 and the next waiting head belonged to another VC (1.888, then
1.981 flits per cycle), and the first packet on an idle VC waited for an
arbiter request (latency 19 to 22 cycles). The transmit unit now starts a
second VC's head in lane 1 from a second view of the egress buffer, and the
credit unit keeps a standing balance of four fabric credits on every VC.

The first mutant run of the top (``signoff run signoff/lanai_slr.toml --only
mutants -j 6``, 25 minutes) caught 15 of 20 control mutants, which passes,
and 23 of 30 over all modules (76.7% against 85%), which does not:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1489 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors of the "all" draw are the scheduler's view pick in the transmit
unit, bit 9 of the replay walker's head count (which at most 128 outstanding
packets may never reach), the SRAM enable held high in the wrapper, the reset
value of the hub's reset-flag synchronizer, the ring clock mux's functional
input inverted, and two bits of credit bookkeeping. Each needs a better test,
and the figure stands as an open item until then. Not run: coverage, and
the partition's own mutant draw at the time of this record.

After the testbench checked that ``ring_out_`` changes only after rising
``clk_ring`` edges and added a lane-1 head just past the last legal head on
every port (bench of commit ``7e44e27``), the same RTL gave 24 of 30 and 16 of
20 at the top. The partition's own draw, on the same RTL and bench, gave 23 of
30 and 17 of 20. Both "all" figures stand open in the sign-off open items, and
both bench and depth runs still pass.
