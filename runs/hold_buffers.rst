Hold buffers at the clock tree
==============================

Run ``held`` inserted 6,179 hold buffers at the clock-tree stage and 438 at
global route, against about 57,000 logic cells. We traced the worst hold path
through every buffer of its clock-tree database at FF and SS (placement
estimates, M5 clock wires), and tried one change to the tree from its
placement, with 3 threads.

What the buffers pad
--------------------

.. list-table::
   :header-rows: 1

   * - Paths
     - Buffers
     - Skew at FF / SS
   * - Input ports to the ingest data registers
     - 3,621 (59%)
     - -8.6 / -26.7 ps
   * - Other input ports (AXI, read request)
     - 261
     - about 0
   * - Write-queue slice gates to bank write-data gates
     - 1,057
     - +73 / +76 ps
   * - Bank registers to the SRAM inputs
     - 271
     - -9 / -68 ps
   * - Ingest to normaliser gates
     - 221
     - +9 to +30 / +31 to +65 ps
   * - Normaliser output gates to write-queue slices
     - 152
     - +52 / +96 ps
   * - SRAM outputs to capture registers
     - 140
     - +53 / +140 ps
   * - Scan shift, same gate / other gate
     - 358 / 39
     - +3.6 / +23 ps

Skew is capture minus launch latency, the mean latency for a port. The port
paths dominate. Their registers are already 9 ps ahead of the mean at FF,
but the 5% derate on about 260 ps of latency has no common path against the
mean arrival, so each path needs about 49 ps of data delay (26 ps of derate,
8 ps of uncertainty, the 10 ps margin and the hold time) against about 13 ps.

Every gate sits directly on the root. Latency within a gate subtree spreads
by a median of 3.9 ps, while the subtree means spread by 18.3 ps (sd at FF).
The tree builder clusters the 151 gate clock pins as macro sinks and
balances them with 70 shared delay buffers in whole-buffer steps, so that a
bank write-data gate fires 55 ps after a write-queue slice gate. Taking the
SRAM clock pins off the tree moves some bank subtrees up to 67.5 ps earlier.
The 141 ps example between ``out_row`` and ``write_pointer`` read 19 ps on
this database.

Trial
-----

Each gate subtree was delayed to the 90th percentile of the subtree
latencies, and each SRAM rejoined through a buffer of its own.

.. list-table::
   :header-rows: 1

   * - 
     - Run ``held``
     - Trial
   * - Hold buffers at the tree
     - 6,179
     - 5,669
   * - Setup / hold in the repair's view
     - +30.46 / +10.0 ps
     - +30.37 / +10.0 ps
   * - ``clk`` latency at FF: mean, skew
     - 266.3, 102.0 ps
     - 290.8, 37.3 ps
   * - ``clk`` latency at SS: mean, skew
     - 453.9, 155.9 ps
     - 496.0, 70.8 ps
   * - Port registers over 47.05 ps
     - 0
     - 0

Skew-driven buffers fell by 1,460 (write queue to banks 1,057 to 114), but
the port paths gained 930, because the higher mean latency adds derate to
every port path and the ingest subtree lost 3 ps of its early offset. A
second trial that left the ingest subtree alone ended with it 7.5 ps late
and 6,684 buffers. Neither was routed, and the added clock power was not
measured.

The next change balances the subtrees down rather than up, in place of the
tree builder's shared delay buffers, and keeps the ingest subtree early
within the port rule. It is not yet in the flow.
