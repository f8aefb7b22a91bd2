Power of svm_slice
==================

The statement of work bounds idle standard-cell power to 15% of full load and
two-user power to 40% of full load. We measure all three workloads with
``make power-report``: the testbench's ``test=idle``, ``test=two_user`` and
``test=workload`` runs are simulated on the final netlist with Verilator, cut
to their steady windows, and read by OpenSTA at TT with the extracted
parasitics of the final database. ``make power-estimate`` does the same on an
earlier stage with wire estimates from the placement.

Full load is a read every cycle with writes at the peak rate. The workload
offers a request every cycle, rows and columns at random, every user read,
while rows of eight random users arrive at one per eight cycles. The two-user
workload offers row reads under the mask 0x03 every cycle, with rows at the
peak rate whose other six users are zero. Idle runs both clocks with no
traffic.

The design has one supply pair, so all standard-cell and macro power is drawn
from VDD and returns on VSS. Macro power rests on the abstract SRAM model:
each enabled macro counts the statement of work's 5 mW in the cycles in which
its ``ce_in`` is high. Every figure that includes it is an estimate.

Figures
-------

No final netlist of the current RTL (``075dd45``) exists yet. The table gives
the final netlist of run ``release`` (RTL of ``59133c1``), measured again with
the full-load workload above, and the current RTL on the clock-tree database
of run ``close`` with placement estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Final netlist, run ``release`` (mW)
     - Clock tree, run ``close``, current RTL (mW)
     - Macros on per cycle
   * - Idle, standard cells
     - 1.68
     - 1.64
     - 0
   * - Two users, standard cells
     - 12.63
     - 9.26
     - 2.31
   * - Full load, standard cells
     - 25.34
     - 23.61
     - 6.38
   * - Full load with macros (estimate)
     - 57.2
     - 55.5
     -
   * - Idle / full load
     - 6.6% (at most 15%)
     - 6.9%
     -
   * - Two users / full load
     - 49.8% (at most 40%)
     - 39.2%
     -

Sign-off's ``power`` check reads the same full-load workload on the final
layout and gives 89.7 mW for run ``release`` (estimate, macros included),
and its ``ir`` check holds the static drop at that power to 2.4% per rail
(3% at 1.25 times full load). With the corrected workload the release layout
drops 2.44% on VDD and 2.49% on VSS, both over the limit, at points in the
east region (``signoff run --only power,ir`` on run ``release``). Before the
correction the workload read about five of eight users and gave 86.2 mW,
2.29% and 2.26%.

The full-load workload reads 6.38 macros per cycle rather than eight,
because forced write slots, strobes and reads of quads that have not yet
committed leave some banks deselected.

By unit
-------

Standard-cell power by unit, from ``report_power -instances`` on every
instance in the same session as the totals (TT, mW). Clock-tree buffers on a
unit's gated clock have flat names and count in the clock-tree row. The
clock pins of flops are part of each flop's internal power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle, release
     - Two users, release
     - Full load, release
     - Two users, close (estimate)
     - Full load, close (estimate)
   * - Banks (registers beside the macros)
     - 0.146
     - 1.154
     - 3.192
     - 1.030
     - 2.930
   * - East rotation
     - 0.042
     - 2.638
     - 2.935
     - 0.996
     - 2.577
   * - Normaliser
     - 0.095
     - 1.093
     - 2.116
     - 0.664
     - 1.959
   * - Output registers
     - 0.006
     - 0.401
     - 1.665
     - 0.401
     - 1.667
   * - Carry registers
     - 0.006
     - 0.457
     - 1.596
     - 0.391
     - 1.568
   * - Write queue
     - 0.095
     - 0.698
     - 1.090
     - 0.717
     - 1.072
   * - Channel rotation
     - 0.007
     - 0.574
     - 0.767
     - 0.166
     - 0.665
   * - Exponent store
     - 0.052
     - 0.675
     - 0.740
     - 0.260
     - 0.519
   * - Ingest
     - 0.023
     - 0.301
     - 0.510
     - 0.301
     - 0.502
   * - Write rotation
     - 0.037
     - 0.318
     - 0.468
     - 0.249
     - 0.433
   * - Clock tree
     - 1.084
     - 2.914
     - 6.609
     - 2.908
     - 6.486
   * - Hold and repair buffers
     - 0.007
     - 0.852
     - 2.262
     - 0.567
     - 1.748
   * - Other units and top-level logic
     - 0.076
     - 0.555
     - 1.387
     - 0.612
     - 1.486

The current RTL's held selects (design review P4 to P7) take most of the east
and channel rotations' two-user power away. The clock-tree estimate of run
``release``'s RTL was 58.4% against 58.2% on its final netlist with the old
workload, so estimates at the tree have tracked the final figure. The final
figure of the current RTL comes from the next full run.
