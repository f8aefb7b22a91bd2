Integration notes for svm_slice
===============================

``svm_slice`` is a hard block of 184.61 x 238.79 um (core 180.52 x 234.36 um) in ASAP7,
with eight SRAM macros inside, one supply pair, and signals on M1 to M7. The
radio unit carries eight copies. It abuts the channel estimator on its west
edge and the matrix-inversion engine on its east edge, and takes its control,
slot strobe, clocks, resets and scan on its south edge. Its behaviour at the
ports is defined in the interface specification, and its structure in the
design specification.

Placement on the chip
---------------------

Two conditions fix where a copy may be placed:

- The bump grid must fall on the positions that the block's power grid was
  built for (see Supply and bumps).
- The block's x origin must lie on a multiple of 0.064 um, so that its
  reserved M7 tracks fall on the chip's M7 track grid (see Routing over the
  block).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Frequency
     - Requirement
   * - ``clk``
     - 1.0625 GHz
     - Core clock, period 941.2 ps
   * - ``ctrl_clk``
     - 531.25 MHz
     - Divided by two from the source of ``clk``, with every rising edge
       aligned with a rising edge of ``clk``

The block times every path between ``clk`` and ``ctrl_clk`` as synchronous
and has no synchroniser between them. The top level must therefore hold the
skew between the two clocks at the block's pins to at most 30 ps, in either
direction, at the slow and the fast corner. The block's functional SDC adds
these 30 ps to the setup and hold uncertainty of every path between the two
clocks, in both directions (58 ps setup, 38 ps hold, against 28 ps and 8 ps
for the other paths). Inside the block the ``ctrl_clk`` tree is balanced to
the mean ``clk`` latency within 30 ps, and the Liberty views give both
latencies. On the final database of run ``slew-eco`` the mean ``clk``
latency is 414.8 ps at SS and 245.4 ps at FF, and the ``ctrl_clk`` mean
4.0 ps earlier at SS and 7.9 ps earlier at FF (``make check-latency``).

In scan shift both clocks run at 10 ns (100 MHz), from the same source and
with aligned edges.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk``
domain. Both are active low and assert asynchronously. The release is
synchronised inside the block on each domain's own clock, so the top level
may release either reset at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect of that reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Rows and reads in flight are dropped without response, every quad
       becomes invalid, a running BIST stops. AXI accesses to core registers
       complete with SLVERR. The ``ctrl_clk`` registers keep their values.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - The AXI slave returns to idle and drops an access in progress, and
       ``SCRATCH`` is cleared. The core keeps running and keeps its data.

Both lengths are 7.5 ns, so one pulse of that length may drive both ports.
The interface specification, section Resets, gives the complete rules and the
time to the first transfer after release.

The ready and valid outputs (``in_ready``, ``rd_req_ready``, ``rd_rsp_valid``
and the AXI ready and valid outputs) fall as soon as their reset asserts,
through the synchroniser's clear and one gate, without a clock. A neighbour
that keeps running while this block is reset therefore sees them fall at an
arbitrary point in its cycle. To keep that fall timed, the top level should
assert ``rst_n`` from a flop on ``clk`` and ``ctrl_rst_n`` from a flop on
``ctrl_clk`` whenever the neighbours are not reset with the block.

Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS`` (0.70 V nominal, 0.63 V at
the slow corner and 0.77 V at the fast one), with no other domain. The supply
pins are the M9 straps. Full-load power is about 60 mW, of which the macros
account for about 40 mW (an estimate that rests on the abstract macro model).

The power grid is built for bumps on a 50 um grid with VDD and VSS in a
checkerboard. The top level must provide the following:

- Bump centres at x = 17.30 + 50i um and y = 19.39 + 50j um from the die's
  lower-left corner (i = 0 to 3, j = 0 to 4), VDD where i + j is even and VSS
  where it is odd.
- Under each bump, a 20 x 20 um landing pad above M9, centred on the bump and
  joined by cuts to every M9 strap of its own rail under it. The M9 straps
  are 2 um wide and alternate every 3.125 um, so each pad covers three
  straps of its rail and three of the other, which it must not touch.
- No other metal between the bump and the block's M9 straps.

The block's static drop limit (2.4% per rail at full load, from 3% at 1.25
times full load) is budgeted with every M9 strap under a pad as a feed point,
and the whole limit is used at the block level. One feed point per bump
instead of the pad would roughly double the drop. On the final database of
run ``slew-eco`` the block drops 1.61% on VDD and 1.90% on VSS at 93.8 mW,
sign-off's full-load figure with its own macro power, above the 68.9 mW of
the power report with 5 mW for each enabled macro. That leaves at least
0.50% per rail of the limit for the pad and its cuts.

Routing over the block
----------------------

One vertical M7 track in three is reserved for the top level's buses over the
whole outline. The reserved tracks lie at x = 0.016 + 0.192k um from the die's
left edge, every third track of the 0.064 um M7 grid. The block keeps them
free of all shapes (signal and clock wires, power, vias, pins and fill), and
the LEF's M7 obstruction leaves exactly these tracks open.

A top-level wire on a reserved track must have the minimum M7 width, because
the block may use the tracks on either side. M1 to M6 and the rest of M7 are
blocked over the outline. M8 and M9 carry only the block's power and are not
available to top-level signals.

Abutting interfaces
-------------------

A budget is the part of the cycle that the other side uses, counted from the
mean clock arrival at this block's port registers. Inputs must arrive within
their budget, and outputs leave the other side their budget before the next
edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 34 14 24

   * - Edge
     - Neighbour
     - Ports
     - Budget
     - Note
   * - West
     - Channel estimator
     - ``in_valid``, ``in_antenna``, ``in_quad``, ``in_data`` in,
       ``in_ready`` out
     - 380 ps each way on ``clk``
     - ``in_ready`` is registered
   * - East
     - Inversion engine
     - ``rd_req_valid``, ``rd_req_column``, ``rd_req_index``,
       ``rd_req_quad``, ``rd_req_user_mask`` in, ``rd_req_ready`` out
     - 380 ps each way on ``clk``
     - ``rd_req_ready`` is registered
   * - East
     - Inversion engine
     - ``rd_rsp_valid``, ``rd_rsp_data``, ``rd_rsp_exponent``,
       ``rd_rsp_commit`` out
     - 420 ps on ``clk``
     - The block uses at most 941 - 420 = 521 ps, uncertainty included
   * - South
     - Control
     - AXI4-Lite, both directions
     - 850 ps each way on ``ctrl_clk``
     -
   * - South
     - Slot timing
     - ``slot_strobe`` in
     - 470 ps on ``clk``
     - One-cycle pulse, no handshake
   * - South
     - Chip
     - ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, scan
     -
     -

The west pins are in bit order from south to north and the east response
lanes in lane order from south to north, with the request pins in the middle
of the east edge. Both edges alternate M4 and M6. The neighbours take the
exact pin positions from the LEF and should place theirs opposite.

The inversion engine reads a response exactly six cycles after its request is
accepted, with no back-pressure. It learns that a slot strobe has taken
effect from ``rd_rsp_commit``. The interface specification, section Slots
and commits, bounds the time from a strobe to its commit, both while rows
arrive at most once every 8 cycles and with rows in bursts. At that peak row
rate at least 7 of every 8 consecutive requests are accepted, so the engine's
schedule must allow ``rd_req_ready`` to fall for one cycle in 8.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable, 1 during shift. The top level must hold it at 0 in
       functional mode
   * - ``scan_in[0]``, ``scan_out[0]``
     - Chain 0, the ``ctrl_clk`` flops (about 150)
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - Chains 1 to 15, the ``clk`` flops (about 810 each)

No chain mixes clocks, so the block has no lockup latch. A top level that
joins chain 0 to another chain must add a lockup latch at that point. The scan
flops have only an inverted output, so a chain may invert, and the hand-off
gives each chain's length and polarity. Memory BIST is run through the AXI
registers (``BIST_CONTROL``, ``BIST_STATUS``) and clears the stored data.
Both resets must be asserted for their minimum lengths after a shift and
before functional traffic, because a shift leaves the registers' zero flags
out of step with their data.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - Final layout of the block
   * - LEF
     - Outline, signal pins with layers, supply pins on M9, obstructions on
       M1 to M9 with the reserved M7 tracks left open
   * - Liberty
     - One file per corner: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V)
       and fast (FF, 0.77 V). Each is written in its own session from an SDC
       without a driving cell. Arcs through the macros rest on their
       typical-only view and are estimates
   * - Netlist
     - Final Verilog with the scan chains stitched
   * - SPEF
     - Extracted parasitics. The PDK has one set of extraction rules, so one
       file serves every corner
   * - SDC
     - One per mode, ``func`` and ``shift``, with the port budgets above
       resolved against this layout's mean clock arrival. Driving cells and
       port loads are left to the top level

``make views`` writes every view from the final database into ``build/views/``,
and ``make signoff`` builds them from a clean checkout.
