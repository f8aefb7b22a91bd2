Run reset: the register-only handshakes from synthesis to sign-off
=================================================================

Run ``reset`` lays out the RTL in which every flop and clock gate of a
handshake is fed from the ready and valid registers, without the
asynchronous ``released`` output of the reset synchronisers (design
specification, Resets), with the workload that commits every quad before
its measured window. ``ECO_ROUNDS=0 make final FLOW_CPUS=0-11
FLOW_THREADS=12`` ran in a clean clone of ``e3117ce`` from an empty build
folder, with no ECO round. ``ECO_ROUNDS=0 JOBS=8 make signoff-record
FLOW_CPUS=0-11 FLOW_THREADS=12`` then ran in the same clone at
``087a29e``: the stamps kept every stage, since the flow's inputs did not
change between the two commits, and only the GDS merge ran again.

Layout
------

Synthesis gave 60,761 cells (sign-off ``design``). Global route ended with
no overflow (M2 27.2%, M3 46.0%, 29.4% in all; doc/congestion.png) and,
after its repair of 160 + 9 buffers and 209 hold buffers
(``5_1_grt.log``):

::

   hold: 0 buffers ahead of endpoints that the repair left, 0 endpoints left for want of setup slack
   worst slack max 14.74
   worst slack min 9.91

Detailed routing took 2 h 06 min with 12 threads and a peak of 34.8 GB
(``5_2_route.log``), against 1 h 27 min for run ``trunk``'s first route:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 31,658
     - 5,705
     - 4,300
     - 225
     - 29
     - 2
     - 1
     - 1
     - 0
   * - Time (min)
     - 27.9
     - 40.0
     - 30.0
     - 18.0
     - 3.6
     - 0.7
     - 0.2
     - 0.0
     - 1.0

Wire length 814,414 um. The stages' logs add up to 2 h 59 min.

Sign-off
--------

Sign-off (``build/signoff/run.log``) ended ``SIGNOFF FAIL`` with 24 checks
passed: ``routing`` failed only on the pending row of run ``trunk-eco``'s
M3 corner spacing marker, under which nothing fails now; ``clocks`` failed
on clock-pin slew at TT and on the skew of two port registers at SS;
``slack`` and ``electrical`` stayed open under their rows. The release bars
(``build/signoff_release``) ended ``SIGNOFF FAIL`` with 25 passed.
``make signoff-record`` passed 11 steps and failed 2 (``signoff``,
``release``); ``make power-report``, ``make check-reset-split`` and every
other project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``reset``
     - Run ``trunk-eco`` (one ECO round)
   * - Setup at SS
     - -8.3 ps, 3 of 28,331 endpoints, -14.1 ps in all
       (``u_normalizer/stage1_row`` to ``u_normalizer/out_data[9]``)
     - -25.5 ps, 48 endpoints
   * - Hold at SS / TT / FF
     - +13.0 / +6.2 / -9.7 ps; at FF 7 endpoints, -23.6 ps in all, from a
       bank's ``address_q`` to its macro's ``addr_in``
     - +3.8 / -0.9 / -4.5 ps
   * - Data slew at SS / FF
     - 113 / 12 pins over 320 ps, worst 377.2 ps (a scan input of a bank's
       write-data register) / 324.5 ps
     - 13 pins over at SS (scan enable), none at FF
   * - Register clock-pin slew at TT
     - 70.7 ps, 9 of 13,541 pins over 60 ps (bank capture registers)
     - 46.8 ps, none over
   * - Port registers against the mean latency at SS
     - 2 of 2,281 over 47.05 ps (worst 47.8 ps, ``stage_commit[6]``)
     - 0 over
   * - ``clk`` minus ``ctrl_clk`` mean latency, SS / FF
     - -19.4 / -5.4 ps (``make check-latency``, limit 30 ps)
     - 4.3 / 8.5 ps
   * - Routing rules
     - none
     - 1 M3 corner spacing marker
   * - Power at TT, sign-off ``power`` (estimate, macros included)
     - 93.74 mW
     - 89.8 mW
   * - Static drop, VDD / VSS
     - 1.59% / 1.90% (limit 2.4%)
     - 1.43% / 1.72%

Sign-off again with the new pending list
----------------------------------------

The pending list was then brought to run ``reset`` (``f80ffb9``): the
routing row and the two-user power row removed, the setup, hold and data
slew rows given run ``reset``'s figures, and rows added for the clock-pin
slew and the two port registers. ``ECO_ROUNDS=0 JOBS=8 make signoff-record
FLOW_CPUS=0-11 FLOW_THREADS=12`` ran again at ``f80ffb9`` in the same clone,
with every stage kept by its stamps. Every figure came out as before, and
sign-off ended ``SIGNOFF OPEN`` with 25 checks passed and ``slack``,
``clocks`` and ``electrical`` open. The release bars ended ``SIGNOFF FAIL``
with 26 passed, since they allow no open item, and ``make signoff-record``
passed 12 steps and failed 1 (``release``). ``runs/signoff.csv`` holds the
figures of this sign-off.

Memory BIST on the final netlist passed (runs, Memory BIST on the final
netlist (run reset)); the worst path of each mode, corner and check is in
runs, Run reset: worst paths at sign-off.

Power
-----

``make power-report`` on the final netlist (TT, extracted parasitics), with
the workloads that commit every quad before their windows:

::

   workload       window ns cycles  internal switching  leakage    cells  clock macros  macro*   total*
                                          mW        mW       mW       mW  share     on      mW       mW
   idle             42-1924   2000     1.033     0.933    0.287    2.254  84.7%   0.00     0.0     2.25
   two_user        492-2661   2304     6.176     5.047    0.237   11.460  35.4%   2.75    13.7    25.19
   workload        492-3361   3048    16.332    12.316    0.204   28.852  29.2%   8.00    40.0    68.85

   idle standard cells / full load standard cells: 7.8% (at most 15%)  PASS
   two_user standard cells / full load standard cells: 39.7% (at most 40%)  PASS

Against run ``trunk-eco``, whose full load started from an empty store
(6.38 macros a cycle, 25.41 mW of cells, 57.3 mW with macros), full load
rises to 8.00 macros a cycle, 28.85 mW of cells and 68.85 mW with macros;
the two-user ratio falls from 41.1% to 39.7% and the idle ratio from 9.9% to
7.8%. Sign-off's ``power`` check reads 93.74 mW on the same window (its
macro figure is its own), and its ``ir`` check drops 1.59% on VDD and 1.90%
on VSS at that power, within the 2.4% of the specification's 3% at 1.25
times full load, so the grid stays as it is.

Readings
--------

- With no ECO round the misses are small and spread: setup on three
  normaliser output registers, hold on seven bank address pins of the
  macros at FF, data slew on 113
  ordinary signal pins at SS that the global-route repair saw within its
  limit, and the clock slew of nine bank capture registers.
- The route took 34 minutes longer than run ``trunk``'s, with fewer
  violations after pass 0 (31,658 against 36,985); passes 1 and 2 took 40
  and 30 minutes. Function checks, proofs and pictures of the same session
  ran beside it on the remaining cores during passes 0 and 1; whether they
  slowed the router was not measured.
