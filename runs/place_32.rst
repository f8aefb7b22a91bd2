Run place-32: first full-size placement
=======================================

RTL at commit ``4dd6a49`` with ``NORM_LANES`` = 32, flow scripts as first
written, ORFS through detailed placement on 8 threads. Timing at SS with
5% OCV, 28 ps setup uncertainty, ideal clocks and placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Utilisation
   * - Global placement
     - -194.7
     - -1,146.6
     - -10.4
     - 48.9%
   * - Detailed placement
     - -119.3
     - -279.6
     - -7.4
     - 49.0%

Synthesis gave 64,885 cells, 60,538 without buffers and ties, and 11,236 um2
of macros plus 9,981 um2 of cells in a core of 43,356 um2.

Worst paths
-----------

Every violating setup path starts at ``scan_en``. The flow's SDC leaves
``scan_en`` free, with a functional input delay, so that shift paths get hold
repair. Its net fans out to every scan flop, and its buffer tree does not fit
in the remaining budget. Sign-off's ``func`` mode holds ``scan_en`` at 0, so
these paths do not exist there. The flow SDC must give ``scan_en`` a budget
that matches its use (it only changes in mode ``shift``) before the flow can
repair the real paths first.

The worst path of each pipeline stage, with ``scan_en`` left out:

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst slack (ps)
     - Path
   * - Ingest and normaliser
     - 3,371
     - 111.7
     - exponent register to normaliser output
   * - Queue, write rotation, write data
     - 5,198
     - 41.0
     - queue read pointer to ``write_data_q`` of bank 5
   * - Issue and bank address
     - 294
     - 81.4
     - queue read pointer to ``address_q`` of bank 5
   * - Macro read to capture
     - 1,024
     - 594.8
     - bank 0 macro to ``capture_data``
   * - Carry
     - 1,056
     - 338.4
     - ``stage_key`` to ``carry_q``
   * - Output
     - 1,056
     - 257.6
     - ``stage_key`` to ``rd_rsp_data``
   * - AXI
     - 137
     - 424.6
     - core reset to ``axi_rdata``
   * - Exponent store
     - 1,087
     - 240.0
     - read group to ``read_exponent``
   * - Memory BIST
     - 49
     - 314.5
     - bank enable to March element

Decision
--------

The pipeline itself has slack in every stage at placement, so no RTL change is
needed for the placed bound. The queue read pointer, which selects all 1,024
write-data bits, is the tightest internal path and the first candidate for
duplication if routing costs more than 41 ps. ``NORM_LANES`` moves to 16, the
setting whose count comes nearest 50,000 (run ``place-16``).

The placement picture shows the two pin channels of each macro row empty:
the address, write-data and capture registers of each bank sit west and east
of the macro rows and between them, not beside the macro pins as the plan
intends. The macro read path still has 595 ps of slack, but the channel
wiring and the M6 crossing count depend on this, so the channel keep-outs are
the next floorplan change to make.

Not run: clock trees, routing, the static drop and the congestion map over the
macro rows.
