Run place-16: placement at 16 normaliser lanes
==============================================

Commit ``66bc724`` (``NORM_LANES`` = 16), run by ``make flow-ci`` from a clean
checkout on 8 threads, then ``make early`` on its placed database. Timing at
SS with 5% OCV, 28 ps setup uncertainty, ideal clocks and placement
parasitics.

Changes against place-32
------------------------

- ``NORM_LANES`` 16: 61,119 synthesised cells, 57,190 without buffers and
  ties, 13,410 flops.
- Scan stitching moved ahead of the resizer, so the scan nets are repaired.
- After the resizer, ``repair_timing -recover_power`` brings SLVT from 31.3%
  down to 23.2% of the cells (limit 25%).
- Buffers and scan cells added after the grid are joined to VDD and VSS at
  detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-32
     - place-16
   * - WNS after detailed placement (ps)
     - -119.3
     - -7.6
   * - TNS (ns)
     - -279.6
     - -0.32
   * - Hold WNS (ps)
     - -7.4
     - -7.3
   * - Core area (um2)
     - 43,356
     - 42,394
   * - Utilisation, cells and macros
     - 49.0%
     - 49.0%
   * - SLVT share
     - not held
     - 23.2%

The placed bound of -47 ps is met. The project's placed-design checks
(``flow/check_placed.tcl``: constraints that match nothing, unconstrained
endpoints, macros, supplies, SLVT share) and the floorplan check
(``scripts/check_floorplan.tcl``) pass. ``signoff run --early`` passes lock,
placement, exceptions and constrained; its ``sdc`` check fails on port drivers,
loads and the scan and shift-mode budgets, which the sign-off configuration
does not give yet (rows in ``signoff/pending``).

Still open
----------

- The pin channels between facing macros hold no cells (picture in
  ``doc/placed.png``), so the bank registers sit away from the macro pins.
- The congestion map over the macro rows and the static drop with the bump
  feed points have not been read.
- Hold is repaired only after the clock tree, which this run does not build.
- Slew after power recovery (see above) must be repaired before the next stage.

A later placement with the same scripts showed 6,620 slew violations (up to
about 1,010 ps against 320 ps) on the exponent-store write broadcast after
power recovery; the committed recovery step does not run repair_design again,
so this run is taken to have them too. The slew was not read in this run.
