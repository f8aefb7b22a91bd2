Static drop by layer
====================

Sign-off's ``ir`` check read 2.48% on VDD at 88.9 mW on the layout of run
``close`` with the full-load workload that reads every user, against 2.4%.
To find which layer carries the drop, the check's own solver script for VDD
(from ``signoff run --only power,ir`` on that layout) was run again thirteen
times, each with one layer's sheet or cut resistance divided by ten, and
once with M8 and M9 scaled to a proposed grid. The layout, instance power and
feed points were those of the sign-off run. Single thread, one run a minute.

.. list-table::
   :header-rows: 1

   * - Layers divided by ten
     - Worst VDD drop
   * - none (sign-off's figure)
     - 2.48%
   * - M9
     - 1.16%
   * - M8
     - 1.71%
   * - M6
     - 2.05%
   * - M5
     - 2.11%
   * - V6 and V7 (M6 to M8 stacks)
     - 2.13%
   * - M2
     - 2.30%
   * - M1
     - 2.31%
   * - V1
     - 2.32%
   * - V8
     - 2.39%
   * - V2 to V4
     - 2.44%
   * - V5
     - 2.47%

M9 and M8, which carry power only, hold most of the drop. The kit allows M8
and M9 up to 2 um wide (M8.W.5, M9.W.5), and a V7 cut from below may not
land alone on M8 of 1.805 um or more (the technology LEF's minimum cut rule),
so the grid became:

- M9: 2.0 um straps every 3.125 um, VDD and VSS alternating (6.25 um pitch
  for each rail, eight to a bump pitch), in place of 1.6 um every 5 um.
  Each 20 um pad now covers three straps of its rail, all feed points.
- M8: 1.8 um straps over the M6 pairs, in place of 1.6 um.

Scaling the two layers' resistance by the change in strap width per pitch
(M9 halved, M8 by 0.89) read 1.90% on the same layout, before the third
feed point under each pad is counted. The figure of the new grid comes from
sign-off on the layout of run ``final``.
