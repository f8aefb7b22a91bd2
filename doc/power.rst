Power of svm_slice
==================

The specification limits idle standard-cell power to 15% of full load and
two-user power to 40%. We measure all three workloads with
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
window finds a quad that has not committed. Idle runs both clocks with no
traffic.

The design has one supply pair, so all standard-cell and macro power is drawn
from VDD and returns on VSS. Macro power rests on the abstract SRAM model,
in which each enabled macro counts the specification's 5 mW in the cycles in
which its ``ce_in`` is high. Every figure that includes it is an estimate.

Figures
-------

Every column is measured with the full-load workload above, on the final
netlist of its run:

- Run ``trunk-eco`` has the current RTL (``075dd45``) and the current flow
  with its clock trunk rule, after one ECO round (runs, Run trunk-eco).
- Run ``trunk`` is the same layout before the ECO round (runs, Run trunk).
- Run ``closing`` has the same RTL and the flow before the trunk rule,
  routed with no ECO round (runs, Run closing).
- Run ``balance`` has the same RTL, routed with no ECO round (runs, Run
  balance).
- Run ``final`` has the same RTL after one ECO round. Its round-1 database
  was taken on to fill and GDS with the flow's ``finish`` target (runs, Run
  final).
- Run ``close`` has the same RTL before its ECO.
- Run ``release`` has the RTL of ``59133c1``.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run ``trunk-eco`` (mW)
     - Run ``trunk`` (mW)
     - Run ``closing`` (mW)
     - Run ``balance`` (mW)
     - Run ``final`` (mW)
     - Run ``close`` (mW)
     - Run ``release`` (mW)
     - Macros on per cycle
   * - Idle, standard cells
     - 2.52
     - 2.52
     - 2.59
     - 2.61
     - 1.72
     - 1.68
     - 1.68
     - 0
   * - Two users, standard cells
     - 10.44
     - 10.41
     - 10.53
     - 10.47
     - 9.60
     - 9.51
     - 12.63
     - 2.31
   * - Full load, standard cells
     - 25.41
     - 25.37
     - 25.55
     - 25.33
     - 24.50
     - 24.39
     - 25.34
     - 6.38
   * - Full load with macros (estimate)
     - 57.3
     - 57.3
     - 57.4
     - 57.2
     - 56.4
     - 56.3
     - 57.2
     -
   * - Idle / full load
     - 9.9% (at most 15%)
     - 9.9%
     - 10.2%
     - 10.3%
     - 7.0%
     - 6.9%
     - 6.6%
     -
   * - Two users / full load
     - 41.1% (at most 40%)
     - 41.0%
     - 41.2%
     - 41.3%
     - 39.2%
     - 39.0%
     - 49.8%
     -

Where the two-user power goes
-----------------------------

On run ``balance``'s netlist, the largest rows of the two-user figure are
these (``make power-report``, standard cells at TT):

.. list-table::
   :header-rows: 1

   * - Row
     - Idle (mW)
     - Two users (mW)
     - Full load (mW)
   * - Clock tree (buffers with flat names)
     - 0.92
     - 2.75
     - 6.33
   * - ``g_bank[*]`` (without the macros)
     - 0.54
     - 1.57
     - 3.61
   * - ``u_write_queue``
     - 0.57
     - 1.16
     - 1.51
   * - ``u_east_rotate``
     - 0.05
     - 1.04
     - 2.74
   * - ``u_normalizer``
     - 0.21
     - 0.81
     - 2.14
   * - Hold and repair buffers
     - 0.01
     - 0.57
     - 1.82

The 281 buffers that balance the gate subtrees stand ahead of the gates, so
they toggle in every workload. They draw 1.12 mW at TT, which is 43% of the
idle figure and 11% of the two-user one. Run ``final``, without the balance,
read 39.2%. Behind the gates they would stop with them, but each gate's clock
then comes earlier than its enable, and on run ``balance``'s placement the
repair after the tree ended at -1.09 ns on a bank's data-gate enable (runs,
Run leaves). The output and carry registers already draw about a quarter of
their full-load power at two users, so gating masked user slices there
would save little.

Sign-off's ``power`` check reads the same full-load workload on the final
layout: 89.8 mW for runs ``trunk-eco`` and ``trunk``, 90.0 mW for run ``closing``, 89.0 mW for
run ``final``, 88.9 mW for run ``close`` and 89.7 mW for run ``release``
(estimates, macros included). Its ``ir`` check holds the
static drop at that power to 2.4% per rail (3% at 1.25 times full load). The
first grid dropped 2.48% on VDD on run ``close``'s layout and 2.44% / 2.49% on
run ``release``'s. With 2 um M9 straps every 3.125 um and 1.8 um M8 straps,
run ``trunk-eco`` drops 1.43% on VDD and 1.72% on VSS (sign-off ``ir``),
run ``trunk`` 1.42% and 1.72%, run
``closing`` 1.48% and 1.76%, and run ``final`` 1.48% and 1.60%. Before the workload was corrected (design review, section
Closure findings), it read about five of eight users, and the ``power`` check
of run ``release`` gave 86.2 mW.

A read of all users and a row write each use all eight banks, and the
full-load window issues one of them in each cycle, so all eight macros are
enabled in every cycle of it.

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
     - Two users, close
     - Full load, close
   * - Banks (registers beside the macros)
     - 0.146
     - 1.154
     - 3.192
     - 1.066
     - 3.065
   * - East rotation
     - 0.042
     - 2.638
     - 2.935
     - 1.061
     - 2.775
   * - Normaliser
     - 0.095
     - 1.093
     - 2.116
     - 0.695
     - 2.039
   * - Output registers
     - 0.006
     - 0.401
     - 1.665
     - 0.401
     - 1.668
   * - Carry registers
     - 0.006
     - 0.457
     - 1.596
     - 0.400
     - 1.602
   * - Write queue
     - 0.095
     - 0.698
     - 1.090
     - 0.728
     - 1.090
   * - Channel rotation
     - 0.007
     - 0.574
     - 0.767
     - 0.177
     - 0.713
   * - Exponent store
     - 0.052
     - 0.675
     - 0.740
     - 0.262
     - 0.526
   * - Ingest
     - 0.023
     - 0.301
     - 0.510
     - 0.304
     - 0.525
   * - Write rotation
     - 0.037
     - 0.318
     - 0.468
     - 0.261
     - 0.455
   * - Clock tree
     - 1.084
     - 2.914
     - 6.609
     - 2.953
     - 6.560
   * - Hold and repair buffers
     - 0.007
     - 0.852
     - 2.262
     - 0.585
     - 1.831
   * - Other units and top-level logic
     - 0.076
     - 0.555
     - 1.387
     - 0.622
     - 1.546

The current RTL's held selects (design review, section Held selects) take most
of the east and channel rotations' two-user power away. Run ``close``'s
clock-tree database read 39.2% (``make power-estimate``, placement estimates)
against 39.0% on its final netlist. The ECO adds buffers, so the figure is to
be read again on the netlist after a completed ECO.
