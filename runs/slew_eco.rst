Run slew-eco: the ECO clock step of bccab6a and the slew-checked swaps of the final stage
=========================================================================================

Run ``reset-eco``, the layout of record before this run, failed sign-off's
``clocks`` check on 2 clock pins (65.3 ps at TT). A full run of ``bccab6a``,
which gives a leaf's slow clock pins buffers of their own in the ECO round,
failed ``electrical`` at SS in both modes: 3 data pins of one write-queue
net over Liberty's 320 ps, worst
``u_write_queue/g_entry[2].g_slice[0].slice_q[28]$_DFF_P_/SI`` at 332.6 ps.
The final stage had slowed launching registers (L to R) for hold without
reading the slew at their loads; an R scan flop's output transition into
23 fF is 334 ps at SS in Liberty, against 272 ps for L, and the ECO leaves
register nets up to about 272 ps. Since ``ed4ec93`` a swap stands only if
no load of the register reads more than 310.4 ps (3% under Liberty's 320
ps), and a last step gives drivers of pins still over that a faster flavour
(``flow/hold_vt.tcl``, ``flow/data_slew.tcl``).

Run ``slew-eco`` lays out that head once and signs it off:

- Synthesis to detailed routing ran at ``ed4ec93`` from an empty build
  folder, ``make route FLOW_CPUS=0-11 FLOW_THREADS=12`` (2 h 07 min). Its
  extraction before the ECO read the same slack as run ``reset``'s
  (setup -8.3 ps at SS, hold +0.5 / -5.0 / -9.7 ps at SS / TT / FF).
- A first ``JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12`` at
  ``ed4ec93`` ran the ECO round, and its final stage stopped at once:

  ::

     Error: final_report.tcl, 5 can't read "data_slew_worst": no such variable

  OpenROAD-flow-scripts sources ``PRE_FINAL_REPORT_TCL`` inside a
  procedure, so the variables that ``flow/hold_vt.tcl`` and
  ``flow/data_slew.tcl`` set at their top level were frame locals, while
  their procedures read them as globals. ``3065f40`` names every shared
  variable as a global and adds ``make check-tcl-scope``, which fails on the
  flow scripts of ``ed4ec93`` and passes on ``3065f40`` (Project checks).
- The final stage of ``3065f40`` was run on that first ECO database
  (OpenROAD-flow-scripts' own ``do-6_report``, 6 min 40 s), and sign-off's
  ``slack``, ``clocks`` and ``electrical`` on its final database passed
  (below, Final stage on the first ECO database).
- ``JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12`` ran at
  ``3065f40`` on the same build folder. The stamps kept synthesis to
  detailed routing, whose inputs are unchanged, and ran the ECO round
  again, since ``flow/data_slew.tcl`` is one of its inputs, then the final
  stage, the project's checks and sign-off with an empty pending list.

ECO round
---------

``5_2_eco_1_clocks.log`` and ``5_2_eco_1_repair.log``:

::

   eco: clk minus ctrl_clk mean latency -19.4 ps at SS, -5.4 ps at FF
   eco: ctrl_clk root step 1, clk minus ctrl_clk 5.0 ps at SS, 8.8 ps at FF
   eco: 2367 port registers
   eco: 63 clock pins on 14 nets over 52.0 ps at SS
   eco: slew pass 1, 15 pins of clknet_2_1__leaf_clk_regs read 73.7 ps at SS behind one buffer, split
   eco: clock_eco_1_8 drives 12 pins of clknet_4_15__leaf_g_bank\[1\].u_bank\/capture_clk for slew, 20.4 ps at SS on estimated wires
   eco: round 1, 21 clock tree edits
   eco: round 1 before repair, setup -32.4 ps, hold -9.7 ps
   [INFO RSZ-0034] Found 199 slew violations.
   [INFO RSZ-0038] Inserted 349 buffers in 192 nets.
   [INFO RSZ-0094] Found 335 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 12 buffers, 3 to split loads.
   [INFO RSZ-0051] Resized 63 instances: 10 up, 0 up match, 0 down, 53 VT
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   eco: round 1 after repair, setup 20.2 ps, hold 10.0 ps on the global routes of new nets
   eco: 550 cells new, moved or resized, 783 nets rewired, 0 wires removed for routing again

The clock step's 21 edits are the ``ctrl_clk`` root step, the lane-gate
moves, the two late port registers moved up their branch and slew buffers
on the clock leaves (``clock_eco_1_0`` to ``_17``). The route of every net
(``5_2_eco_1_route_all.log``) took 1 h 19 min 49 s with 12 threads and a
peak of 35.3 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 32,601
     - 6,097
     - 4,570
     - 194
     - 5
     - 2
     - 2
     - 0
   * - Time (min)
     - 19.6
     - 27.1
     - 17.6
     - 11.3
     - 1.9
     - 0.3
     - 0.2
     - 1.8

Wire length 814,689 um.

The extraction after the route (``5_2_eco_1_extract.log``, flow SDC, which
also times the shift paths and asks 25 ps more hold of the scan inputs):

::

   eco: 5_2_eco_1.odb worst max slack at slow 18.6 ps
   eco: 5_2_eco_1.odb worst min slack at slow 13.8 ps
   eco: 5_2_eco_1.odb worst min slack at typical 2.9 ps
   eco: 5_2_eco_1.odb worst min slack at fast -1.6 ps
   eco: 5_2_eco_1.odb clock pins, worst slew 56.6 ps at SS (u_write_queue/g_entry[1].g_slice[4].slice_q[24]$_DFF_P_/CLK), 9 over 52 ps
   eco: 5_2_eco_1.odb data pins, worst slew 332.8 ps at SS (u_write_queue/g_entry\[2\].g_slice\[0\].slice_q\[28\]$_DFF_P_/SI), 2 over 310.4 ps

The worst data pin is the one of the report on ``bccab6a``, before any
swap: the route leaves it over Liberty's limit, and the final stage has to
mend it.

Final stage
-----------

``6_report.log`` (4 min 37 s):

::

   hold_vt: before, setup 18.6 ps at slow, hold -1.6 ps at fast, worst data slew 332.8 ps (u_write_queue/g_entry\[2\].g_slice\[0\].slice_q\[28\]$_DFF_P_/SI), 2 pins over 310.4 ps, from 5_2_eco_1.spef
   hold_vt: u_write_queue/g_entry\[1\].g_slice\[0\].slice_q\[95\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup at its pins 127.0 ps, hold at u_write_queue/g_entry[1].g_slice[0].slice_q[103]$_DFF_P_/SI -1.6 to 7.4 ps, hold at its other pins -1.6 to 7.4 ps, slew at its loads 42.8 ps
   hold_vt: u_write_queue/g_entry\[1\].g_slice\[0\].slice_q\[102\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup at its pins 176.6 ps, hold at u_write_queue/g_entry[1].g_slice[0].slice_q[100]$_DFF_P_/SI 1.5 to 9.6 ps, hold at its other pins 1.5 to 9.6 ps, slew at its loads 39.9 ps
   hold_vt: u_write_queue/g_entry\[1\].g_slice\[0\].slice_q\[98\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup at its pins 184.0 ps, hold at u_write_queue/g_entry[1].g_slice[0].slice_q[104]$_DFF_P_/SI 2.0 to 10.2 ps, hold at its other pins 2.0 to 10.2 ps, slew at its loads 39.6 ps
   hold_vt: 3 registers swapped; after, setup 18.6 ps at slow, hold 3.9 ps at fast
   clock_vt: clkbuf_4_5__f_u_write_queue\/g_entry\[1\].g_slice\[4\].slice_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, slew at its loads 69.4 to 65.1 ps at slow
   clock_vt: 8 buffers over 50 ps; after, setup 18.6 ps at slow, hold 3.9 ps at fast
   data_vt: u_write_queue/g_entry\[0\].g_slice\[0\].slice_q\[122\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, slew at its loads 332.8 to 290.6 ps, setup at its pins 86.7 to 90.9 ps, hold 18.2 to 16.8 ps
   data_vt: 1 drivers over 310.4 ps; after, worst data slew 308.3 ps (u_write_queue/g_entry\[0\].g_slice\[5\].slice_q\[89\]$_DFF_P_/D), 0 pins over 310.4 ps, 0 over 320 ps; setup 18.6 ps at slow, hold 3.9 ps at fast

(seven more ``clock_vt`` swaps, each of a leaf buffer from L to SL, are in
the log). The three hold swaps are write-queue scan hops; each register's
loads read under 43 ps after it, far under the limit. The scan hop
``slice_q[122]`` to ``slice_q[28]`` is the net of the report on
``bccab6a``: its launching register takes the faster SL flavour, and the
pin falls from 332.8 to 290.6 ps.

Final stage on the first ECO database
-------------------------------------

The first start's ECO database (``ed4ec93``) went through the final
stage of ``3065f40`` by OpenROAD-flow-scripts' own ``do-6_report``, which
sources the hook inside a procedure as ``make final`` does. It completed in
6 min 40 s:

::

   hold_vt: before, setup 14.8 ps at slow, hold -1.7 ps at fast, worst data slew 332.3 ps (u_write_queue/place10515/A), 3 pins over 310.4 ps, from 5_2_eco_1.spef
   hold_vt: 3 registers swapped; after, setup 14.8 ps at slow, hold 3.6 ps at fast
   clock_vt: 8 buffers over 50 ps; after, setup 14.8 ps at slow, hold 3.6 ps at fast
   data_vt: 2 drivers over 310.4 ps; after, worst data slew 300.0 ps (u_write_queue/g_entry\[0\].g_slice\[5\].slice_q\[89\]$_DFF_P_/D), 0 pins over 310.4 ps, 0 over 320 ps; setup 14.8 ps at slow, hold 3.6 ps at fast

``signoff run --only clocks,electrical,slack`` on that final database
(three threads, pending list empty) passed all three: setup +14.8 ps at
SS, hold +16.6 / +10.9 / +3.6 ps at SS / TT / FF in both modes, no data pin
over 320 ps at any corner (worst 300.0 ps at SS), clock pins at most
45.8 ps at TT, and port registers within 47.05 ps (worst 47.035 ps at SS,
``u_ingest/item_antenna[3]``).

The two ECO rounds are not the same layout. Their extractions before the
ECO agree line for line, and so do the repairs, but the clock step numbered
its slew buffers in another order (``clock_eco_1_0`` drives bank 1's
capture leaf in one and a write-queue leaf in the other), so the routes
differ (32,063 against 32,601 violations after pass 0) and so do the
figures after them.

Sign-off
--------

Sign-off (``build/signoff/run.log``, empty pending list) ended ``SIGNOFF
PASS`` with 28 checks passed and ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. ``make
signoff-record`` passed every step before the release bars: the ECO and
final stages, the hand-off views, ``check-final`` (SLVT 21.7% of 71,716
cells, 16 chains), ``check-latency``, ``check-sources``, ``check-m7``,
``check-xprop``, ``check-reset-split``, ``check-scan``, ``make
power-report`` and the BIST record (runs, Memory BIST on the final netlist
(run slew-eco)). The release bars (``build/signoff_release``) ended ``SIGNOFF PASS`` with
29 passed (``record`` included), and ``make signoff-record`` passed all 13
of its steps. The worst path of each mode, corner and check
is in runs, Run slew_eco: worst paths at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``slew-eco``
     - Run ``reset-eco``
     - Target
   * - Setup at SS
     - +18.6 ps (``u_normalizer/out_row`` to a write-queue slice gate)
     - +8.3 ps
     - 0
   * - Hold at SS / TT / FF, both modes
     - +17.6 / +11.2 / +3.9 ps
     - +23.0 / +14.5 / +4.6 ps
     - 0
   * - Data slew at SS / TT / FF, both modes
     - none over 320 ps (worst 308.3 / 271.3 / 285.6 ps)
     - none over (worst 313.8 ps at SS, 300.5 ps at FF)
     - Liberty's 320 ps
   * - Register clock-pin slew at TT
     - 45.5 ps, 0 of 13,541 pins over
     - 65.3 ps, 2 pins over
     - 60 ps
   * - Port registers against the mean ``clk`` latency
     - 0 of 2,281 over (worst 45.6 ps at SS, ``u_ingest/item_antenna[3]``)
     - 0 of 2,281 over (worst 45.0 ps at SS)
     - 47.05 ps
   * - ``clk`` minus ``ctrl_clk`` mean latency, SS / FF
     - 4.0 / 7.9 ps (``make check-latency``)
     - 4.0 / 7.9 ps
     - 30 ps
   * - Routing rules, opens, shorts, DRC, LVS
     - pass (no router violation, no DRC marker outside the stock classes)
     - pass
     - pass
   * - Cell area
     - 10,672.9 um2 (71,716 placed cells)
     - 10,673 um2
     - none stated
   * - Wire length
     - 814,690 um
     - 814,751 um
     - none stated
   * - Power at TT, sign-off ``power`` (estimate, macros included)
     - 93.84 mW
     - 93.83 mW
     - none stated
   * - Static drop, VDD / VSS
     - 1.61% / 1.90%
     - 1.61% / 1.90%
     - 2.4%
   * - Idle / two-user standard-cell power of full load (``make power-report``)
     - 7.8% / 39.7% (28.95 mW cells at full load, 68.95 mW with 8.00 macros on)
     - 7.8% / 39.7%
     - 15% / 40%

Power
-----

``make power-report`` on the final netlist (TT, extracted parasitics):

::

   workload       window ns cycles  internal switching  leakage    cells  clock macros  macro*   total*
                                          mW        mW       mW       mW  share     on      mW       mW
   idle             42-1924   2000     1.037     0.939    0.290    2.266  84.7%   0.00     0.0     2.27
   two_user        492-2661   2304     6.207     5.057    0.239   11.503  35.4%   2.75    13.7    25.23
   workload        492-3361   3048    16.412    12.332    0.205   28.949  29.2%   8.00    40.0    68.95
   idle standard cells / full load standard cells: 7.8% (at most 15%)  PASS
   two_user standard cells / full load standard cells: 39.7% (at most 40%)  PASS

Readings
--------

- The final stage's swaps no longer raise a data pin: the three hold
  swaps leave their registers' loads under 43 ps, and the one data pin
  over Liberty's limit after the route (the scan hop of the report on
  ``bccab6a``, 332.8 ps) falls to 290.6 ps with a faster launching
  register. Sign-off reads no data pin over 320 ps at any corner.
- The ECO's clock step, which gives a leaf's slow clock pins buffers of
  their own, brought the worst register clock pin at TT from 65.3 to
  45.5 ps.
- Hold at FF (+3.9 ps) and the worst port register (45.6 ps against
  47.05 ps) have the least margin of the figures that sign-off judges.
  Hold at SS and TT and the FF hold fell by 0.7 to 5.4 ps against run
  ``reset-eco``; setup rose by 10.3 ps.

Weaknesses found in this run and not mended (no work beyond the layout
and its sign-off was done):

- The ECO clock step takes its slow clock pins in the order of
  ``lsort -unique`` over the timer's pin handles (``flow/eco_clocks.tcl``),
  which follows their memory addresses. Two ECO rounds of the same routed
  database numbered their slew buffers differently, so the routes and the
  figures after them differ between runs of one head (setup after the
  route +14.8 against +18.6 ps). The run does not repeat exactly.
- The final stage's guards read the timer after each swap. On placement
  estimates (a trial on the clock-tree database, not part of the flow),
  swapping a clock buffer back did not bring the worst hold back to its
  reading before the swap, so the guards' readings there could not be
  trusted. On extracted wires a swap and its undoing of
  ``clkbuf_2_1__f_clk_regs`` left the worst hold unchanged both ways,
  which neither confirms nor rules out the same fault. Sign-off's own
  timing, which passed, judges the result.
- The data-slew step has no remedy for a driver that already has its
  fastest flavour: on the database before the ECO (208 pins over 310.4
  ps, a trial outside the flow) 17 pins stayed over 320 ps, among them
  the loads of drivers that were already SL (worst 353.4 ps behind
  ``u_write_rotate/_7187_``). This layout had one driver over the limit,
  and it had a faster flavour.
