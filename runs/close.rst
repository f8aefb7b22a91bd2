Run close: the ECO in rounds on the current RTL
===============================================

Run ``close`` rebuilt the RTL of ``075dd45`` from synthesis with the flow of
``0d55465`` to ``fb9b78c`` (12 threads on cores 0 to 11), to take it through
the new ECO stage: rounds on the extracted wires of the round before, each
with clock edits, setup and then hold repair at SS, TT and FF, a route of
the changed nets only, and extraction. The results of run ``held`` of the
same RTL were lost before its ECO, so this run repeated synthesis to
detailed routing. The ctrl_clk root buffers now stand at the ``ctrl_clk``
port (they had been legalised at the west edge, 90 um away, because the
port's location was read wrongly).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 10:05 to 10:23
     - as run ``held``
   * - Clock tree
     - 7 min
     - 12 ctrl_clk root buffers at the port (clk minus ctrl_clk mean 14.5
       / 12.8 ps at SS / FF on placement estimates), 6,187 hold buffers,
       +30.5 / +10.0 ps in the repair's view
   * - Global route
     - 13 min
     - no overflow (M3 47.2%, 957,144 um), 284 hold buffers, +29.2 / +10.0
       ps in the repair's view
   * - Detailed route
     - 82 min (to 12:06)
     - 0 violations, 828,746 um, 35 GB
   * - ECO round 0: extraction
     - 2 min
     - setup -42.6 ps at SS; hold -22.6 / -20.8 / -21.5 ps at SS / TT / FF
   * - ECO round 1: clock edits and repair
     - 6 min
     - see below
   * - ECO round 1: route of the changed nets
     - 2 h (12:15 to 14:15), four attempts
     - each stopped on a pin without access (DRT-1231); the ECO failed
   * - Fill, final report, GDS
     - 6 min
     - from the routed database before the ECO

Round 1 of the ECO
------------------

The extracted routed database read -42.6 ps of setup at SS (the write queue's
slice registers, through the wide select nets of its write path) and
-22.6 / -20.8 / -21.5 ps of hold at SS / TT / FF. The ``ctrl_clk`` mean was
already 4.5 / 7.7 ps from the ``clk`` mean at SS / FF, so the root was left
as it was.

The clock edits moved the gates of output lanes 5 and 6 up the tree, moved
five late port registers onto buffer nets within 40 um, gave five early port
registers (the ingest and normaliser ends of scan chains, 35 to 44 ps before
the mean) two or three delay buffers each, and gave 41 leaf nets a buffer
for clock-pin slew. The repair then found 123 slew violations (191 buffers),
161 setup endpoints (39 cells resized, 33 of them to another threshold
voltage, and 4 buffers) and 67 hold endpoints (35 buffers), and read +10.0 /
+5.0 ps in its own view. In all, 292 cells were new, moved or resized and
416 nets were rewired.

.. list-table:: Routes of the changed nets
   :header-rows: 1

   * - Attempt
     - Wires removed beforehand
     - Time
     - Where it stopped
   * - 1
     - the changed nets only
     - 8 min
     - first pass: ``SE`` of ``u_write_queue/g_entry[3].g_slice[7].slice_q[46]``
   * - 2
     - and the nets of that cell
     - 12 min
     - first pass: ``SE`` of an exponent-store register
   * - 3
     - and 163 nets of cells within 2 um of it
     - 46 min
     - second optimisation pass (6,816 then 1,306 violations): ``SI`` of a
       write-queue register
   * - 4
     - and every other net of the 5,900 cells on nets to route (11,460)
     - 53 min
     - second optimisation pass (22,221 then 3,034 violations): ``SE`` and
       ``SI`` of write-queue registers

Every stop was on the scan enable or scan input pin of a flop. The flop in
the first attempt had not moved and had no new neighbour. Its scan enable
net (67 pins) had lost its wires in the repair session, although no cell on
it had changed master or place; why it was cleared was not found. Removing
more wires only moved the stop to a later pass, where the router rips up
nets of its own choosing. The flow now routes every signal net when the
route of the changed nets fails.

What this run gives
-------------------

- The ECO's clock edits and repair worked on the extracted wires as
  intended, in 6 minutes, and the ``ctrl_clk`` root stood within 8 ps of the
  ``clk`` mean on the routed wires.
- The 72 ps between the global route's view and extraction (+29.2 against
  -42.6 ps) is the effect traced in ``estimates.rst``.
- The final database is the routed database before the ECO, so its timing
  is not a result of the ECO stage and was not signed off.
