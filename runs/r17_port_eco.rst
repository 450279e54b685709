Run 17: ECO on the routed partition of run 14
=============================================

The ECO stage (``flow/lib/eco.tcl``) ran for the first time on a partition,
on run 14's routed database (RTL ``7075690``), to learn what repair on
extracted parasitics gains and how the router copes with the changes. The
stages up to routing were not built again: the constraints had changed since
run 14 (scan data cut in functional mode), so the stage commands were
called directly and not through make, which would have started again from
the floorplan. Eight threads, with the top's routing (run 18) beside it.

Repair
------

Three attempts stopped before routing, and each stop changed the stage:

* Setup repair stopped in rebuffering with ``RSZ-0074`` (a net of 60 pins
  whose global route reached 1 of them), also after a fresh global route of
  every net. Setup is now repaired by sizing, threshold swaps and load
  splitting only (``-skip_buffering -skip_gate_cloning
  -skip_buffer_removal``), which also disturbs the routed wires least.
* The incremental global route after repair sat for over 15 minutes on one
  thread without allowing overflow. It now goes on with what overflow
  remains, as the partition's global routing does.
* One attempt was stopped by hand together with another run that had been
  started from the same shell.

The last attempt repaired, on run 14's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
     - changes
   * - functional hold, both corners (flow's variant)
     - -72.2 ps, 199 endpoints
     - -6.2 ps (``SI`` pins, inside the 8 ps margin)
     - 21 buffers
   * - functional setup at SS
     - -131.6 ps, 2,924 endpoints, TNS -112.4 ns
     - -64.1 ps, 942 endpoints, TNS -22.4 ns
     - 621 cells resized (218 up, 403 to a faster threshold), 134 pin swaps
   * - shift-mode hold, own session
     - -97.6 ps, 627 endpoints
     - +8.0 ps
     - 1,865 buffers, 1.2% more area

The worst setup paths left are the reset from ``rst_core_n`` into the credit
unit's queue registers (``u_credit/queue[2].room_q[2]_reg``) and the transmit
CRC, as in run 14. Shift-mode hold was worst at the register chain's inputs
and at the replay read data (``u_tx/pack.read_data``), whose minimum input
delay in shift mode is 0 at the scan clock's mean arrival against 90 ps in
functional mode. Legal placement moved the new and resized cells by 7,774 um
in all, 14 um at most, and 4,197 nets lost their wires.

Routing
-------

The router routes the whole block again after an ECO, starting from the
routed wires:

.. list-table::
   :header-rows: 1

   * - pass
     - run 14
     - run 17
     - time (run 17)
   * - 1
     - 40,943
     - 25,299
     - 30 min
   * - 2
     - 10,627
     - 11,834
     - 28 min
   * - 3
     - 8,936
     - stopped
     -

The third pass stopped at once with ``DRT-1231``: the scan input of
``u_tx/seq/entry[62].odd_entry[5]_reg`` has no access point. Peak memory was
30.9 GB. No ECO database, GDS or sign-off run came of it, so the partition's
sign-off figures stay those of run 14.

What it shows
-------------

Repair on the routed partition halves the setup miss with sizing alone and
closes both holds, at the cost of 1,886 buffers. It does not help the
router: after two passes the count is where run 14's was. The vertical
tracks (run 16) have to be freed before an ECO can close the partition. The
access-point failure is open; it has to be traced before the ECO's router
runs past two passes.
