Power of svm_slice
==================

The specification limits idle standard-cell power to 15% of full load and
two-user power to 40%. All three workloads are measured with
``make power-report``. The testbench's ``test=idle``, ``test=two_user`` and
``test=workload`` runs are simulated on the final netlist with Verilator, cut
to their steady windows, and read by OpenSTA at TT with the extracted
parasitics of the final database. ``make power-estimate`` does the same on an
earlier stage with wire estimates from the placement.

Full load is a read every cycle with writes at the peak rate. The workload
offers a request every cycle, rows and columns at random, every user read,
while rows of eight random users arrive at one per eight cycles. The two-user
workload offers row reads under the mask 0x03 every cycle, with rows at the
peak rate whose other six users are zero. Both runs first write and commit
all eight quads, and their steady windows open after that, so no read in a
window finds a quad that has not committed; the bench fails a run in which
one does. Idle runs both clocks with no traffic.

A read of all users and a row write each use all eight banks, and the
full-load window issues one of them in each cycle, so all eight macros are
enabled in every cycle of it.

The design has one supply pair, so all standard-cell and macro power is drawn
from VDD and returns on VSS. Macro power rests on the abstract SRAM model,
in which each enabled macro counts the specification's 5 mW in the cycles in
which its ``ce_in`` is high. Every figure that includes it is an estimate.

Figures
-------

``make power-report`` on the final netlist of run ``slew-eco`` (runs, Run slew-eco), at
TT with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Standard cells (mW)
     - Clock share
     - Macros on per cycle
     - With macros (mW, estimate)
     - Of full load (standard cells)
   * - Idle
     - 42 to 1924
     - 2.27
     - 84.7%
     - 0.00
     - 2.27
     - 7.8% (at most 15%)
   * - Two users
     - 492 to 2661
     - 11.50
     - 35.4%
     - 2.75
     - 25.23
     - 39.7% (at most 40%)
   * - Full load
     - 492 to 3361
     - 28.95
     - 29.2%
     - 8.00
     - 68.95
     - 100%

Both ratios are within their limits. The largest share that toggles in every
workload is the clock tree: the buffers that balance the gate subtrees stand
ahead of the clock gates, so they run whether or not a unit is busy. Behind
the gates they would stop with them, but each gate's clock then comes earlier
than its enable, and the repair after the tree then missed a bank's data-gate
enable by 1.09 ns (runs, Run leaves).

Sign-off's ``power`` check reads the same full-load window on the final
layout: 93.8 mW at TT (estimate). 64.8 mW of it is the check's macro figure:
the configuration's 5 mW is added to each of the eight macros whatever its
duty, and the rest comes from the check's own view of the macro. The power
report counts 40.0 mW from the duty of ``ce_in``; the check's share beyond the
40 mW was not traced further. Its ``ir`` check
holds the static drop at that power to 2.4% per rail (3% at 1.25 times full
load). With 2 um M9 straps every 3.125 um and 1.8 um M8 straps, the final
layout drops 1.61% on VDD and 1.90% on VSS (sign-off ``ir``), within
2.4% at a power above the report's full load, so the grid stays as it is.

By unit
-------

Standard-cell power by unit, from ``report_power -instances`` on every
instance in the same session as the totals (TT, mW, run ``slew-eco``). Clock-tree
buffers on a unit's gated clock have flat names and count in the clock-tree
row. The clock pins of flops are part of each flop's internal power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle
     - Two users
     - Full load
   * - Banks (registers beside the macros)
     - 0.513
     - 1.755
     - 4.190
   * - East rotation
     - 0.054
     - 1.365
     - 3.488
   * - Carry registers
     - 0.041
     - 0.575
     - 2.081
   * - Normaliser
     - 0.152
     - 0.752
     - 2.057
   * - Output registers
     - 0.015
     - 0.502
     - 1.955
   * - Write queue
     - 0.320
     - 0.900
     - 1.252
   * - Channel rotation
     - 0.017
     - 0.239
     - 0.897
   * - Exponent store
     - 0.026
     - 0.307
     - 0.637
   * - Write rotation
     - 0.031
     - 0.285
     - 0.509
   * - Ingest
     - 0.023
     - 0.300
     - 0.494
   * - Clock tree
     - 0.868
     - 2.979
     - 7.319
   * - Hold and repair buffers
     - 0.006
     - 0.679
     - 2.088
   * - Other units and top-level logic
     - 0.200
     - 0.869
     - 1.984
