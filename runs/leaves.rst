Run leaves: clock leaves, port offset and scan inputs, stopped at global route
==============================================================================

The sign-off of run ``balance`` (runs, Run balance) was read for the cause
of each failing class, the fixes that the reports justified went into the
flow, and ``make signoff-record`` (12 threads, cores 0-11) started in a clean
clone of ``cb6ea82`` with an empty build folder. It never reached detailed
routing: its global-route hold repair stalled in both attempts, and this
record is mostly about why. No sign-off was read, so the README, the pending
list and ``runs/signoff.csv`` still quote run ``balance``.

- First attempt: the clone went to ``b7dfede`` before its clock tree, which
  was stopped when the trial of that commit failed (below); ``9441492``
  reverted it. The tree was built again from the kept placement, and the
  run was stopped once more in global route, to limit its ECO to one round.
  The make rule records stage stamps only after routing, so the stamps of
  the finished stages were recorded with ``scripts/flow_stamps.py record``
  before each restart. The global route then stalled.
- Second attempt: ``13fefcd`` from synthesis in the same clone
  (``ECO_ROUNDS=0``); the global route stalled again.

Causes read in run balance
--------------------------

.. list-table::
   :header-rows: 1

   * - Class in run ``balance``
     - Cause read
     - Fix put in
   * - Clock-pin slew 80.65 ps at TT on 64 pins
     - Eight leaf buffers of bank 6's capture subtree stood at x = 144.9 um,
       east of the bank's SRAM, while their registers lay in the channel
       west of it (centres near x = 124 um). BUFx12 output 17.0 ps, register
       pin 74.2 ps after a 21.8 ps wire. On the clock-tree database, 92 leaf
       buffers were more than 10 um from the centre of their registers, the
       worst 66.4 um.
     - ``flow/clock_leaves.tcl``: after the tree, a leaf buffer more than
       8 um from its registers' centre is fixed on the site of the register
       nearest that centre and the cells there are legalised around it.
   * - 16 port registers over 47.05 ps at SS
     - The tree held its earliest port register 47.8 ps ahead of the mean
       (offset 34 ps), and sign-off read 61.1 ps: routing moved the port
       subtrees about 15 ps further ahead.
     - Port subtrees 20 ps early, and the tree keeps every port register
       within 32 ps of the mean.
   * - Hold -15.9 ps at FF, every worst path from ``scan_in``
     - Those paths read up to 26 ps worse at sign-off than in the flow's
       last view.
     - The flow's SDC asks 25 ps more hold of the scan inputs.
   * - 90 data pins over 320 ps at SS
     - The repair before routing met the slew limit on global-route
       parasitics with no margin, and the setup repair and hold buffers
       that follow it load its nets again.
     - A 20% slew margin at global route, taken out again (below).
   * - Two-user power 41.3% of full load
     - The 281 balance buffers stand ahead of the gates and toggle every
       cycle: 1.12 mW at TT in every workload, 43% of the idle
       standard-cell power (2.61 mW).
     - Tried behind the gates, taken out again (below).

Trials
------

Leaf placement
   Run alone on run ``balance``'s clock-tree database: 136 of 684 leaf
   buffers moved, other cells moved at most 1.5 um, and 2 leaves stayed more
   than 10 um from their registers' centre (registers on both sides of a
   macro).

Balance buffers behind the gates
   Clock-tree stage on run ``balance``'s placement (3 threads). Each gate's
   clock came as much earlier as its subtree's delay, and the enables of
   the bank data and control gates share logic, so the enable moves of
   ``flow/gate_enables.tcl`` pulled the same cells from gate to gate and the
   repair after the tree ended at -1.09 ns on bank 5's data-gate enable.
   With a rule that puts the buffers behind a gate only where its enable's
   setup slack before the repair covers 25 ps a buffer and 100 ps more, 9
   of 221 buffers went behind. The buffers stay ahead of the gates.

Slew margin at global route (first attempt of run leaves)
   ``repair_design`` with 20% slew and 10% capacitance margins found 461
   violations and inserted 765 buffers in 405 nets (172 in 97 nets in run
   ``balance``). It split the loads of the SRAM address registers, so those
   paths ran faster, and the hold repair stalled on bank 2's ``addr_in[4]``
   at -37.5 ps: its total stayed at -122.3 ps while it added 1,745 buffers
   in 860 passes, and the run was stopped. A probe of the same steps read
   that pin's hold at FF as +15.1 ps on placement estimates, -9.5 ps on the
   global routes before the repair and -53.3 ps after it. The margin was
   taken out (``13fefcd``).

Second attempt of run leaves (``13fefcd``, from synthesis)
   The clock tree as in the first attempt. Global route: setup repair to
   +14.9 ps (one endpoint under its 15 ps margin; -6.0 ps in run
   ``balance``). The hold repair found 1,520 endpoints (333 in run
   ``balance``) and stalled on bank 2's ``write_data_q[86]`` at -19.4 ps,
   its total at -60.6 ps from pass 900 to 1,380 while the buffers rose from
   1,055 to 1,532. The run was stopped. On placement estimates that path
   has +14.4 ps of hold and +27.8 ps of setup at FF. On the global routes
   its capture clock is 40 ps later, through the level-1 net
   ``clkbuf_1_0_0_clk``, whose load rose from 13.2 fF to 31.6 fF: the net
   runs 60 um across the SRAM columns, and its global route is longer than
   the estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``balance``
     - Run ``leaves``
   * - Hold buffers at the tree
     - 4,316 + 30
     - 5,620 + 25
   * - Subtrees balanced at SS
     - 417.2 to 499.1 ps
     - 432.3 to 496.3 ps
   * - Setup after the global-route repair
     - -6.0 ps
     - +14.9 ps
   * - Hold endpoints before the global-route repair
     - 333
     - 1,520 (stalled)

Which change raised the hold count
----------------------------------

Two trials from run ``leaves``'s placement (clock tree and global route, 6
threads each), both stopped during their global-route hold repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers at the tree
     - Hold endpoints at global route
     - Hold repair
   * - A: no leaf placement, port subtrees 20 ps early
     - 5,512 + 27
     - 1,444
     - one endpoint left at -1.3 ps (a ``u_write_queue`` scan input) at
       pass 400, when it was stopped; not watched long enough to call it
       stalled
   * - B: leaf placement, port subtrees 34 ps early as in run ``balance``
     - 4,280 + 28
     - 535
     - stalled at -2.8 ps on one scan input (``g_bank[2]``), the same
       total from pass 130 to 470 while 330 buffers were added
   * - Run ``leaves`` (both)
     - 5,620 + 25
     - 1,520
     - stalled at -19.4 ps (``write_data_q[86]``)

The smaller port offset costs about 1,200 hold buffers at the tree and
1,000 hold endpoints at global route, since the port registers' input paths
lose 14 ps of hold at SS. The leaf placement changes little of either. The
stall is not tied to either change: it comes whenever an endpoint is left
that the repair cannot mend, and run ``balance`` had none.

What it decided
---------------

- The global-route repair now runs in the flow's own hook
  (``flow/grt_repair.tcl``), with the stock repair switched off: scan
  inputs that fail hold on a shared net get a buffer of their own first, the
  hold pass is bounded by a buffer count of 1% of the instances, and each
  endpoint left gets a hold buffer ahead of its pin. A first trial of the
  hook on run ``leaves``'s clock tree bounded the pass with
  ``-max_iterations 400`` instead, which did not stop it: 73 scan inputs got
  their own buffer, and the pass stalled at -12.3 ps on ``write_data_q[86]``
  (total -21.5 ps from pass 600 on). A buffer that splits a weak driver's
  load speeds the path up about as much as it delays it, so each pass adds
  one and nothing moves.
- With the bound of 1% the hook finished the stage on run ``leaves``'s
  clock tree in 27 min (12 threads): 73 scan-input buffers, 801 hold
  buffers when the pass reached its bound (RSZ-0060, caught), 6 buffers
  ahead of the endpoints left; hold +1.7 ps, no overflow. Setup ended at
  -47.4 ps on ``g_bank[2]``'s ``write_data_q[86]``, where two of those 6
  buffers sat on a path that had too little setup slack for them. Since
  then an endpoint with less than 40 ps of setup slack is left to the ECO
  (tried on that database: 49 of the endpoints under 30 ps of hold would
  be left).
- The slew margin stays out of the global-route repair, so the data-slew
  class is left to the ECO's ``repair_design`` on extracted wires.
- The balance buffers stay ahead of the gates. Two-user power stays open
  with its cause read.
- No full run of this flow reached detailed routing, so none
  of the fixes above is yet shown at sign-off.
