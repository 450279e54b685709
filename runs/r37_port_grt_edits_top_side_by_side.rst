Run 37: the partition finished by one detailed route, and the top laid out beside it
====================================================================================

Run 37 built both levels again from synthesis on RTL ``ef30d34`` with the
flow of ``9fb05bf`` and the final stage of ``158b49b``, on eight threads. The partition's ECO routes the whole
partition again, and in run 36 that route had not finished after more than
five hours, so a partition closed by its ECO could not be built, signed off
and followed by the top in one working day. Two changes move that work ahead:

.. list-table::
   :header-rows: 1

   * - change
     - why
   * - the partition removes hold buffers in excess and gives each bare
       port a BUFx4 at its logic on its first global route, and is then
       routed globally again (``edit_after_global_route`` in
       ``flow/lanai_port/route.tcl``, with the procedures of the ECO), and
       its final stage takes the routed database
     - run 34's fabric inputs ran through up to seven hold buffers with
       +99.8 ps of hold at FF and -116.8 ps of setup at SS, and sign-off
       found 537 ports that meet logic with no buffer; the ECO that mends
       both routes the partition again
   * - the top is laid out, floorplan to detailed route, against an abstract
       written from the partition's global route
       (``make layout-abstract-lanai_port``), and its final stage and
       sign-off read the final abstract
     - the top then routes while the partition does

Partition stages
----------------

Synthesis, floorplan, placement and the clock stage gave run 34's databases
again (5,010 hold buffers after the clock stage, setup -8.1 ps and hold
+11.8 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 663 s
     - first routing without overflow, 794,648 um; of the 29 hold buffers
       through which setup was under 20 ps, 10 removed and 5 kept for hold
       (setup -48.7 ps, hold -38.8 ps read before the block was routed
       again); 594 port buffers at their logic; routed again: setup
       -69.9 ps, hold -12.3 ps; slew on 9 nets (16 buffers); setup repaired
       with 20 ps in hand from -69.9 ps (1,103 cells resized, 1,008 of them
       threshold swaps, 14 buffers); hold from -6.1 ps, 28 buffers; after
       the antenna steps the block was routed again (EST-0005, as before)
       with 59 gcells over, most of them in the north-east corner (run 34:
       263 in 183 gcells, 143 under the north pin row); on that routing
       setup -8.7 ps and hold +2.5 ps (run 34: -53.6 and +5.1 ps), 59%
       utilization
   * - detailed route
     - 11,120 s (the top's stages beside it for the first 30 minutes)
     - 33,025 violations after the first pass, 8,457, 7,589, 1,152, 598,
       383, 319, 300, 195, 175, 86 and 28 after the next eleven (run 34:
       33,536, 9,428, 8,508, 1,906 and 1,289 after the first five),
       **0 after the 22nd**, no antenna violation, 677,052 um,
       at most 28.3 GB
   * - final, GDS and abstract
     - 94 s, 18 s, about 6 minutes
     - the final stage takes the routed database; the LEF is byte for byte
       the one written from the global route

The first final stage wrote a netlist in which each buffered port also met
its logic directly: ``buffer_bare_ports`` moves a port to a new net and
leaves the old net, still named like the port, on the logic side, and the
Verilog writer takes the net named like a port as that port's wire.
Sign-off's structure check found 537 undriven buffer inputs, 591 nets with
two drivers and 54 loops, and equiv 54 outputs and 258 registers that
differ. The final stage now gives each port's net the port's name, swapping
names with the logic's net (594 ports in this run), and then checks that
every port's net carries its name. The routed wires do not move, and the
route did not run again.

Sign-off of the partition (``signoff run signoff/lanai_port.toml -j 5
--record``, signoff 1.6d) on the renamed netlist and its GDS:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed       42 of 207 windows, no judged marker
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed       31.87 mW
   PASS  ir           2 of 2 items passed       0.587 % on VDD, 0.483 % on VSS
   PASS  coverage     3 of 3 items passed       98.855 % lines, 98.6 % branches
   OPEN  electrical   slew/func/SS: 13 pins over; worst u_tx/_34216_/A2 0.3287 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.059216 ns, u_rx/frame_seq[5]_reg/QN to
                      u_seq_rx/c1_gap[1]_reg/D; 162 of 22463 endpoints miss
   FAIL  clocks       slew/func/TT: 68.95 ps (at most 60), half_rst_n_reg/CLK
   OPEN  mutants      25 of 30 caught
   OPEN  rtl          9 of 11160 registers' next states differ from the RTL
   FAIL  record       nothing fails under the pending row lanai_port:record
   SIGNOFF FAIL lanai_port (not signed off): 21 passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 34 (no ECO)
     - run 37
   * - setup at SS
     - -116.8 ps, 987 endpoints, fabric inputs through seven hold buffers
     - -59.2 ps, 162 endpoints, ``u_rx/frame_seq`` into ``u_seq_rx``, and
       fabric inputs through six hold buffers at -49.6 ps
   * - setup at TT
     - +29.5 ps
     - +74.2 ps
   * - hold, both modes, every corner
     - met, at least +6.6 ps
     - met, at least +4.9 ps
   * - slew pins at SS, worst
     - 27, 375.9 ps
     - 13, 328.7 ps
   * - ports that meet logic with no buffer
     - 537
     - none
   * - clock slew at TT
     - met
     - 68.95 ps on ``half_rst_n_reg`` against 60 ps
   * - wire, power, IR drop
     - 680,297 um, 32.04 mW, 0.59%
     - 677,052 um, 31.87 mW, 0.59%

The record check failed only because its pending row had nothing left under
it; the run wrote its 17 figures to ``runs/signoff.csv`` and the row is
removed. The worst setup paths are now inside the block as well as at the
fabric inputs. ``fab_in_data[117]`` still passes six hold buffers, because
global route read only 29 hold buffers on paths under its setup margin, and
the port budgets' reference register is still picked before any parasitics
at the clock stage and global route. The slew misses are within 3% of the
limit. ``half_rst_n_reg`` sits on a long leaf wire of the half tree.

The top
-------

The top was built from its floorplan through detailed routing against the
abstract written from the partition's global route, by hand with that
abstract in a folder of its own (``build/port-r37-grt``), while the partition
was in its first detailed routing pass. ``make layout-abstract-lanai_port``
later wrote the same files byte for byte into ``abstract-5_1_grt``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, global placement, placement, clock stage
     - 65 s, 176 s, 79 s, 176 s
     - 34 hold buffers after the tree, setup -25.0 ps and hold +12.4 ps on
       placement parasitics
   * - global route
     - 124 s
     - no overflow, setup -14.9 ps and hold +11.2 ps (run 34: -86.0 and
       -65.2 ps)
   * - detailed route
     - 1,750 s (beside the partition's route)
     - 5,961 violations after the first pass, 799, 583, 46, 15, 15 and 1
       after the next six, **0 after the eighth**, no antenna violation,
       1,130,825 um, at most 14.9 GB; setup -48.7 ps (``rst_core_n`` into
       ``rst_core_q_reg``) and hold +12.4 ps on the flow's estimates
   * - final and GDS, without the ECO (``FINAL_FROM=5_route``)
     - 65 s, 19 s
     - 203,370 um2 of cells and macros

Sign-off of the top (``signoff run signoff/lanai_slr.toml -j 5``) against
the partition's final views, beside the partition's first sign-off:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed       482 windows, no judged marker
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed       27 of 30, 18 of 20
   PASS  ir           2 of 2 items passed       0.81 %
   OPEN  slack        setup/func/SS: -0.049066 ns, fab_in_data[1954] to g_port[7].u_port/fab_in_data[162]; 70 of 13344
                      output_setup/func/SS: -0.02296 ns, g_port[3].u_port/fab_in_ready to fab_in_ready[3]; 6 of 4610
                      hold/shift/FF: -0.013757 ns, u_ring_hub.req_reg/QN to u_ring_hub.u_sync_req/stage1_reg/D; 11 of 13361
   OPEN  electrical   slew/func/SS: 1 pins over; worst rst_core_q_reg/D 0.4414 ns (at most 0.32)
   FAIL  crossings    unlisted/func: ring_out_data[7]_reg (ring) to scan_out[0] (core)
   FAIL  gatesim      final/test=registers: BENCH FAIL registers cycle 7868: ring answer word 0000 without a pending access
   OPEN  levels       lanai_port: no run of its own has judged this GDS
   FAIL  record       setup slack, cell area and power moved; the bench figures are not recorded
   SIGNOFF FAIL lanai_slr (not signed off): 24 passed

The crossings check failed on the scan hop from a ring-domain output
register to ``scan_out[0]``: the top's chain order of this run ends chain 0
on ``ring_out_data[7]_reg``. The hop joins the listed scan-data crossing,
whose reason covers it, and the crossings check alone then passes (out
``build/signoff-slr-r37-crossings``). The levels item found no partition run
that had judged the partition's GDS, because the partition's final stage and
GDS were written again, with the port nets renamed, while the top's run went
on. The top's GDS was merged again from the new partition GDS after the run;
the names of nets are the only change, and the top's checks were not run
again on it. The partitions are simulated from their RTL in the top's
gate-level runs, so the registers failure lies in the top's own netlist or
its simulation; equiv proves that netlist equal to the synthesized one with
``scan_en`` at 0, and the cause has not been read. The power figure (189.6
against 436.9 mW recorded) counts the partitions only as far as their
Liberty views state power, and why it fell was not read.

Flat across both levels at SS (``make clock-skew``), with the top without
its ECO: insertion 787.3 / 840.1 / 845.4 ps on core / half / quarter, skew
112.9 / 176.6 / 56.5 ps, and 165.0 / 235.1 ps between core and half and
146.2 / 171.2 ps between core and quarter, the worst pairs at the retimed
resets. The clock plan (``make clock-plan CLOCK_PLAN_RUN="run 37"``) was
written from both levels' final databases.

Not run
-------

* The top's ECO, which repairs setup, hold and the reset slew on its
  extracted wires; it was started after the top's route and had not
  finished when this record was written.
* Flat timing across both levels (``make flat-timing``), and clock skew at
  TT and FF.
* An ECO of the partition by sizing on its routed database for the last
  setup and slew misses and the clock slew of ``half_rst_n_reg``.
* The clock stage and global route still pick the port budgets' reference
  register before any parasitics.
