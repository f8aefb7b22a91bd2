Run release: one make signoff from a clean checkout
====================================================

Run ``release`` is ``make signoff-record`` in a fresh clone of ``5e3cac8``
(RTL of ``59133c1``, flow of ``b6951dc``) with an empty build folder, 12
threads on cores 0 to 11 (``FLOW_CPUS=0-11 FLOW_THREADS=12``) and
``JOBS=8`` for sign-off. It rebuilt everything from synthesis, ran the ECO
stage, fill and GDS, the hand-off views, every project check and
``signoff run signoff/svm_slice.toml`` with every check in both modes.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 03:46 to 04:07
     - SLVT share 25.7% after repair, 19.9% after power recovery
   * - Clock tree
     - 5 min
     - as run ``power``: +30.4 / +10.0 ps in the repair's view
   * - Global route
     - 12 min
     - as run ``power``: no overflow
   * - Detailed route
     - 77 min (to 05:38)
     - 0 violations, 812,107 um
   * - ECO: extraction, clock edits, repair
     - 8 min
     - see below
   * - ECO: route of every net, extraction
     - 79 min (to 07:05)
     - 0 violations after 4 optimisation passes, 814,656 um
   * - Fill, final report, GDS
     - 6 min
     - ``make final`` passed at 07:14, 3 h 28 min after the start
   * - Views, project checks and sign-off
     - 22 min (to 07:36)
     - see below

The placement's displacement figures, the global route and the routed
database before the ECO equal those of run ``power`` (812,107 um of wire,
-20.8 ps setup and -18.4 / -18.3 ps hold at SS / FF in the ECO's first
extraction), so the flow repeats exactly at 12 threads.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Clock edits
     - Output lane gates 3 to 7 moved to earlier taps; of 1,252 port
       registers, six late ones moved up their branch, among them
       ``g_bank[6].u_bank/write_data_q[91]`` (76.4 ps after the mean,
       -19.7 ps predicted on the gate's own output net); 51 slew buffers on
       clock nets; 118 nets rewired
   * - Repair
     - Before: setup -20.8 ps, hold -47.3 ps (the clock edits moved hold
       paths). 129 buffers and 8 resized cells for slew, 15 cells resized
       for setup (+20.9 ps in its own view), 595 hold buffers (+1.1% area)
       to +15.0 ps
   * - Route of every net
     - 77 minutes, 0 violations
   * - Extraction after the route
     - setup -24.0 ps at SS; hold -1.4 / -7.2 ps at SS / FF

Verdict
-------

First pass: ``SIGNOFF FAIL svm_slice (not signed off): 25 passed; failed:
clocks; open: slack``; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record. The project's steps: 7 passed (``final``, ``views``,
``check-final``, ``check-sources``, ``check-m7``, ``check-xprop``,
``check-scan``), 2 failed (``power-report``, ``signoff``).

The lock was not applicable in this first pass because the clone lay
outside the project's folder, where the locked limits are not found. The
same checkout was then moved beside it and ``make signoff-record`` run
again on its build folder (07:39 to 08:00); no stage was rebuilt, and ORFS
merged the GDS again. That second pass gives the verdict recorded in
``signoff.csv``: ``SIGNOFF FAIL svm_slice (not signed off): 26 passed;
failed: clocks; open: slack``, with ``lock`` passing and every figure of the
first pass repeated except one: in the second pass the ``mutants`` check set
control fault 90 (the normaliser's ``take`` stuck at 1 in its marker
register) aside by its own rule and drew another, which the bench caught,
while in the first pass it counted fault 90 as a survivor, on the same RTL
and bench. ``make prove-survivors`` proves fault 90 invisible at the ports. The project's steps gave the same
results in both passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - open. Setup -24.0 ps at SS (func), 57 of 28,211 endpoints, -0.332 ns
       in all: 56 from ``u_normalizer/g_two_passes.stage2_row`` to
       ``u_normalizer/out_data``, one from ``u_write_queue/read_pointer``.
       Hold -2.0 ps at SS (1 endpoint, ``scan_in[12]``), -1.5 ps at TT (3),
       -7.2 ps at FF (9, worst queue slice 6 to ``g_bank[6]`` write data),
       the same in mode shift
   * - ``clocks``
     - fail. Clock-pin slew 69.8 ps at TT on 2 pins, worst
       ``g_bank[6].u_bank/write_data_q[91]``, the register that the ECO
       moved onto its gate's output net. Port registers at SS: 5 of 2,284
       over 47.05 ps, worst ``u_normalizer/out_data[801]`` 65.9 ps before
       the mean; TT (46.4 ps) and FF (36.0 ps) within
   * - ``electrical``
     - pass: data slew 313.4 ps worst (320 limit), no pin over
   * - ``power``
     - pass: 86.2 mW at TT on ``test=workload``, macros (64.6 mW) included
       (estimate)
   * - ``ir``
     - pass: VDD 2.29%, VSS 2.26% (2.4% limit)
   * - ``drc``, ``lvs``, ``routing``
     - pass: 0 judged markers (58,845 in 14 stock rules, 92 of 456 windows),
       0 opens or shorts, 814,657 um of wire
   * - ``gatesim``
     - pass: 24 of 24 runs on the synthesised and final netlists, BIST and
       BIST with faults included
   * - ``mutants``
     - pass: 30 of 30; control 17 of 20 in the first pass (survivors 90, 98
       and 102) and 18 of 20 in the second (98 and 102)
   * - every other check
     - pass

Project checks: SLVT share 17.0% of 81,210 cells (``check-final``), 0
shapes on reserved M7 tracks (``check-m7``), 16 chains shifted through the
final netlist (``check-scan``). ``make power-report`` on the final netlist
with the extracted parasitics:

.. code-block:: text

   idle             42-1924   2000  0.731  0.678  0.267   1.676  81.0%  0.00   0.0   1.68
   two_user         42-2211   2304  6.540  5.879  0.211  12.630  25.5%  2.31  11.5  24.18
   workload         42-2911   3048 11.982  9.550  0.186  21.719  26.4%  4.40  22.0  43.72
   idle standard cells / full load standard cells: 7.7% (at most 15%)  PASS
   two_user standard cells / full load standard cells: 58.2% (at most 40%)  FAIL

Causes and next steps
---------------------

- Setup: 56 of the 57 misses start at the normaliser's pass select
  ``stage2_row``, which chooses between the two halves of the row for 576
  lane multiplexers. The RTL of ``075dd45`` replaces that select with one
  per slot of four lanes, so this path changes with it.
- Clock-pin slew: the ECO moved ``g_bank[6].u_bank/write_data_q[91]`` onto
  the bank's gate output to bring it to the mean latency, and the pin now
  sees 69.8 ps of slew at TT. The clock edits need a slew check of the net
  they move a pin to, or a buffer there.
- Hold: after the repair's 15 ps margin, the route of every net left 13
  endpoints short by up to 7.2 ps, queue to bank write data at FF and scan
  paths. A hold repair on the extracted database after the route, as a
  second ECO round, is the next step.
- Port registers: 5 at SS only, against 5 at SS, 3 at TT and 2 at FF in run
  ``eco2``.
- Two-user power: 58.2%, addressed by ``075dd45`` (48.2% at the clock
  tree, run ``held``).
