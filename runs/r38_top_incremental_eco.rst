Run 38: the top after an ECO that routes only what it changes
=============================================================

Run 38 kept run 37's partition as it stands (RTL ``ef30d34``, routed, no
ECO) and built the top again from its floorplan against the partition's
global-route abstract, on eight threads. Run 37's top had missed setup by
49.1 ps at its fabric inputs and slew at its reset register before its ECO,
and its ECO, which routed the whole top afresh, made setup worse (-99.2 ps
on its own extraction). Its gate-level registers test also failed.

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - the top's global route keeps 30% of slew and load and 30 ps of setup
       in hand (``grt_design_margin``, ``grt_setup_margin`` in
       ``flow/lanai_slr/route.tcl``)
     - in run 37 global routing put 22.7 fF and 48.4 ps of wire on
       ``fab_in_data[1954]``'s way into partition 7, where sign-off found
       30.0 fF and 83.4 ps, and the reset wire to ``rst_core_q_reg`` reached
       441 ps of slew after an estimate under the limit
   * - the ECO routes only the nets of new, resized or moved cells again, at
       both levels (``eco_reroute_all 0``), after taking every cell's access
       points again (``pin_access`` in ``flow/lib/eco.tcl``)
     - routed afresh, run 37's top read -99.2 ps after its ECO: the slew
       buffers on the reset wire were sized on nets with no parasitics, and
       two BUFx2 then drove 20.5 fF each at 85.3 and 123.4 ps
   * - the partition's ECO sizes cells, adds slew buffers and buffers a
       register clock pin far from its leaf, and removes no cell
       (``flow/lanai_port/eco.tcl``); still outside the default flow
     - the setup, slew and clock slew misses of run 37's partition, without
       the five-hour fresh route of run 36
   * - the testbench's ring monitor takes no answer from test mode until the
       next ring reset (``tb/lanai_slr_tb.sv``)
     - the interface specification (section Test mode) leaves every port
       undefined in that window, and the scan netlist's ring hub shifts in it

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, global placement, placement, clock stage
     - 67 s, 171 s, 77 s, 155 s
     - as in run 37: 34 hold buffers, setup -25.0 ps and hold +12.4 ps on
       placement parasitics
   * - global route
     - 286 s
     - 26 nets over the slew limit with 30% in hand, 31 buffers; setup
       repaired with 30 ps in hand, 696 cells resized (424 threshold
       swaps) and 4 buffers; setup -14.9 ps at ``fab_in_credit_vc[0]``, on
       a path from a partition's output, and hold +9.9 ps
   * - detailed route
     - 1,968 s
     - 6,096 violations after the first pass, then 739, 507, 43, 15 and 15,
       **0 after the seventh**, 1,128,658 um, at most 11.9 GB
   * - ECO, against run 37's final partition views
     - 2,076 s
     - setup -41.2 ps read first (run 37's routed top: -49.1 ps); 20 delay
       buffers ahead of the partitions' clock taps; functional hold at FF
       +7.6 to +10.1 ps; setup by sizing, 1,055 cells, which stopped at
       -39.3 ps on ``g_port[5]``'s ``fab_in_data[117]``; slew with 30% in
       hand, 525 buffers on 524 nets and 164 cells resized; shift-mode hold
       -4.5 to +10.2 ps; 2,004 nets routed again, 8,998 violations after the
       first pass, **0 after the eighth** (31 minutes, at most 12.8 GB); the
       ECO's own extraction reads setup -32.7 ps
   * - final and GDS
     - 65 s, 19 s
     - run 37's final partition GDS merged

Sign-off of the top (``signoff run signoff/lanai_slr.toml -j 8 --record``,
signoff 1.6d) against run 37's final partition views and GDS. A first run
beside the partition's ECO route was stopped by the kernel's out-of-memory
killer; this one ran alone with the flat checks below:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed       482 windows, no judged marker
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  mutants      2 of 2 items passed       27 of 30, 18 of 20
   PASS  ir           2 of 2 items passed       0.747 % on VDD, 0.724 % on VSS
   OPEN  slack        setup/func/SS: -0.032668 ns, fab_in_data[1864] to g_port[7].u_port/fab_in_data[72]; 43 of 13344
                      output_setup/func/SS: -0.007605 ns, g_port[1].u_port/fab_out_data[97] to fab_out_data[353]; 2 of 4610
   FAIL  electrical   nothing fails under the pending row lanai_slr:electrical: remove the row
   FAIL  gatesim      nothing fails under the pending row lanai_slr:gatesim: remove the row
   OPEN  levels       lanai_port: build/signoff/lanai_port/report.json says OPEN
   FAIL  record       nothing fails under the pending row lanai_slr:record: remove the row
   SIGNOFF FAIL lanai_slr (not signed off): 25 passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 37 (no ECO)
     - run 38 (after its ECO)
   * - setup at SS
     - -49.1 ps, 70 endpoints
     - -32.7 ps, 43 endpoints
   * - output setup at SS
     - -23.0 ps, 6 endpoints
     - -7.6 ps, 2 endpoints
   * - hold, both modes, every corner
     - -13.8 ps in shift mode at FF
     - met, at least +0.9 ps
   * - slew
     - 441.4 ps at ``rst_core_q_reg/D``
     - met
   * - gate-level simulation
     - ``registers`` fails
     - 24 of 24
   * - cell area, power, IR drop
     - 1,766 um2, 189.6 mW, 0.81%
     - 1,847 um2, 445.5 mW, 0.75%

Electrical, gatesim and record failed only on their pending rows, which had
nothing left under them; the rows are removed, and the run wrote the top's
18 figures to ``runs/signoff.csv``.
With the rows removed, the two checks alone pass (``--only
gatesim,electrical --out build/signoff-slr-r38-rows``): electrical 13 of 13,
gatesim 24 of 24.

The registers test had failed in run 37's gate-level simulation from every
initial state. Near its end the testbench raises ``scan_en`` for six cycles
in test mode, and in the scan netlist the ring hub's registers shift chain
data and raise ``ring_out_valid``. The testbench's ring monitor still took
answer words until its own ring reset, one ring edge after test mode ended,
and failed on a word that no access had asked for. The interface
specification (section Test mode) leaves every port undefined from test
mode until the resets that follow it, so the monitor now takes no answer
words in that window; the RTL, in which no register shifts, passed before
and after the change, and ``make bench`` passes its 17 tests.

The fabric inputs are the last setup misses. Each fabric pin stands in the
north pin row straight above its partition pin, about 100 um away across the
replay strip, mostly over the SRAMs. In run 38's final top the worst one,
from ``input1024`` (BUFx12f) to partition 7's ``fab_in_data[72]``, runs 97.4 um
on M5 and about 1.4 um on M3 and M4. At SS that wire took 83.4 ps from a BUFx4
and 64.7 ps from a BUFx12f in run 37, and the fabric budgets leave the top
80 ps between its own 515 ps and the partition's 595 ps, for the buffer and
the wire together.
Sizing alone can't close it. A route on M7, whose tracks are wider, a
wider wire, or budgets that give the top more of the cycle could.

The partition's ECO
-------------------

``make eco-lanai_port`` ran on run 37's routed partition. On the extracted
wires it buffered ``half_rst_n_reg``'s clock pin (64 um from its leaf
driver, 68.95 ps of clock slew at TT in run 37), put 122 slew buffers on 115
nets and resized 10 cells, added 10 hold buffers (hold +4.9 ps before), and
took setup from -59.2 to +15.1 ps by sizing 330 cells, 265 of them threshold
swaps; shift-mode hold took one buffer. 958 nets were routed again.

* The first try took the access points that the global route stage had
  stored, and the detailed router stopped in its first pass with DRT-1231
  (no access point at ``u_rx/crc[9]_reg/SE``), as run 30's had at another
  scan enable pin.
* With ``pin_access`` run again first, the first pass finished with 35,299
  violations in about 25 minutes and the second with 9,807 in about 37, as
  costly as the partition's own route (33,025 and 8,457 in run 37). The
  router was stopped by the kernel's out-of-memory killer in its third pass
  (29.1 GB), beside both levels' sign-off runs.
* A third start was stopped by hand in its first pass, to leave the machine
  to the top's sign-off.

The partition of record therefore stays run 37's routed database, and
``FINAL_FROM_lanai_port=5_3_eco`` still takes the ECO's. Its sign-off was run
again on that database for the flat checks below (``signoff run
signoff/lanai_port.toml -j 4``): 22 checks pass, the record check among
them with run 37's figures, and slack, electrical, clocks, mutants and rtl
(``tool:``) stay open as in run 37.

Flat checks
-----------

Flat across both levels, from both sign-off runs' netlists and parasitics
(``make clock-skew``; ``make flat-timing`` with one corner a process, after
two sessions beside the top's first sign-off were stopped by the
out-of-memory killer, at about 10.5 GB each):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion core / half / quarter
     - 831.2 / 865.9 / 837.6 ps
     - 661.5 / 667.8 / 650.6 ps
     - 535.3 / 540.4 / 550.6 ps
   * - skew core / half / quarter
     - 157.1 / 190.5 / 50.1 ps
     - 139.5 / 141.5 / 40.0 ps
     - 98.5 / 104.4 / 39.8 ps
   * - crossings core to half, half to core, core to quarter, quarter to core
     - 191.2 / 217.7 / 139.3 / 138.1 ps
     - 145.2 / 149.5 / 116.8 / 88.6 ps
     - 102.8 / 120.1 / 109.6 / 82.0 ps
   * - setup, function mode
     - -100.9 ps
     - +28.5 ps
     - +86.4 ps
   * - hold, function mode
     - -1.9 ps
     - +1.4 ps
     - -0.4 ps
   * - hold, shift mode
     - -18.5 ps
     - -6.3 ps
     - -16.1 ps

At SS core runs from 674.1 ps at the generator's ``core_enable_reg`` to
831.2 ps inside partition 2, and half ends at partition 2's
``half_rst_n_reg``, the register on a long leaf wire that the partition's
ECO buffers. The flat setup miss is a fabric input into partition 6
(``fab_in_data[1608]`` to ``u_tx/in_data[72]_reg``), where the top's miss and
the partition's own add up. The function-mode hold misses lie inside
partitions 6 and 4, where core meets half and quarter. The top's clock plan
was written again (``make clock-plan CLOCK_PLAN_RUN="run 38"``), and ``make
targets-lanai_port targets-lanai_slr`` gave SLVT 1.76% and 5.60%, the
partition's utilization 59.4% (a miss, now listed), the outline 728.0 x
329.4 um and the two levels' IR drop together 1.33%.

Not run
-------

* The partition's ECO to its end, and a sign-off of its result.
* The top again against a partition after its ECO.
