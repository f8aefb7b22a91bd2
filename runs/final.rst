Run final: new grid, new estimates, and the ECO's first round
=============================================================

Run ``final`` built the RTL of ``075dd45`` from synthesis in a clean clone of
``2816340`` (12 threads on cores 0 to 11): the power grid with 2 um M9 straps
every 3.125 um and 1.8 um M8 straps (runs, Static drop by layer), the global
route's estimate from ``flow/parasitics.tcl`` (runs, Global-route estimates
against extraction), and a setup margin of 15 ps before routing in place of
30. The ECO stage came from later commits (``97d4607`` for its first
attempt, ``94d6c32`` for the second), pulled into the clone before the stage
began; no earlier stage's input changed.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 15:53 to 16:09
     - 63,202 cells placed, 20.9% SLVT; floorplan and placement checks pass
   * - Clock tree
     - 6 min
     - 5,670 + 12 hold buffers; +15.0 ps setup in the repair's view (a
       first repair left -58.4 ps on the ingest data gate's enable, which
       the move of its enable cells cleared)
   * - Global route
     - 14 min
     - no overflow (M3 46.8%, 949,529 um), 713 hold buffers; the setup
       repair ended with two gating checks at -20.2 ps (a bank data gate)
   * - Detailed route
     - 77 min (to 17:49)
     - 0 violations, 820,457 um, 833,470 vias
   * - ECO round 0: extraction
     - 2 min
     - setup -21.0 ps at SS (normaliser output registers); hold +9.4 /
       +4.6 / -4.0 ps at SS / TT / FF
   * - ECO round 1, first attempt
     - about 15 min
     - 3,469 clock edits, then the repair stopped in the incremental
       global route (GRT-0183, heap underflow)
   * - ECO round 1, second attempt: clock edits and repair
     - 8 min
     - see below
   * - ECO round 1: route of the changed nets
     - 55 min (18:13 to 19:09)
     - stopped in the second optimisation pass on ``SI`` of
       ``g_bank[0].u_bank/capture_data[4]`` (DRT-1231)
   * - ECO round 1: route of every net
     - 63 min (to 20:12)
     - 0 violations
   * - ECO round 1: extraction
     - 2 min
     - setup -7.6 ps at SS; hold -37.9 / -4.5 / -10.1 ps at SS / TT / FF
   * - Fill, final report, GDS (the flow's ``finish`` target)
     - 6 min
     - from the round-1 database, see below
   * - Sign-off reading and project checks
     - 19 min
     - ``signoff run --out build/signoff_r1``, see below

Round 1 of the ECO
------------------

The ``ctrl_clk`` mean read 12.4 / 0.4 ps after the ``clk`` mean at SS / FF,
so its root stayed as it was. The first attempt found 1,156 ingest data
registers 35 to 58 ps before the mean ``clk`` latency at SS, against the
port rule of 47.05 ps, and gave each its own chain of two to four delay
buffers (3,469 clock edits in all). Legalisation then moved cells by up to
23.5 um (HPWL +3%), and the repair's incremental global route stopped on a
heap underflow (GRT-0183). The stage now delays each early leaf as a whole,
ahead of its leaf buffer, aiming its median register at 27 ps before the
mean (about 230 buffers), and falls back to a full global route if the
incremental one fails.

The second attempt made 175 clock edits: the ingest leaves, four late bank
port registers given a buffer from higher up their branch, and slew buffers
for registers and clock gates over 52 ps at SS. The repair then read -21.0 ps
setup and -57.1 ps hold (scan shift into ``g_bank[0].u_bank/capture_data``,
whose late registers the clock edits had moved earlier), and ended at
+10.9 / +1.0 ps in its own view with 435 cells new, moved or resized (406
hold buffers) and 783 nets rewired.

The scan enable tree was held as routed, and no scan enable net was among
the changed nets. The route of the changed nets passed its first pass and
the first optimisation pass (5,379 and then 1,279 violations, 35 GB), and
stopped in the second on ``SI`` of ``g_bank[0].u_bank/capture_data[4]``.
That flop, its nets and its row were unchanged: every one of its nets still
had its wires, and the nearest new cell stood in the row below, 0.3 um
away. The optimisation passes rip up the wires of unchanged nets around a
violation, and the router then found no access point for that pin. Every
pin that has stopped an ECO route on this design is a scan enable or scan
input pin of an ``SDFHx1``; a data, clock or output pin never has. The pin
access of the ECO's route runs with the kept wires in place, where the
first route's ran on an empty layout, which points at the access points
themselves rather than at the changed nets; this is not yet shown.

The route of every net that followed took 63 minutes and ended with no
violation. Extracted, it read -7.6 ps of setup at SS and -37.9 / -4.5 /
-10.1 ps of hold at SS / TT / FF, where the repair had read +10.9 / +1.0 ps
in its own view: rerouting every net moved the hold that the repair had
met, as in run ``release``. The worst hold paths run from the SRAM outputs
of bank 0 into its capture registers, whose leaves had gained slew buffers.

A second round would have repaired this, but each route of the changed nets
now takes about an hour and the last one failed, so the stage was stopped
after round 1's extraction. The round-1 database was copied to
``5_2_route.odb`` and finished with the flow's ``finish`` target. This
database is therefore not what ``make final`` builds, and its sign-off was
not recorded.

Sign-off reading
----------------

``signoff run signoff/svm_slice.toml -j 8 --out build/signoff_r1`` in the
clone, on that final database: ``SIGNOFF FAIL``, 24 passed; failed ``ir``,
``clocks``, ``electrical`` and ``record``; ``slack`` open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -7.6 ps at SS (6 endpoints, normaliser output registers);
       hold -37.9 / -4.5 / -10.1 ps at SS / TT / FF (112 / 24 / 182
       endpoints), both modes alike (runs, Run final: worst paths at
       sign-off)
   * - ``ir``
     - VDD 1.48%, VSS 1.60% at 89.0 mW, against 2.4% (was 2.48% / within
       on run ``close``'s layout); it fails only because the pending row
       of the drop has nothing left to cover
   * - ``clocks``
     - clock-pin slew passes (its pending row has nothing left to cover);
       port rule: 2 of 2,280 port registers over 47.05 ps, worst
       ``g_bank[5].u_bank/write_data_q[40]`` 97.1 ps after the mean at SS
       (112.6 ps before the ECO, which gave it a buffer from higher up its
       branch); the 1,156 early ingest registers are all within the rule
   * - ``electrical``
     - one data pin at 337.6 ps against Liberty's 320 ps at SS
       (``place9350/A``), after the route of every net
   * - ``record``
     - this reading's figures differ from run ``release``'s record, as
       expected of another run (not recorded)
   * - ``power``, ``gatesim``, ``drc``, ``lvs``, ``routing``, ``equiv``,
       ``crossings``, ``mutants``, ``coverage``, ``bench`` and the rest
     - pass (``antenna`` not applicable)

On the same database: ``make check-latency`` passes (``clk`` minus
``ctrl_clk`` mean -8.0 ps at SS, 1.8 ps at FF); ``make views`` builds and
checks every hand-off view; ``make check-final``, ``check-m7`` and
``check-sources`` pass; ``make power-report`` passes with idle at 7.0% and
two users at 39.2% of full load (24.50 mW of standard cells at full load,
56.4 mW with the macros' estimate); ``make bist-record`` passes on the gate
simulation of this final netlist (runs, Memory BIST on the final netlist).

What this run decided
---------------------

- The new grid meets the drop limit with room: 1.48% / 1.60% at full-load
  power, against 2.48% before.
- The global route's estimate now follows extraction (runs, Global-route
  estimates against extraction). Setup after routing read -21.0 ps on
  paths that the global-route stage's own hold buffers, inserted after its
  setup repair, had already taken to about 0 ps.
- The ECO's route of changed nets is the open problem: it no longer stops on
  scan enable pins, but it stopped on a scan input pin after 55 minutes, and
  the fallback route of every net undoes the hold repair. Every stopping
  pin so far is ``SE`` or ``SI`` of an ``SDFHx1``.
- Run ``final``'s clock tree put the ingest subtree about 50 ps early at SS,
  which breaks the port rule and which the ECO had to undo leaf by leaf.
  The clock-tree trial in runs, Hold buffers at the clock tree, holds the
  port subtrees 34 ps early at the tree stage and removes a quarter of the
  tree's hold buffers.

