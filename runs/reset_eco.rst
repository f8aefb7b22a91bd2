Run reset-eco: one ECO round with a route of every net on run reset's database
================================================================================

Run ``reset``'s layout had no ECO round and failed clock-pin slew and port
register skew at sign-off, with hold, setup and data slew open (runs, Run
reset). Run ``reset-eco`` takes its routed database through one ECO round
that routes every net again, then the final stage with its
threshold-voltage swaps. ``make final FLOW_CPUS=0-11 FLOW_THREADS=12`` ran
in a clean clone whose build folder was a copy of run ``reset``'s: the
stamps kept synthesis to detailed routing (their inputs are those of
``e3117ce``), and the ECO stage ran at ``c93e7d5``. Two earlier starts of
the ECO stage were stopped: at ``bc19930`` the clock edits failed on a
command that the timer does not have (``all_fanout``), and at ``d2527cf``
the port-register search found only 18 registers, since names with
brackets were not found in the database; that start was stopped in its
repair. The final stage ran again at
``77d25bf`` with ``flow/hold_vt.tcl``, and ``JOBS=8 make signoff-record
FLOW_CPUS=0-11 FLOW_THREADS=12`` ran at ``43f7b66`` with an empty pending
list.

What changed in the ECO round against the trial on run ``reset`` (runs, ECO
trial on run reset):

- Port registers are those on port paths as sign-off counts them (the
  timer's endpoints of input paths and startpoints of output paths, 2,367
  on this database). The earlier search followed buffers only and missed
  ``stage_commit[6]`` and ``stage_valid[6]``, which reach their outputs
  through logic and were 47.8 and 47.1 ps late at SS.
- The ECO sessions load the design without constraints and read the flow's
  SDC after the extracted wires, so the port budgets count from a register
  at the routed tree's mean arrival.
- Every net is routed again (``ECO_ROUTE_ALL=1``), so the scan-enable tree
  is repaired like any other net.
- Margins of 20 ps setup, 10 ps hold and 15% slew and load, against 10 ps,
  5 ps and 10%.

ECO round
---------

``5_2_eco_1_clocks.log`` and ``5_2_eco_1_repair.log``:

::

   eco: clk minus ctrl_clk mean latency -19.4 ps at SS, -5.4 ps at FF
   eco: ctrl_clk root step 1, clk minus ctrl_clk 5.0 ps at SS, 8.8 ps at FF
   eco: 2367 port registers
   eco: port register stage_valid\[6\]$_SDFF_PP0_ 47.1 ps after the mean, 9.9 ps predicted from clknet_0_read_clk
   eco: port register stage_commit\[6\]$_SDFF_PP0_ 47.8 ps after the mean, 9.9 ps predicted from clknet_0_read_clk
   eco: round 1, 19 clock tree edits
   eco: round 1 before repair, setup -39.4 ps, hold -9.7 ps
   [INFO RSZ-0034] Found 199 slew violations.
   [INFO RSZ-0038] Inserted 349 buffers in 192 nets.
   [INFO RSZ-0094] Found 445 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 17 buffers, 3 to split loads.
   [INFO RSZ-0051] Resized 81 instances: 11 up, 0 up match, 0 down, 70 VT
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   eco: round 1 after repair, setup 20.2 ps, hold 10.0 ps on the global routes of new nets
   eco: 572 cells new, moved or resized, 797 nets rewired, 0 wires removed for routing again

The 19 clock edits are the ``ctrl_clk`` root step, two lane-gate moves, the
two late port registers moved up their branch, and 14 slew buffers on
clock leaves. The route of every net (``5_2_eco_1_route_all.log``) took
1 h 39 min with 12 threads and a peak of 34.8 GB, against 2 h 06 min for run
``reset``'s first route:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 32,720
     - 5,836
     - 4,450
     - 202
     - 12
     - 0
   * - Time (min)
     - 28.6
     - 33.8
     - 20.4
     - 12.0
     - 3.4
     - 0.5

Wire length 814,751 um. The extraction after the route
(``5_2_eco_1_extract.log``, flow SDC, which also times the shift paths and
asks 25 ps more hold of the scan inputs) read:

::

   eco: 5_2_eco_1.odb worst max slack at slow 5.5 ps
   eco: 5_2_eco_1.odb worst min slack at slow 13.8 ps
   eco: 5_2_eco_1.odb worst min slack at typical 2.9 ps
   eco: 5_2_eco_1.odb worst min slack at fast -1.6 ps

So the route moved setup by 14.7 ps from the repair's view (+20.2 to +5.5
ps) and hold at FF by 11.6 ps (+10.0 to -1.6 ps).

Sign-off of the routed database before the swaps
------------------------------------------------

``signoff run --only parasitics,slack,clocks,electrical`` on the final
database before the swaps (``build/signoff_quick``, pending list of
``c93e7d5``): setup +5.5 ps at SS; data slew within Liberty's 320 ps at
every corner; port registers within 47.05 ps at every corner (worst 45.0 ps
at SS, ``u_ingest/item_antenna[3]``); hold -1.6 ps at FF on one endpoint,
the scan hop ``u_write_queue/g_entry[1].g_slice[0].slice_q[95]`` to
``slice_q[103]``; clock-pin slew over 60 ps at TT on 2 of 13,541 pins,
``u_normalizer/g_two_passes.second_held[2]`` and ``[3]`` (65.5 and 67.5 ps),
loads of the ECO's slew buffer ``clock_eco_1_0``, which drives 15 pins.

Threshold-voltage swaps in the final stage
------------------------------------------

``6_report.log``:

::

   hold_vt: before, setup 5.5 ps at slow, hold -1.6 ps at fast, from 5_2_eco_1.spef
   hold_vt: u_write_queue/g_entry\[1\].g_slice\[0\].slice_q\[95\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at u_write_queue/g_entry[1].g_slice[0].slice_q[103]$_DFF_P_/SI -1.6 to 7.4 ps, setup at its pins 133.1 ps
   hold_vt: u_write_queue/g_entry[3].g_slice[1].slice_q[51]$_DFF_P_/SI, launched by scan_in_buffer_7 (BUFx2_ASAP7_75t_R), has no slower flavour
   hold_vt: 3 registers swapped; after, setup 5.5 ps at slow, hold -0.5 ps at fast
   clock_vt: clock_eco_1_0 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, slew at its loads 77.8 to 73.1 ps at slow
   clock_vt: 6 buffers over 50 ps; after, setup 8.3 ps at slow, hold -0.5 ps at fast

The -0.5 ps left in this view is the scan input ``scan_in[7]``, which the
flow's SDC holds to 25 ps more than sign-off does. The swap of
``clock_eco_1_0`` takes about 6% off its loads' slew, less than the 11%
that the two pins over 60 ps at TT need.

Sign-off
--------

Sign-off (``build/signoff/run.log``, empty pending list) ended ``SIGNOFF
FAIL`` with 27 checks passed and ``clocks`` failed, on clock-pin slew alone:
2 of 13,541 register clock pins over 60 ps at TT, worst 65.3 ps at
``u_normalizer/g_two_passes.second_held[3]``, the other ``[2]``, both
loads of ``clock_eco_1_0``. The release bars (``build/signoff_release``)
ended ``SIGNOFF FAIL`` with 28 passed and ``clocks`` failed. ``make
signoff-record`` passed 11 steps and failed 2 (``signoff``, ``release``):
every project check, ``make power-report`` and the BIST record passed
(runs, Memory BIST on the final netlist (run reset-eco)); the worst path of each mode, corner
and check is in runs, Run reset-eco: worst paths at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``reset-eco``
     - Run ``reset`` (no ECO round)
     - Run ``trunk-eco`` (before the register-only handshakes)
   * - Setup at SS
     - +8.3 ps (``u_normalizer/out_antenna[0]`` to a write-queue slice)
     - -8.3 ps, 3 endpoints
     - -25.5 ps, 48 endpoints
   * - Hold at SS / TT / FF
     - +23.0 / +14.5 / +4.6 ps
     - +13.0 / +6.2 / -9.7 ps
     - +3.8 / -0.9 / -4.5 ps
   * - Data slew at SS / FF
     - none over 320 ps (worst 313.8 / 300.5 ps)
     - 113 / 12 pins over, worst 377.2 ps
     - 13 pins over at SS (331 ps), none at FF
   * - Register clock-pin slew at TT
     - 65.3 ps, 2 of 13,541 pins over 60 ps (one leaf)
     - 70.7 ps, 9 pins over
     - 46.8 ps, none over
   * - Port registers against the mean ``clk`` latency
     - 0 of 2,281 over 47.05 ps (worst 45.0 ps at SS, ``u_ingest/item_antenna[3]``)
     - 2 over (47.8 ps)
     - 0 over (27.0 ps)
   * - ``clk`` minus ``ctrl_clk`` mean latency, SS / FF
     - 4.0 / 7.9 ps (``make check-latency``)
     - -19.4 / -5.4 ps
     - 4.3 / 8.5 ps
   * - Routing rules, DRC, LVS
     - pass
     - pass
     - 1 M3 corner spacing marker
   * - Cell area
     - 10,673 um2
     - 10,599 um2
     - not read
   * - Power at TT, sign-off ``power`` (estimate, macros included)
     - 93.83 mW
     - 93.74 mW
     - 89.8 mW
   * - Static drop, VDD / VSS
     - 1.61% / 1.90% (limit 2.4%)
     - 1.59% / 1.90%
     - 1.43% / 1.72%

Power
-----

``make power-report`` on the final netlist (TT, extracted parasitics):

::

   workload       window ns cycles  internal switching  leakage    cells  clock macros  macro*   total*
                                          mW        mW       mW       mW  share     on      mW       mW
   idle             42-1924   2000     1.030     0.938    0.290    2.258  84.6%   0.00     0.0     2.26
   two_user        492-2661   2304     6.197     5.056    0.239   11.492  35.3%   2.75    13.7    25.22
   workload        492-3361   3048    16.400    12.332    0.205   28.937  29.2%   8.00    40.0    68.94
   idle standard cells / full load standard cells: 7.8% (at most 15%)  PASS
   two_user standard cells / full load standard cells: 39.7% (at most 40%)  PASS

Readings
--------

- With the port registers found as sign-off finds them, the two late
  registers moved up their branch, and no port register is over at any
  corner.
- The route of every net moved setup by 14.7 ps and hold at FF by 11.6 ps
  from the repair's view; the margins of 20 and 10 ps left setup positive
  and one hold endpoint 1.6 ps short, which the final stage's swap closed
  without new wires.
- The two pins still over 60 ps at TT sit on one leaf that the ECO's slew
  buffer drives (15 pins). A faster flavour of that buffer takes off about
  2 ps at TT; the leaf needs a second buffer or a stronger one, which moves
  cells and needs a route of the changed nets. That was not run.
