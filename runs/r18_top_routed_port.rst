Run 18: the top on the routed partition, to GDS and sign-off
=============================================================

The top was built again from synthesis against the routed partition of run
14, whose LEF and timing views were written from its final database, one
corner a session. The top's RTL has its reset registers on the ungated core
clock (``e3bb652``); the partition's RTL is that of run 14 plus assertions
that synthesis leaves out. Three more changes came in with it:

* the constraints cut scan data from functional timing (see the constraints
  document, Exceptions);
* placement repairs the ``test_mode`` net with its case analysis lifted;
* the floorplan keeps the fabric pins clear of the ends of the M7 straps
  (from run 15).

Six threads, beside the partition's ECO (run 17). The final stage took the
routed database without an ECO (``FINAL_FROM=5_route``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 15,451 cells, +127.0 ps; ``repair_design`` found the ``test_mode``
       net over its slew limit once the case analysis was lifted and put 4
       buffers on it
   * - clock trees
     - +10.7 / -18.6 ps (flow's session, both corners); shift-mode hold
       repair added 11,581 buffers (from -116.2 to +12.0 ps, 5,526
       endpoints, worst at the SRAMs' ``wd_in`` pins), against 641 in run 15
       on the partition's post-tree model
   * - global route
     - no overflow, +5.3 / -30.7 ps
   * - detailed route
     - 12,937 violations after the first pass, 34 after the thirteenth and
       4 after the 64th, in 2 h 1 min
   * - final and GDS
     - 28,306 cells besides taps, fillers and decaps, 94,941 in all;
       203,179 um2 with the macros; 178 MB of GDS with the partition's merged

The top's shift-mode hold repair grew eighteen-fold against run 15. The
largest change between the two runs is the partition's timing view (run 15
read the post-tree model, this run the routed one); the endpoints were not
traced further. The repair fixed every endpoint but left the replay strip
fuller, and the router's first pass found 12,937 violations against 8,598
in run 15.

Sign-off
--------

A whole run on eight cores was stopped by the machine when it ran out of
memory, after 23 of its checks had finished. The checks it had not finished,
and those that the constraints and configuration changed since, ran again
on three cores (``--only``); the crossing check ran alone after its entries
were renamed to the final netlist's registers.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, structure, placement, grid,
       macros, parasitics, corners, power, ir
     - pass (ir: static drop with ideal supplies over the 63 M7 pin shapes
       of each net; power and drop of the partitions and SRAMs come only
       from their views, so both are estimates)
   * - gatesim
     - 24 of 24 after the RTL's checks were held off until reset (the first
       run failed every test from the second random start and from all ones
       on an assertion in the partition's RTL)
   * - crossings
     - 8 of 8 with the renamed entries; the scan hops into the partitions'
       scan inputs are listed as scan-only and are not verified
   * - slack
     - setup met in both modes at SS and FF; hold -13.5 ps at FF in both
       modes, 81 endpoints, partition ``rp_addr`` into SRAM ``addr_in``
   * - electrical
     - slew over 320 ps on 42 pins at SS, worst 739 ps at a long-wire buffer
       (``wire19575/A``)
   * - clocks
     - clock slew 73.8 ps at TT at ``u_ring_hub.answer_data[7]_reg/CLK``,
       12 of the top's 167 register clock pins over 60 ps
   * - routing
     - 4 markers where ``arb_grant_vc`` wires meet partition 0's west edge
   * - equiv, rtl
     - the four scan inputs of partition 0 differ: the flow stitches the
       top's own scan registers ahead of partition 0's chains, and the
       configuration can exempt only top-level ports
   * - mutants
     - 25 of 30 (open row, unchanged)
   * - drc
     - not finished: the check cut the GDS into 474 windows and had done 55
       in 23 minutes on three cores when the machine stopped the run for
       memory, with the sign-off process at 36 GB
   * - lvs
     - not reached

Scan shift simulation of the final netlist with the partition's
(``make scan-flush LEVEL=lanai_slr``) flushes 32 of 32 chains.

Flat across both levels
-----------------------

The first flat clock measurement (``make clock-skew``) on this run's
sign-off outputs and the partition's of run 14 stopped at reading
parasitics: 553,177 driven nets were left without them. The script had set
the timer's divider to the SPEF's ``|`` while reading, and the names with
slashes then matched nothing; its self-test, on small cases, had passed. With
each SPEF read under its own header's divider every net is annotated, and
the measurement at SS reads:

.. list-table::
   :header-rows: 1

   * - domain
     - insertion (limit)
     - skew within the domain
     - skew at crossings with core
   * - core
     - 877.3 ps (600)
     - 276.1 ps
     -
   * - half
     - 872.4 ps (700)
     - 114.8 ps
     - 265.2 ps core to half, 218.1 ps half to core
   * - quarter
     - 968.6 ps (700)
     - 289.4 ps
     - 309.5 ps core to quarter, 187.9 ps quarter to core

At FF the insertion is 584.8 / 563.1 / 675.6 ps, within its limits, and the
skews are 188.4 / 62.4 / 223.1 ps within core / half / quarter and 132.8 to
230.6 ps at the crossings. At SS every figure misses its limit. The
partition's own tree, about 400 ps deep where the plan allows 120 ps, is the
largest part of the insertion, and the spread of its registers' latency
(188 to 454 ps after its tree in run 14) the largest part of the skew.

Flat timing (``make flat-timing``) on the same outputs, one corner and mode
a session:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup
     - hold
   * - SS, functional
     - -208.3 ps, ``rst_half_q_reg`` into partition 0's
       ``u_tx/e3_parked[1]_reg``
     - -83.4 ps, inside partition 4's credit unit
       (``request_count`` into ``arb_req_count``)
   * - SS, shift
     - +3,506.2 ps
     - -113.4 ps, a scan hop inside partition 4 into
       ``u_regs/replay_timeout[6]_reg/SI``
   * - FF, functional
     - +57.2 ps
     - -111.2 ps, the same path inside partition 4
   * - FF, shift
     - +3,952.5 ps
     - -125.1 ps, the same scan hop inside partition 4

The functional hold and the shift-mode hold misses lie inside the partition
of run 14, which had no ECO; the partition's own sign-off found -37.4 ps and
-90.2 ps there. The setup miss runs from the top's half-domain reset register,
now on the ungated clock, into a partition. The hierarchical check, on the
partition's timing view, did not report it; the difference has not been
traced.
