Run trunk: the clock trunk rule from synthesis to sign-off
==========================================================

Run ``trunk`` builds the trunk rule of the trunk trial (runs, Trunk trial)
from synthesis. ``ECO_ROUNDS=0 JOBS=8 make signoff-record FLOW_CPUS=0-11
FLOW_THREADS=12`` was started in a clean clone of ``2dfad0c`` with an empty
build folder, with no ECO round, so that a sign-off could be read within the
time available.

Up to global route
------------------

Synthesis, floorplan and placement gave the databases of run ``closing``,
and the clock tree the same tree (5,620 + 25 hold buffers, subtrees at
251.0 to 287.3 ps at FF) with the rule on its 51 trunk nets. The
global-route stage ended exactly as in the trial with 12 threads instead
of 3:

::

   hold: 84 scan inputs on shared nets given a buffer of their own
   [INFO RSZ-0032] Inserted 90 hold buffers.
   hold: 0 buffers ahead of endpoints that the repair left, 0 endpoints left for want of setup slack
   worst slack max 0.24
   worst slack min 9.75

Detailed routing
----------------

The rule of ``2dfad0c`` doubled the width as well as the spacing on M4 to
M7. The router's passes (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Of them ``Rect Only`` (M4 to M7)
     - Time
     - Run ``closing``
   * - 0
     - 36,985
     - 604
     - 22.9 min
     - 36,277
   * - 1
     - 7,805
     - 321
     - 30.6 min
     - 7,252
   * - 2
     - 6,075
     - 322
     - 22.6 min
     - 5,836
   * - 3
     - 754
     - 287
     - 16.0 min
     - 361
   * - 4
     - 372
     - 219
     - 8.2 min
     - 56
   * - 5
     - 245
     - 189
     - 5.9 min
     - 11
   * - 6
     - 198
     - 156
     - 4.8 min
     - 9
   * - 7
     - 178
     - 153
     - 4.2 min
     - 9

Every other kind of violation went as in run ``closing``. The ``Rect Only``
markers fell by about a sixth a pass, so the router would have gone on
towards its pass limit, and the run was stopped in pass 8 with no routed
database. The cause is in the kit's technology LEF: M2 to M7 carry the
rectangle-only rule, and M4 to M7 allow only the widths of their width
tables (0.024, 0.12, 0.216 um and up on M4 and M5; 0.032, 0.16 um and up on
M6 and M7). A double width (0.048 and 0.064 um) is not a legal wire, and its
joints with vias and jogs are not rectangles.

Fix
---

The rule keeps the drawn width and doubles only the spacing on M4 to M7
(``ee255ff``). At global route on run ``closing``'s tree it gives the same
straight trunk net, 66.7 um (runs, Trunk trial).

Second build with the spacing rule
----------------------------------

The clone went to ``ee255ff``, and ``make grt FLOW_CPUS=0-11
FLOW_THREADS=12`` rebuilt it from synthesis (the first build had recorded no
stage stamps, since make records them after routing). The clock tree came
out as before, with the rule on the same 51 nets. The global-route stage
(10.9 min):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``closing``
     - Double width and spacing (``2dfad0c``)
     - Double spacing (``ee255ff``)
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire length
     - 990,139 um
     - 991,115 um
     - 991,090 um
   * - Setup endpoints failing before the repair
     - 2,065
     - 1,400
     - 1,536
   * - Hold endpoints failing before the hold pass
     - 1,449
     - 81
     - 220
   * - Hold buffers
     - 801 (bound reached), 73 for scan inputs, 1 at an endpoint
     - 90, 84 for scan inputs
     - 395, 83 for scan inputs
   * - Setup / hold at the end of the stage
     - -20.15 / -12.31 ps
     - +0.24 / +9.75 ps
     - -1.54 / +10.01 ps

Its first routing pass ran on a copy of the global-route database
(``DETAILED_ROUTE_END_ITERATION=1``, 12 threads): 35,048 violations in
19.4 min, with no ``Rect Only`` marker, against 36,277 in 27.4 min in run
``closing``. Its stage stamps through global route were recorded, so the
sign-off below started at detailed routing.

Detailed routing and sign-off of the second build
-------------------------------------------------

The clone went to ``78d1742``, whose flow inputs through global route are
those of ``ee255ff`` (later commits change documents only), and
``ECO_ROUNDS=0 JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12``
ran in it from the kept global-route database, with no ECO round.

The detailed route ended clean in 1 h 26.6 min, against 2 h 34 min in run
``closing`` (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
     - Run ``closing``
   * - 0
     - 35,048
     - 19.4 min
     - 36,277
   * - 1
     - 6,674
     - 28.3 min
     - 7,252
   * - 2
     - 5,093
     - 19.8 min
     - 5,836
   * - 3
     - 341
     - 13.1 min
     - 361
   * - 4
     - 7
     - 4.6 min
     - 56
   * - 5 to 7
     - 1, 1, 0
     - 1.3 min
     - 11, 9, 9 and on

Wire length 844,651 um and 875,280 vias, against 856,079 um in run
``closing``.

Sign-off (``build/signoff/run.log``) ended ``SIGNOFF FAIL`` with 25 checks
passed: ``clocks`` failed, ``slack`` and ``electrical`` stayed open, and
``make power-report`` failed on the two-user ratio. The release bars
(``build/signoff_release``) ended ``SIGNOFF FAIL`` with 26 passed and
``slack``, ``clocks`` and ``electrical`` failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``trunk``
     - Run ``closing``
   * - Setup at SS
     - -20.3 ps, 28 of 28,331 endpoints, -117.6 ps in all
       (``u_ingest/item_data[399]`` to ``u_normalizer/row_exponent[1]``)
     - -22.8 ps, 29 endpoints
   * - Hold at SS / TT / FF
     - +4.5 / -1.3 / -2.6 ps (0 / 1 / 2 endpoints: port ``rd_req_index[3]``
       to ``u_arbiter/request_index[3]`` at TT and FF, and
       ``g_bank[4].u_bank/address_q[4]`` to its SRAM at FF, -1.9 ps)
     - +11.0 / -6.5 / -17.9 ps (0 / 4 / 731 endpoints)
   * - Data slew at SS / TT / FF
     - 180 / 43 / 46 pins over 320 ps, worst 382.1 ps (``place10826/A``)
     - 122 pins over at SS, worst 359.4 ps
   * - Register clock-pin slew at TT
     - 94.0 ps, 33 of 13,541 pins over 60 ps
       (``g_bank[6].u_bank/capture_data[72]``)
     - 68.2 ps, 6 pins over
   * - Port registers against the mean latency at SS
     - 0 of 2,280 over 47.05 ps (worst 26.6 ps)
     - 1 over (47.25 ps)
   * - ``clk`` minus ``ctrl_clk`` mean latency, SS / FF
     - -20.5 / -6.2 ps (``make check-latency``)
     - 13.8 / 17.3 ps
   * - Static drop, VDD / VSS
     - 1.42% / 1.72% at 89.8 mW (estimate)
     - 1.48% / 1.76% at 90.0 mW
   * - Idle / two-user standard-cell power of full load
     - 9.9% / 41.0% (25.37 mW full load at TT)
     - 10.2% / 41.2%

The trunk rule removed the hold misses of run ``closing``: of 731
endpoints at FF, two are left, an input port path and an SRAM address
pin, within 2.6 ps. The setup miss at extraction is about 19 ps worse than the
global-route stage read (-1.54 ps), so that gap (design review, the
finding on global route against detailed route) remains. Slew and clock
slew are larger than in run ``closing`` and are for the ECO's
``repair_design`` and clock slew buffers, which this run did not use. The
port registers now pass, so their pending row is removed.

The worst path of each mode, corner and check is in runs, Run trunk: worst
paths at sign-off. Memory BIST on the final netlist passed as in run
``closing`` (all eight banks in 2,585 cycles, planted faults reported as
their banks; ``make bist-record``). The routed picture and the congestion
map of this run are ``doc/routed.png`` and ``doc/congestion.png``.

Global route against extraction
-------------------------------

We timed the same netlist at SS twice in the clone of run ``trunk``, with
three threads: ``5_1_grt.odb`` with the flow's global-route estimates
(``estimate_parasitics -global_routing`` after ``flow/parasitics.tcl``), and
``6_final.odb`` with its extracted ``6_final.spef``. With no ECO round the
two netlists are the same. The 400 worst endpoints of each view
(one path an endpoint):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - In both lists
     - Extracted minus estimated slack, mean / median
     - Within 10 ps
   * - 200 worst at global route
     - 108
     - -10.7 / -10.0 ps
     - 54
   * - 200 worst extracted
     - 122
     - -14.5 / -13.8 ps
     - 33

So the global-route view is about 10 ps optimistic on the paths that
matter, against 4.9 ps in run ``final`` (design review, C2), and its
spread is wide. 28 endpoints miss extracted, against 1 in the estimate.
The worst path, ``u_ingest/item_data[399]`` to
``u_normalizer/row_exponent[1]``, reads +20.2 ps estimated and -20.3 ps
extracted. Its clock arrivals differ by less than 1 ps in skew (launch 60.2
and 60.3 ps after capture), and its clock reconvergence credit is 3.8 ps
smaller extracted. The data path is 35.6 ps slower, nearly all in three
weak drivers whose loads extract larger than estimated:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load, estimated / extracted
     - Output slew
     - Delay, estimated / extracted
   * - ``u_ingest/_2318_`` (INVx1)
     - 16.7 / 18.2 fF
     - 270.5 / 290.3 ps
     - 117.4 / 129.4 ps
   * - ``u_normalizer/_21654_`` (AND5x1)
     - 10.6 / 12.9 fF
     - 171.8 / 209.2 ps
     - 145.2 / 157.5 ps
   * - ``u_normalizer/_21665_`` (AND4x1)
     - 7.1 / 8.0 fF
     - 89.5 / 100.3 ps
     - 74.4 / 81.5 ps

The wire delay of the inverter's long net is 8.3 ps smaller extracted
(34.6 against 42.9 ps), and the other wires add about 6 ps. The estimate
thus takes too little capacitance on these nets, and the repair leaves
x1 drivers with slews near 300 ps on paths with no margin.

The per-layer capacitance is not low overall. Over the 72,265 signal nets
with wires in both views, the extracted wire capacitance is 0.947 of the
estimate in sum; nets estimated at 1 to 3, 3 to 6, 6 to 10, 10 to 20 and
over 20 fF extract at 0.971, 0.979, 0.970, 0.989 and 0.981 of it, and nets
under 1 fF at 0.708. The error on the worst paths is therefore the spread of
single nets (9 to 22% on the three above), which weak drivers turn into
delay, together with a repair that ended the stage at -1.54 ps against its
15 ps margin. A scaled-up capacitance would not act on it; a slew margin on
setup-critical nets, or a repair that reaches its margin, would. Neither
was tried, since either changes the stages before routing.
