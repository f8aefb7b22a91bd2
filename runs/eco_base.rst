ECO of run base
===============

The ECO stage of run ``base`` had stopped three times with ``DRT-1231`` on
one scan-enable pin (``route_base.rst``). This record covers the fix of that
stop and the two ECO runs on the routed database of run ``base`` that
followed: ``eco-route``, which repairs timing and slew only, and
``eco``, which also edits the clock tree for port-register skew and
clock-pin slew. Both start from the same saved routed database and its SPEF,
and ran with 12 threads.

Pin without an access point
---------------------------

A probe session (a scratch script, not in the repository) loaded the routed
database and ran the ECO's first repair step. It found 77,151 nets with
wires before ``repair_design`` and 77,118 after it, and none of the 62 nets
that the repair had rewired still had a wire. So the resizer removes the
wires of every net that it touches, and the ECO's own pass had nothing left
to remove (it reported ``0 wires removed`` in every attempt). The failing
pin's net, ``net11386`` with 21 pins, kept its wire and was not touched:

.. code-block:: text

   probe: SE net net11386 iterms 21 wire _788633357e550000_p_odb__dbWire
   probe: changed nets 62 with wire 0

The router's first iteration works through every region again, and a
worker stops with ``DRT-1231`` when a pin of a net that it routes has no
access point inside its region. Why the access point of this pin, found in
the original route, is not found again with the old wire in place was not
worked out.

The ECO's detailed route now runs in a session of its own
(``flow/eco_route.tcl``). It first removes the wires of the nets on every pin
in ``flow/eco_pins.txt``, which holds the pin above, so that they are routed
afresh like the nets that the repair changed. If the router still stops with
``DRT-1231``, ``make eco`` adds the pin that it names and runs the route
again with every signal wire removed and the global routes kept.

Clock tree edits
----------------

Sign-off had found the read-data registers up to 94.3 ps from the mean
``clk`` latency against 47.05 ps, and 7 clock pins over 60 ps of slew at TT.
The clock arrivals at the slow corner, read from the routed database, showed
the cause of the first: the tree builder had balanced each output lane gate
behind a chain of delay buffers, and lanes 3 to 7 came out late.

.. list-table::
   :header-rows: 1

   * - Lane
     - Registers after the mean (ps)
     - Gate moved to
     - Predicted after the move (ps)
   * - 0
     - +21.9
     - ``delaynet_60_clk``
     - -5.9
   * - 1
     - +4.3
     - stays
     - +4.3
   * - 2
     - -15.3
     - stays
     - -15.3
   * - 3
     - +47.7
     - ``delaynet_23_clk``
     - +2.3
   * - 4
     - +45.2
     - ``delaynet_23_clk``
     - +0.9
   * - 5
     - +83.7
     - ``delaynet_23_clk``
     - +8.5
   * - 6
     - +69.9
     - ``delaynet_23_clk``
     - -5.5
   * - 7
     - +92.0
     - ``delaynet_23_clk``
     - -0.4

``flow/eco_clocks.tcl`` moves the clock pin of a late lane's gate up the
tree, one buffer at a time, until its registers are predicted within 10 ps
of the mean. The prediction takes the lane's mean arrival less the gain in
arrival at the gate's clock pin. A probe of the edits alone, also a scratch script, read every lane
within 11 ps of the new mean (476.6 ps). The same script gives every group of
register clock pins over 52 ps of slew at SS a ``BUFx8`` of its own beside
them: 7 buffers for 30 pins, none in front of a macro.

Two tool faults shaped the script. ``insert_buffer`` with a location stopped
with a floating-point exception inside the detailed placer
(``dpl::Opendp::pointOffMacro``), so the buffers are made in the database.
After such edits the next resizer command stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, even after the wires were estimated again,
so the edits run in their own session ahead of the repair, which then reads
the database afresh. That session's global route then reported congestion
(``GRT-0116``) at the end of the repair, which did not happen without the
clock edits, so the repair's incremental global route allows it and the
detailed router settles it.

Runs
----

Run ``eco-route`` (the first stage of this record, without the clock edits)
passed the point where the earlier attempts had stopped and had 2,375
router violations in its third iteration when it was killed, together with
the first route of ``eco``, by the kernel's out-of-memory killer: two
detailed routes of 33 GB each had been started side by side on 47 GB. Both
went on to the fallback of routing every net, which was stopped,
and ``make eco`` now retries only when the log names a pin without an
access point. Run ``eco`` then ran its route alone, in the same
sessions that ``make eco`` runs, with 12 threads:

.. list-table::
   :header-rows: 1

   * - Session
     - Minutes
     - Result
   * - Extraction of the routed database
     - 1
     - setup -49.1 ps at SS, hold -16.9 ps (SS) and -19.9 ps (FF)
   * - Clock tree edits
     - 2
     - 6 lane gates moved, 7 slew buffers for 30 clock pins, 20 nets rewired
   * - Repair, legalisation, global route
     - 2
     - 114 buffers for 88 slew violations, 50 cells resized and 1 buffer for
       setup (+7.1 ps on its estimate, margin 5 ps), 6 hold buffers (+5.4 ps),
       200 cells legalised
   * - Detailed route, old wires kept
     - 40
     - stopped in the third iteration: ``[ERROR DRT-1231] Pin
       g_bank\[5\].u_bank/compare_pipe\[1\]$_SDFF_PP0_/SI does not have
       access point``
   * - Detailed route, every net again along the kept global routes
     - 78
     - violations 26,595, 3,671, 2,456, 73, 15, 9 and 0
   * - Extraction of the result
     - 2
     - setup -22.1 ps at SS, hold -21.0 ps (SS) and -19.2 ps (FF)

So the second attempt, which routes everything again, made the final
database. Setup improved from -49.1 to -22.1 ps. The ``ctrl_clk`` to ``clk``
hold misses now meet (by 4.7 ps at FF), but the new route of every net left
other hold paths short, which the repair had not seen on the old wires.

Sign-off
--------

``make signoff-record`` in a clean checkout of ``d2c50bb`` built the fill,
final report and GDS again, since only the ECO's inputs had changed, and ran
the sign-off command beside the views and the project's checks (56 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run base
     - Run eco
   * - Setup WNS at SS (ps)
     - -49.1, 242 endpoints
     - -22.1, 43 endpoints
   * - Hold WNS at SS / TT / FF (ps)
     - -16.9 / -15.9 / -19.9
     - -24.7 / -19.7 / -20.5
   * - Port registers over 47.05 ps of skew at SS
     - 535 (worst 94.3 ps)
     - 5 (worst 93.1 ps)
   * - Clock-pin slew at TT
     - 91.8 ps, 7 pins over 60 ps
     - 46.8 ps
   * - Data pins over 320 ps of slew at SS
     - 152
     - 0
   * - Static drop, VDD
     - 2.28%
     - 2.28%
   * - Router violations
     - 0
     - 0

The hold misses are ``scan_in[9]`` to the first flop of chain 9, whose
clock comes 68 ps (TT) after the mean latency that the port budget counts
from, and 56 paths from the bank 6 macro to its capture registers at SS (up
to -6.5 ps). The five port registers still over the skew limit are all first
or last flops of scan chains, which are port registers through ``scan_in``
and ``scan_out``. Sign-off ended ``SIGNOFF FAIL``, 24 checks passed, with
``slack`` open and ``clocks`` and ``electrical`` failed, the latter two also
because the pending rows for slew had nothing left to cover.

``check-final`` failed: chains 9, 10, 12 and 14 trace short from
``scan_in`` (179, 107, 0 and 438 flops). The repair had used 28
``HB4xp67`` delay cells for hold, some on scan paths, and the chain trace
passes only buffers and inverters. The flow bars every ``xp`` cell in its
dont-use list, but the ECO's sessions never set that list, so the resizer
also chose one ``NOR2x1p5`` cell and one ``SDFHx2`` flop. ``check-scan``, which shifts every chain
through the final netlist, passed.

Next
----

- Set the dont-use list in the ECO's sessions and run the ECO again. The
  list is set in ``flow/eco_common.tcl`` since this run, which has not been
  repeated with it.
- Route every net again from the start: the route that keeps the old wires
  stopped in both runs and cost 40 minutes before the fallback.
- Repair hold on the extraction of the new route, with a second round of
  the ECO, and give the scan-chain ends registers near the mean latency when
  the chains are stitched.
