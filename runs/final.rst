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
     - 6 min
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
     - from 19:09
     - see below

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
stopped in the second on a scan input pin whose net had a new hold buffer.
Every pin that has stopped an ECO route on this design is a scan enable or
scan input pin of an ``SDFHx1`` flop on a net being routed again; a data,
clock or output pin never has.
