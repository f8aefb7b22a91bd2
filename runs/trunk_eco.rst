Run trunk-eco: one ECO round on run trunk's routed database
===========================================================

Run ``trunk-eco`` takes run ``trunk``'s routed database through one ECO
round with a route of every net, fill, GDS and sign-off.
``ECO_ROUNDS=1 JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12``
ran at ``99d0159`` in a clean clone whose build folder was a copy of run
``trunk``'s, so the stages through detailed routing were kept by their
stamps (their inputs are unchanged since ``ee255ff``) and the ECO stage
(flow of ``17ce95a``) was built. It followed the second ECO trial (runs, ECO
trial), whose route of the changed nets stopped.

ECO round
---------

``5_2_eco_1_clocks.log`` and ``5_2_eco_1_repair.log``:

::

   eco: ctrl_clk root step 1, clk minus ctrl_clk 3.9 ps at SS, 8.0 ps at FF
   eco: round 1, 19 clock tree edits
   eco: round 1 before repair, setup -20.3 ps, hold -1.9 ps
   [INFO RSZ-0038] Inserted 196 buffers in 114 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: round 1 after repair, setup 8.5 ps, hold 5.3 ps on the global routes of new nets
   eco: 261 cells new, moved or resized, 334 nets rewired, 0 wires removed for routing again

Sixteen of the clock edits are slew buffers on bank capture and write-queue
slice leaves. The route of every net took about 1 h 27 min (passes of 35,438,
6,834, 5,159, 246, 14, 2, 1, 1 and 0 violations), about as long as run
``trunk``'s first route. Extraction of the rerouted database
(``5_2_eco_1_extract.log``) read setup -25.5 ps at SS and hold +14.3 / +9.7
/ +3.2 ps at SS / TT / FF, so the route undid the setup repair: +8.5 ps in
the repair's view, -25.5 ps after the route, against -20.3 ps before the
round.

Sign-off
--------

Sign-off (``build/signoff/run.log``) ended ``SIGNOFF FAIL`` with 24 checks
passed: ``routing`` and ``clocks`` failed (``clocks`` only on the pending
row for clock-pin slew, which no longer fails), ``slack`` and
``electrical`` stayed open, and ``make power-report`` failed on the
two-user ratio. The release bars (``build/signoff_release``) ended
``SIGNOFF FAIL`` with 25 passed and ``routing``, ``slack``, ``clocks`` and
``electrical`` failed. ``make signoff-record`` ended with 9 steps passed and
3 failed (``power-report``, ``signoff``, ``release``); the hand-off views
and every other project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``trunk-eco``
     - Run ``trunk`` (no ECO round)
   * - Setup at SS
     - -25.5 ps, 48 of 28,331 endpoints, -598.9 ps in all
       (``u_normalizer/stage1_row`` to ``u_normalizer/out_data[576]``)
     - -20.3 ps, 28 endpoints, -117.6 ps in all
   * - Hold at SS / TT / FF
     - +3.8 / -0.9 / -4.5 ps (0 / 1 / 1 endpoints, port ``rd_req_index[3]``
       to ``u_arbiter/request_index[3]``)
     - +4.5 / -1.3 / -2.6 ps (0 / 1 / 2 endpoints)
   * - Data slew at SS
     - 13 pins over 320 ps, worst 331 ps, all scan-enable pins of
       write-queue registers; none at TT and FF
     - 180 pins over, worst 382.1 ps
   * - Register clock-pin slew at TT
     - 46.8 ps, none over 60 ps
     - 94.0 ps, 33 pins over
   * - Port registers against the mean latency at SS
     - 0 of 2,280 over 47.05 ps (worst 27.0 ps)
     - 0 over (worst 26.6 ps)
   * - Routing rules
     - 1 M3 corner spacing marker (``net12265`` and ``u_write_queue/_03276_``
       at 104.391, 140.769 um), which the router did not report
     - none
   * - ``clk`` minus ``ctrl_clk`` mean latency, SS / FF
     - 4.3 / 8.5 ps (``make check-latency``)
     - -20.5 / -6.2 ps
   * - Static drop, VDD / VSS
     - 1.43% / 1.72% at 89.8 mW (estimate)
     - 1.42% / 1.72% at 89.8 mW
   * - Idle / two-user standard-cell power of full load
     - 9.9% / 41.1% (25.41 mW full load at TT)
     - 9.9% / 41.0%

Memory BIST on the final netlist passed as in run ``trunk`` (``make
bist-record``). The worst path of each mode, corner and check is in runs,
Run trunk-eco: worst paths at sign-off.

Readings
--------

- The ECO's clock edits closed the clock-pin slew (33 pins at 94.0 ps to
  none over, worst 46.8 ps) and balanced ``ctrl_clk`` to within 8.5 ps of
  ``clk``. Its ``repair_design`` closed the data slew except on the
  scan-enable tree, which the repair leaves as routed: after the route of
  every net, 13 of its pins read 331 ps at SS.
- A route of every net moves every path. The repair left +8.5 ps in its
  view, and the new routes read -25.5 ps on other paths (the worst is now
  in the normaliser's output registers). This is the case of the design
  review's C3 again, and a route of only the changed nets still stops on
  DRT-1231 (runs, ECO trial). A second round would move the paths again.
- The hold miss on the input port path ``rd_req_index[3]`` to
  ``u_arbiter/request_index[3]`` reads +3.2 ps at FF in the ECO's view and
  -4.5 ps at sign-off. The port delays count from a reference register at
  the mean clock arrival. The ECO reads ``5_1_grt.sdc``, written at global
  route, where every ``clk`` port names
  ``u_exponent_store/g_group[11].g_entry[5].value_q[2]`` (chosen on the
  estimates, in one session for all corners). Sign-off chooses again on
  the final database for each corner (``effective.sdc``): two write-queue
  registers at SS and TT, and ``rd_rsp_data[480]`` at FF. The ECO thus
  repairs port paths against a reference that sign-off no longer uses. It
  should read the mode's constraints again on the extracted wires, one
  corner at a time for the port budgets; this was not done.
- The M3 corner spacing marker was found by sign-off's ``routing`` check
  and not by the router, which ended with 0 violations. It is listed as a
  pending row; ``signoff run --only routing`` on this database with that
  list then reads the check as open.
