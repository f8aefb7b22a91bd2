Power change after freeze
=========================

The power report of runs ``base`` and ``eco`` put two-user standard-cell power
at 64.3% of full load against the specification's 40%, and the breakdown by
unit (``power_base.rst``) named four changes. They were made in the RTL after
freeze, and each version was judged on its clock-tree database with ``make
power-estimate``: the same bench activity and OpenSTA steps as ``make
power-report``, with wire estimates from the placement in place of the SPEF.
On the database of run ``base`` this gives the same ratio as the final
netlist (64.3%), so the clock-tree stage is a fair place to compare RTL
versions.

Versions
--------

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle (mW)
     - Two users (mW)
     - Full load (mW)
     - Two users / full
   * - Frozen (run ``base``, ``86e8317``)
     - 2.36
     - 13.76
     - 21.40
     - 64.3%
   * - All four changes (``4565ae1``)
     - 1.52
     - 13.02
     - 23.31
     - 55.9%
   * - Without the return to zero of capture and carry (``59133c1``)
     - 1.52
     - 12.03
     - 20.73
     - 58.1%
   * - The same RTL in run ``power`` (``b6951dc``: frozen outline, setup
       repaired before power recovery)
     - 1.64
     - 12.22
     - 20.92
     - 58.4%

What each change did
--------------------

Power of every instance was read from the same OpenSTA sessions, in both
workloads and for both RTL versions, and grouped by unit as in
``power_base.rst``. The totals match the estimate to 4 uW.

.. list-table::
   :header-rows: 1

   * - Change
     - Predicted, two users / full (mW)
     - Measured, two users / full (mW)
   * - Exponent store gated per group of 16 entries
     - -1.0 / -1.0
     - -0.96 / -0.97
   * - Write registers gated per user slice (normaliser, queue, bank write data)
     - -1.1 / +0.15
     - -0.70 / +0.45
   * - Bank capture and carry positions returned to zero
     - -2.3 / -0.7
     - +0.93 / +2.35

The first two behave as predicted. In the two-user run the normaliser's gates
of users 2 to 7 never open after reset, and the queue and bank write-data
slices are clocked on about 44% of their loads, since the write rotation moves
the two users over all eight banks from row to row. The ingest data kept its
single gate (design review P2), so it still clocks every register on each row.

The third change failed. Returning a register to zero costs a clock edge of
its own, so the capture and carry gates rose 641 to 710 times per position in
the two-user run against 357 to 391 before, and their outputs toggled 50%
more. In ``u_east_rotate``, 2,048 OA211 cells draw 1.40 mW with two users and
1.39 mW at full load whatever their data, because two of their inputs are
select nets of 70 to 134 loads that change with the rotation key on every
read. Zeroing the data removed only the data-driven part (0.84 to 0.22 mW).
The change was taken out again (``59133c1``), which gave the last row of
the table above, on a clock-tree database whose outline was still sized from
synthesis (185.8 x 240.4 um, 1.4% more core than the frozen outline, which
the floorplan now takes as numbers): two users 1.73 mW and full load 0.67 mW below the frozen
RTL, idle at 7.3% of full load.

.. code-block:: text

   idle             42-1924   2000  0.628  0.626  0.263   1.517  79.3%  0.00   0.0   1.52
   two_user         42-2211   2304  6.243  5.585  0.206  12.034  25.3%  2.31  11.5  23.58
   workload         42-2911   3048 11.558  8.988  0.182  20.728  26.6%  4.40  22.0  42.73
   idle standard cells / full load standard cells: 7.3% (at most 15%)  PASS
   two_user standard cells / full load standard cells: 58.1% (at most 40%)  FAIL

The clock-tree stage of ``4565ae1`` also repaired setup to 30 ps of margin
instead of 0 and had 508 more hold buffers than the database of run
``base``. Both together add less than 0.1 mW. The breakdown was made for
``4565ae1`` only; ``59133c1`` was measured as a whole.

Next steps
----------

Estimates from the same breakdown, made before any was built:

- Hold the rotation select of each butterfly position unless a lane that it
  reaches is enabled (24 flops for ``u_east_rotate`` and
  ``u_channel_rotate``), about -1.4 mW with two users.
- Hold the exponent store's read select for masked lanes, about -0.3 mW.
- Keep the normaliser's shared lane operands still when every user of a pass
  is zero, about -0.3 mW.
- Queue rows in user order and rotate at the bank write, so that the slices
  of zero users stay shut, about -0.2 mW.

With all of them, two users would draw about 43 to 44% of full load. The
rest is mostly fixed: the read pipeline, the output-register clocks and the
clock root. The first three were built in ``075dd45`` (section Held
selects); the fourth was not (design review P8).

Run power
---------

Run ``power`` takes the RTL of ``59133c1`` through the flow of ``b6951dc``
(``make final``, 12 threads on cores 0 to 11). Two flow changes came with it:

- The floorplan takes the outline frozen at RTL freeze as numbers. Sized
  from synthesis at 46%, the changed RTL would have grown the die to
  185.817 x 240.362 um.
- Setup is repaired to 30 ps of margin before routing, because run ``base``
  read 42 ps less slack after detailed routing than the global route's
  estimate.

In the smaller core, power recovery at placement stopped after 1,670 cells
with the SLVT share at 25.4%, over the project's own 25% guard, since its
worst path started negative (a bank's data-gate enable at -6.2 ps). With
setup repaired to zero first, recovery resized 9,241 cells and left 19.9%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - Clock tree and repair
     - +30.4
     - +10.0
     - 5,146 + 7 hold buffers, ingest gate enable met
   * - Global route and repair
     - +30.1
     - +10.0
     - 1,305 hold buffers, no overflow (M3 46.7%, M5 36.2%)
   * - Detailed route, extracted
     - -20.8
     - -18.4 (SS), -18.3 (FF)
     - 68 minutes, 0 violations after 6 iterations, 812,107 um of wire

The repair's margin before routing did what it was meant to: the routed
database reads -20.8 ps of setup at SS against -49.1 ps in run ``base``, so
the loss from global to detailed route was 51 ps here against 42 ps there.
``make power-report`` on this routed database, with its netlist and the
SPEF of the ECO's first extraction, confirms the estimate of the clock-tree
stage:

.. code-block:: text

   idle             42-1924   2000  0.723  0.678  0.266   1.667  81.0%  0.00   0.0   1.67
   two_user         42-2211   2304  6.501  5.865  0.210  12.577  25.4%  2.31  11.5  24.13
   workload         42-2911   3048 11.845  9.513  0.185  21.543  26.4%  4.40  22.0  43.55
   idle standard cells / full load standard cells: 7.7% (at most 15%)  PASS
   two_user standard cells / full load standard cells: 58.4% (at most 40%)  FAIL

Hold after routing is as in run ``base`` and is left to the ECO, which had
not run when this record was written; nor had the fill, the GDS or
sign-off.

Held selects (run ``held``)
---------------------------

The third change (``075dd45``, design review P4 to P9) holds the selects
that lanes share, so that multiplexers of masked lanes stop switching:

- each butterfly position of the read rotation keeps its own copy of its key
  bit, loaded only when the lane that it reaches is enabled (24 flops);
- the exponent store loads an entry's group select only for a read that uses
  that entry;
- the normaliser turns a slot of four lanes to a user only when that user's
  output register loads.

Run ``held`` built this RTL to the clock tree with 3 threads (``make cts
FLOW_THREADS=3``) and ran ``make power-estimate``. The RTL before the change
was built the same way for the comparison and gave the figures of run
``power``, so the thread count does not move the estimate.

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle (mW)
     - Two users (mW)
     - Full load (mW)
     - Two users / full
   * - ``5e3cac8`` rebuilt with 3 threads
     - 1.643
     - 12.215
     - 20.920
     - 58.4%
   * - ``075dd45``
     - 1.637
     - 9.259
     - 19.190
     - 48.2% (idle 8.5%)

By unit, from the same activity (two users / full load, mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``5e3cac8``
     - ``075dd45``
   * - ``u_east_rotate``
     - 2.545 / 2.686
     - 0.996 / 1.720
   * - ``u_channel_rotate``
     - 0.542 / 0.645
     - 0.166 / 0.450
   * - New select flops
     - none
     - 0.048 / 0.066
   * - Top-level buffers, mostly the key fan-out
     - 0.951 / 2.212
     - 0.761 / 2.081
   * - ``u_exponent_store``
     - 0.664 / 0.713
     - 0.260 / 0.415
   * - ``u_normalizer``
     - 1.048 / 2.060
     - 0.664 / 1.959

The rotation selects saved about 2.1 mW with two users against the 1.4 mW
estimated, and the exponent store and normaliser about 0.4 mW each. Full
load fell by 1.73 mW as well, because its reads also have masked lanes,
which works against the ratio: 48.2% rather than the 43 to 44% estimated.
This is the third attempt at the two-user target. The remaining two-user
power is mostly the read pipeline's registers, the output-register clocks
and the clock root.

The clock-tree repair reached +30.5 ps setup and +10.0 ps hold (6,172 hold
buffers against 5,146), with the SLVT share at 22.2% after power recovery.
``make stage-report STAGE=4_cts`` reads -3.2 ps setup at SS (``in_valid``
to the ingest) and hold of -16.4 / -77.3 ps at SS / FF, the worst from
``u_normalizer/out_row`` to ``u_write_queue/write_pointer[0]`` across 141 ps
of clock skew; the rebuilt ``5e3cac8`` reads +3.0, +2.1 and -44.1 ps there,
so the stage report and the repair disagree on both. The write rotation's
path into the queue lost 22 ps (+19.8 against +42.3 ps), its select nets now
being built from one key bit per position.

The same commit's RTL was then built again from synthesis with 12 threads
in a clean worktree, as the layout runs are, through global routing. Its
clock tree repeated the figures above exactly (+30.463 ps, 6,172 hold
buffers). Global routing and its repair took 49 minutes (mostly on three
cores): no overflow (M3 47.3%, M5 37.1%), 954,791 um of global wire, setup
+30.1 ps and hold +10.0 ps in the repair's view after 438 hold buffers, as
in run ``power``. Its detailed route (``make route``, 12 threads, beside two
CI runs on the other cores) took 85 minutes and ended with 0 violations and
825,881 um of wire, against 812,107 um in run ``power``. The saved stages
carry stamps of ``a6f4741``, so ``make final`` resumes at the ECO. No
extraction, ECO or sign-off of this RTL has run.
