Runs
====

One row for each flow run that decided something, with its record beside this
file. Slack is in ps at the slow corner (SS, 5% OCV, 28 ps setup uncertainty)
unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
   * - place-32 (place_32.rst)
     - ``4dd6a49``
     - Detailed placement
     - -119.3 (every violator starts at ``scan_en``; +41.0 without it)
     - -279.6
     - -7.4
     - not read
     - not routed
     - 43,356
   * - place-16 (place_16.rst)
     - ``66bc724``
     - Detailed placement
     - -7.6
     - -0.32
     - -7.3
     - not read
     - not routed
     - 42,394
   * - cts-nested (cts_nested.rst)
     - ``7331a22`` and flow changes
     - Clock tree, repair stopped
     - -110 (gating check)
     - -16.3
     - -189
     - not routed
     - not routed
     - 42,394
   * - flat (cts_stitch.rst)
     - ``58c25bc``
     - Global route, repair stopped
     - -58.1
     - -0.19
     - -219.2
     - 0
     - not routed
     - 42,394
   * - stitch (cts_stitch.rst, route_stitch.rst)
     - ``869ad17``
     - Detailed routing, second pass (not finished)
     - -56.9 (global route)
     - -0.06
     - +10.0
     - 0
     - 26,887 after the first pass
     - 42,307
   * - cts-gate (cts_gate.rst)
     - ``03921dd``
     - Global route
     - -6.7 (was -56.9 in run stitch)
     - -16.3
     - +0.7 (FF)
     - 0
     - not routed
     - 42,307
   * - base (route_base.rst)
     - ``03921dd``
     - GDS, ECO stopped (DRT-1231)
     - -49.1 (extracted, before the ECO)
     - not read
     - -19.9 (FF, extracted)
     - 0
     - 0 router violations
     - 42,307
   * - eco (eco_base.rst, paths_eco.rst)
     - ``d2c50bb``
     - GDS, after the ECO on the routed database of base
     - -22.1 (extracted, 43 endpoints)
     - -0.220
     - -24.7 (SS), -20.5 (FF)
     - not read (congestion allowed in the ECO's incremental route)
     - 0 router violations
     - 42,307
   * - eco2 (eco2_base.rst)
     - ``86e8317``
     - GDS, second ECO on the routed database of base
     - -26.0 (extracted, 14 endpoints)
     - -0.123
     - -5.9 (SS), -9.6 (FF)
     - not read (congestion allowed in the ECO's incremental route)
     - 0 router violations
     - 42,307
   * - power-cts (power_rtl.rst)
     - ``4565ae1``
     - Clock tree, power estimate
     - +30.2 (placement estimate)
     - 0
     - +10.0
     - not routed
     - not routed
     - 42,307
   * - power (power_rtl.rst)
     - ``b6951dc``
     - Detailed routing, ECO not run
     - -20.8 (extracted, before the ECO; +30.1 at global route)
     - not read
     - -18.4 (SS), -18.3 (FF), extracted
     - 0
     - 0 router violations
     - 42,307
   * - release (release.rst, paths_release.rst)
     - ``5e3cac8``, clean checkout
     - GDS and sign-off, ``make signoff-record`` from an empty build folder
     - -24.0 (sign-off, 57 endpoints)
     - -0.332
     - -2.0 (SS), -1.5 (TT), -7.2 (FF), sign-off
     - 0
     - 0 router violations, 0 judged DRC markers
     - 42,307
   * - held (power_rtl.rst)
     - ``075dd45``
     - Detailed routing after a power estimate at the clock tree, ECO not run
     - +30.1 at global route (repair's view); not extracted
     - 0
     - +10.0 at global route
     - 0
     - 0 router violations
     - 42,307
   * - close (close.rst, estimates.rst, hold_buffers.rst)
     - ``075dd45`` RTL, flow of ``0d55465`` to ``fb9b78c``
     - GDS of the routed database, ECO round 1 not routed
     - -42.6 after detailed routing (extracted); +29.2 at global route (repair's view)
     - not read
     - -22.6 (SS), -20.8 (TT), -21.5 (FF) after detailed routing
     - 0
     - 0 router violations before the ECO
     - 42,307
   * - next (estimates.rst)
     - flow of ``0471fa6`` (``flow/parasitics.tcl``)
     - Global-route repair, stopped for want of time
     - -41.1 at global route before repair (new estimates), against -19.3 with the kit's on the same placement
     - -0.380
     - not read
     - 0
     - not routed
     - 42,307
   * - final (final.rst, paths_final.rst, bist_final.rst, estimates.rst, grid_layers.rst)
     - ``2816340`` to route, ECO of ``94d6c32``
     - GDS after one ECO round
     - -7.6 (extracted, after ECO round 1); -21.0 before the ECO; global route's estimate within 4.9 ps of extraction on average
     - -0.023
     - -37.9 (SS), -4.5 (TT), -10.1 (FF)
     - 0
     - 0
     - 42,307
   * - balance (balance.rst, paths_balance.rst, hold_buffers.rst)
     - ``ddb10e9`` to route, ``35d8085`` ECO stage with ``ECO_ROUNDS=0``
     - GDS of the routed database with no ECO round, and sign-off
     - -3.9 (extracted, before the ECO); -6.0 at global route
     - -0.007
     - -11.0 (SS), -9.8 (TT), -15.9 (FF)
     - 0
     - 0
     - 42,307
   * - leaves (leaves.rst)
     - ``cb6ea82``, then ``13fefcd`` from synthesis
     - Global-route hold repair, stopped
     - +14.9 after the global-route setup repair (``13fefcd``)
     - 0.0
     - -19.4 when the hold repair stalled (1,520 endpoints before it)
     - 0
     - not routed
     - 42,307
   * - closing (closing.rst, paths_closing.rst, bist_closing.rst)
     - ``678ff99``
     - GDS of the routed database with no ECO round, and sign-off
     - -22.8 (extracted); -20.2 at global route
     - -215.2
     - +11.0 (SS), -6.5 (TT), -17.9 (FF)
     - 0
     - 0
     - 42,307
   * - trunk trial (trunk_grt.rst)
     - run ``closing``'s tree with the trunk rule, ``grt_repair.tcl`` of ``678ff99``
     - Global route with repair (3 threads)
     - +0.24 at global route, against -20.15 in run ``closing``
     - 0.0
     - +9.75 after 90 hold buffers, against -12.31 after 801
     - 0
     - not routed
     - 42,307
   * - trunk (trunk.rst)
     - ``2dfad0c``
     - Detailed routing, stopped in pass 8 (``Rect Only`` on the double-width trunk)
     - +0.24 at global route
     - 0.0
     - +9.75 at global route
     - 0
     - 178 in pass 7, 153 of them ``Rect Only``
     - 42,307
   * - trunk, second build (trunk.rst)
     - ``ee255ff``
     - Global route; first routing pass on a copy
     - -1.54 at global route
     - not read
     - +10.01 at global route after 395 hold buffers
     - 0
     - 35,048 after pass 0, no ``Rect Only``
     - 42,307
   * - trunk, second build signed off (trunk.rst)
     - ``78d1742`` (flow inputs of ``ee255ff``)
     - Sign-off with no ECO round: ``SIGNOFF FAIL``, 25 passed
     - -20.3 (extracted, 28 endpoints); -1.54 at global route
     - -117.6
     - +4.5 (SS), -1.3 (TT), -2.6 (FF), 1 and 2 endpoints
     - 0
     - 0
     - 42,307
   * - ECO trial (eco_incremental.rst)
     - run ``closing``'s round-1 repair, ``eco_route.tcl`` of ``2dfad0c``
     - Route of the changed nets, stopped in pass 2 (DRT-1231)
     - +2.0 in the repair's view
     - not read
     - -0.2 in the repair's view
     - not read
     - 2,597 after pass 1
     - 42,307
   * - ECO trial, second (eco_incremental.rst)
     - run ``trunk``'s round-1 repair, ECO of ``17ce95a``
     - Route of the changed nets and their neighbours' nets, stopped in pass 0 (DRT-1231)
     - +8.5 in the repair's view (-20.3 before)
     - not read
     - +5.3 in the repair's view (-1.9 before)
     - not read
     - 7,476 at half of pass 0
     - 42,307
   * - trunk-eco (trunk_eco.rst)
     - ``99d0159`` (ECO of ``17ce95a``) on run ``trunk``'s routed database
     - Sign-off after one ECO round with a route of every net: ``SIGNOFF FAIL``, 24 passed
     - -25.5 (extracted, 48 endpoints); +8.5 in the repair's view
     - -598.9
     - +3.8 (SS), -0.9 (TT), -4.5 (FF), 1 endpoint each
     - 0
     - 0 from the router; 1 M3 corner spacing at sign-off
     - 42,307
   * - reset (reset.rst, paths_reset.rst, bist_reset.rst)
     - ``e3117ce`` from an empty build folder, sign-off at ``087a29e``
     - GDS of the routed database with no ECO round, and sign-off: ``SIGNOFF FAIL``, 24 passed; again at ``f80ffb9`` with the new pending list, ``SIGNOFF OPEN``, 25 passed
     - -8.3 (sign-off, 3 endpoints); +14.7 at global route (repair's view)
     - -14.1
     - +13.0 (SS), +6.2 (TT), -9.7 (FF), sign-off
     - 0
     - 0
     - 42,307
   * - ECO trial on run reset (eco_reset.rst)
     - ``087a29e``, one ECO round on run ``reset``'s routed database
     - Route of the changed nets, three attempts, each stopped by DRT-1231 (pass 0, then pass 2 twice); stopped before the route of every net
     - +10.0 in the repair's view (-8.3 before the round, -39.4 after the clock edits)
     - not read
     - +5.5 in the repair's view (-9.7 before)
     - not read
     - 2,076 at 90% of pass 2 of the third attempt
     - 42,307
   * - reset-eco (reset_eco.rst, paths_reset_eco.rst, bist_reset_eco.rst)
     - run ``reset``'s routed database, ECO stage at ``c93e7d5``, final stage at ``77d25bf``, sign-off at ``43f7b66``
     - One ECO round with a route of every net, threshold-voltage swaps in the final stage, sign-off: ``SIGNOFF FAIL``, 27 passed, ``clocks`` failed on 2 clock pins at 65.3 ps (TT)
     - +8.3 (sign-off); +20.2 in the repair's view, +5.5 extracted before the swaps
     - 0
     - +23.0 (SS), +14.5 (TT), +4.6 (FF), sign-off
     - 0
     - 0
     - 42,307
   * - slew-eco (slew_eco.rst, paths_slew_eco.rst, bist_slew_eco.rst)
     - synthesis to detailed routing at ``ed4ec93`` from an empty build; ECO stage, final stage and sign-off at ``3065f40``
     - One ECO round with a route of every net, slew-checked threshold-voltage swaps in the final stage, sign-off: ``SIGNOFF PASS``, 28 passed
     - +18.6 (sign-off); +20.2 in the repair's view, +18.6 extracted before the swaps
     - 0
     - +17.6 (SS), +11.2 (TT), +3.9 (FF), sign-off
     - 0
     - 0
     - 42,307

Beside the flow runs, each project check ran on a damaged copy of run
``balance``'s build (runs, Project checks on damaged inputs).
