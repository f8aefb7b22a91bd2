ECO trial: the changed nets of one round routed among the kept wires
===================================================================

Every ECO round so far has routed every net again, which takes as long as
the first detailed route (2 h 34 min in run ``closing``) and moves the worst
paths. This trial routes only the nets that one round changed, on run
``closing``'s routed database, to see how long that takes and whether it
ends.

Round 1 of ``ECO_ROUNDS=1 make signoff-record`` in run ``closing``'s clone
(flow of ``678ff99`` with the hold bound of ``4dc6d63``) read the extracted
database and repaired it (``5_2_eco_1_clocks.log``, ``5_2_eco_1_repair.log``):

::

   eco: round 1, 32 clock tree edits
   eco: round 1 before repair, setup -22.8 ps, hold -20.7 ps
   eco: round 1 after repair, setup 2.0 ps, hold -0.2 ps on the global routes of new nets
   eco: 1139 cells new, moved or resized, 2151 nets rewired, 0 wires removed for routing again
   eco: 1750 scan nets of unchanged flops beside them removed for routing again

The run was stopped in its route of every net, and ``flow/eco_route.tcl`` of
``2dfad0c`` then ran on the saved ``5_2_eco_1_placed.odb`` with
``ECO_ROUTE_ALL=0`` and 12 threads, beside the synthesis and placement of
run ``trunk``'s second build.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 14,380 (861 M1 spacing)
     - 21.8 min
   * - 1
     - 2,597 (860 M1 spacing)
     - 22.3 min
   * - 2
     - stopped after about a minute
     -

::

   [ERROR DRT-1231] Pin u_exponent_store/g_group\[15\].g_entry\[15\].value_q\[2\]$_DFFE_PP_/SE does not have access point
   Error: eco_route.tcl, 52 DRT-1231

Readings:

- A pass over the changed nets takes about as long as a pass of the full
  route, because the changed cells are spread over the whole die. Two
  passes took 44 min, against 65 min in run ``closing``'s full route.
- The M1 spacing markers did not move between the passes. M1 is not a
  routing layer here, so they are most likely shapes of kept wires at the
  pins of cells beside the new ones, which the router cannot redraw. A
  route of the changed nets alone would then not end clean. This was not
  confirmed on a marker report, since the router writes one only at its
  end.
- The pin without access point is a scan-enable pin of a flop that the
  round did not touch. The scan-enable tree keeps its wires in the ECO, and
  earlier runs stopped on scan-input pins instead.
- The flow's retry (``ECO_ROUTE_ATTEMPTS``) would clear that flop's nets and
  route again from pass 0. It was not run, for want of time.

The ECO therefore keeps routing every net by default (``ECO_ROUTE_ALL=1``).

Second trial, on run trunk
--------------------------

The flow of ``17ce95a`` routes again the signal nets of every unchanged cell
within 0.5 um of a changed one, not only the scan nets of neighbouring
flops, to clear the kept pin shapes that the first trial's M1 markers
pointed at, and writes the router's markers every pass. In a clone of
``17ce95a`` with a copy of run ``trunk``'s build (stamps current through
detailed routing), ``ECO_ROUNDS=1 ECO_ROUTE_ALL=0 make final
FLOW_CPUS=0-11 FLOW_THREADS=12`` ran round 1 on the extracted routed
database (``5_2_eco_1_clocks.log``, ``5_2_eco_1_repair.log``):

::

   eco: clk minus ctrl_clk mean latency -20.5 ps at SS, -6.2 ps at FF
   eco: ctrl_clk root step 1, clk minus ctrl_clk 3.9 ps at SS, 8.0 ps at FF
   eco: round 1, 19 clock tree edits
   eco: round 1 before repair, setup -20.3 ps, hold -1.9 ps
   eco: round 1 after repair, setup 8.5 ps, hold 5.3 ps on the global routes of new nets
   eco: 2495 unchanged cells beside them
   eco: 261 cells new, moved or resized, 334 nets rewired, 0 wires removed for routing again
   eco: 4671 signal nets of those cells removed for routing again

With the trunk rule, the round changes 261 cells against run ``closing``'s
1,139. Sixteen of the clock edits are slew buffers on bank capture and
write-queue slice leaves.

The route of the changed nets stopped in its first pass, 11 min in, on the
scan-enable pin of an unchanged flop whose nets had all kept their wires
(read in ``5_2_eco_1_placed.odb``; its scan-enable net has 13 pins):

::

   [ERROR DRT-1231] Pin u_write_queue/g_entry\[3\].g_slice\[7\].slice_q\[58\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 52 DRT-1231

The flow's retry listed that pin and another scan-enable pin from the same
log, cleared their flops' nets and started again, and we stopped it within
seconds: each attempt costs at least part of a pass, and a route of every
net fitted the time left, where three failed attempts and then that route
would not. The pass ended before the
router wrote a marker report, so the M1 markers of the first trial were not
read again. Clearing the neighbours' nets did not prevent the stop, and
the earlier reading of the router's source (design review, C3) stands: a
kept net that the router rips up near its pins can find no access point in
the worker's box. The round was then run again from its start with a route
of every net (runs, Run trunk-eco).
