Project checks
==============

These checks stand beside the sign-off command, which judges everything else.
``make signoff`` runs each of them on the final database and netlists.
Six were seen to fail on a damaged copy of their input (runs, Project checks
on damaged inputs); ``check-m7`` and ``check-views`` have small inputs of their
own in ``tests/cases/`` (``m7_tracks_*.def``, ``views_lef_*.lef``), where the
clean one passes and each damaged one fails: ``python3
scripts/check_m7_tracks.py FILE`` and ``python3 scripts/check_views.py --lef
FILE`` with any two non-empty view files, run by hand at commit ``53ceda6``.
``power-report`` failed on the two-user ratio of every run before run
``reset`` (41.1% in run ``trunk-eco``) and passes on runs ``reset``,
``reset-eco`` and ``slew-eco`` (39.7%).
``check-tcl-scope`` reads the flow's scripts, not the layout; it fails on
the flow scripts of ``ed4ec93`` (five variables of the final stage) and on
``tests/cases/tcl_scope_frame_local``, and passes on
``tests/cases/tcl_scope_global``, run by hand at commit ``3065f40``. Sourced
through OpenROAD-flow-scripts' own ``source_step_tcl`` in ``tclsh``, the
first case's hook stops on ``can't read "::limit"`` and the second runs.
``prove-survivors`` was not run on a damaged input. ``check-reset-split``
fails on the RTL of ``0291bbf``, before every handshake was taken from its
ready or valid register alone.

What ``check-reset-split`` does not show:

- On the current RTL no handshake load depends on ``released``, so every
  forced split changes nothing and the check passes by construction. It
  shows the failure of the earlier RTL and the absence of such loads now,
  not a timing margin.
- On the earlier RTL, ``rst_n`` alone failed only on the ingest and arbiter
  registers that the bench reads inside the design, not at the ports.
- The reset falls at one offset (30 ps before the edge), with one seed.
- No case asserts ``ctrl_rst_n`` during an AXI read address or read data
  handshake, only during the phases of a write and its response.
- It runs on the RTL alone, not on a netlist.
- Its guards for a watchdog, a BIST still busy, an AXI read timeout, a
  write with no response and the row and read handshakes not offered at
  the reset's edge
  were never seen to fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make check-xprop``
     - Four-state Icarus run of the RTL and of the synthesised and final
       netlists after both resets. No ready, valid or response output is
       unknown, and AXI accesses return the expected data.
   * - ``make check-reset-split``
     - Each reset alone, asserted 30 ps before an edge in each phase of an
       AXI write and of a row and a read handshake, with the clock gates and
       the flops of the handshake made to see it at different edges. Every
       flop and gate of a transfer must see one value of it, and the effects
       of a reset alone are those of the interface specification (section
       Resets). It runs on the RTL alone, since it forces nets inside it.
   * - ``make check-scan``
     - The 16 chains of the placed database shifted through the final netlist
       at 100 MHz. Each returns its pattern after exactly its length.
   * - ``make check-latency``
     - The mean ``clk`` and ``ctrl_clk`` latencies at the registers of the
       final database, at SS and FF, within 30 ps.
   * - ``make power-report``
     - Idle, two-user and full-load power of the final netlist from the
       testbench's activity, by unit, against 15% and 40% of full load (Power
       of svm_slice).
   * - ``make check-final``
     - The final database against the floorplan and scan targets (SLVT share,
       utilisation, macros, halos, taps, pins, layers, reserved M7 tracks and
       chains).
   * - ``make check-m7``
     - No shape on a reserved M7 track and no signal on M8 or M9.
   * - ``make check-sources``
     - The feed points of the sign-off configuration equal those of the built
       grid.
   * - ``make check-views``
     - Every hand-off view present and not empty, the LEF's pins on their
       edges, obstructions on M1 to M9 and the reserved M7 tracks open (run
       by ``make views``).
   * - ``make bist-record``
     - The memory BIST record of the final netlist from sign-off's gate
       simulation. Every bank passes without a fault, and exactly the planted
       banks fail with one.
   * - ``make check-tcl-scope``
     - The hook scripts that ``flow/config.mk`` names, with the flow scripts
       that they source. OpenROAD-flow-scripts sources them inside a
       procedure, so no variable may be set or read without ``::`` at a
       script's top level and named as a global (``::name``, ``global``,
       ``upvar #0``) anywhere in its group. It reads the text with patterns
       and runs in CI; it does not run the scripts, and it does not see a
       variable named by a computed name, through ``upvar`` to another
       level or in a namespace.
   * - ``make prove-survivors``
     - Proofs that the surviving faults of sign-off's ``mutants`` check cannot
       be seen at the ports (Proofs of the surviving faults).

The static drop is sign-off's own ``ir`` check at full-load power against
2.4% per rail. The block is one level, so there is no flat-timing script.
