Hold buffers at the clock tree
==============================

Run ``held`` inserted 6,179 hold buffers at the clock-tree stage and 438 at
global route, against about 57,000 logic cells. This record traces the worst
hold path through every buffer of its clock-tree database at FF and SS
(placement estimates, M5 clock wires), and one change to the tree tried from
its placement, with 3 threads.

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

Second trial, from run ``final``'s placement
--------------------------------------------

The clock-tree stage was run again from run ``final``'s placed database with
3 threads (placement estimates, M5 clock wires). The unchanged flow gave run
``final``'s own figures (5,670 hold buffers, +15.021 ps setup). The worst
hold endpoints before repair were grouped by launch and capture gate, and
each trial put in all the changes that those groups justified.

Run ``final``'s tree spreads the gate subtree means from 64.6 ps before to
126.0 ps after the mean at SS: the late bank gates sit behind four to six of
the tree builder's shared delay buffers, and each SRAM clock pin on its data
gate's net adds about 20 ps. Its ingest subtree is 49.5 ps early on average
at SS, which saves hold buffers on the input ports but breaks the port rule
(719 registers over 47.05 ps at SS on placement estimates).

The best trial:

- measures each gate subtree with the sign-off command's latency measure
  and aims at the mean of the subtrees that no port feeds;
- hangs each late subtree above just enough of the shared delay buffers,
  behind a BUFx4 of its own at the branch, and deletes the delay buffers
  left without load (removing all 74 of them overloaded the tree's nets);
- gives early subtrees BUFx4 chains at their entry;
- holds the port subtrees (ingest data, read request) and the 18 subtrees
  that capture from them directly (normaliser rows, bank control gates,
  exponent read issue) 34 ps before the mean at SS, and downsizes a port
  gate's buffer until its earliest register is within 46 ps;
- rejoins each SRAM to its data gate's net through a BUFx4 at the macro pin.

.. list-table::
   :header-rows: 1

   * -
     - Run ``final``
     - Trial
   * - Hold buffers at the tree
     - 5,670 + 12
     - 4,316 + 30
   * - Hold buffers at global route
     - 713
     - 362
   * - Setup after the tree's repair
     - +15.0 ps
     - +16.6 ps
   * - Setup after global route repair
     - -20.2 ps, 2 endpoints (gating)
     - -6.0 ps, 198 endpoints under the margin
   * - ``clk`` latency at SS: mean, spread
     - 463.5, 206.4 ps
     - 467.9, 88.9 ps
   * - Port registers over 47.05 ps at SS
     - 719
     - 0 (worst 45.4 ps)
   * - Clock gate pin slew at TT
     - 115.2 ps
     - 38.3 ps
   * - Clock-tree cells
     - 2,352
     - 2,614

About three quarters of the remaining hold deficit is on the input ports
into the ingest registers. The 5% derate on about 273 ps of latency without
a common path costs 27 ps at FF, and clearing it would need the ingest
registers about 32 ps ahead of the mean at FF, which is 60 to 65 ps at SS,
past the port rule. Within the rule each such path needs about two buffers.
Fewer would need a lower latency overall (about 1 ps a path for every 10 ps
of mean latency at FF) or a tighter ingest subtree. Moving the ingest alone
only moves its buffers downstream to the normaliser rows, which is why the
subtrees that capture from it move with it.

The trial was not routed, and its clock power, routed slew and shift-mode
timing were not measured. Register clock pins over 60 ps at TT (14, in a
bank's capture subtree) were the same in both.

In the flow
-----------

The trial's two scripts went into the flow at ``ddb10e9``
(``flow/clock_balance.tcl``, sourced by ``flow/post_cts.tcl``). Run
``balance`` (runs, Run balance), from synthesis on 12 threads, gave the
trial's figures again: 4,316 + 30 hold buffers at the tree, 362 at global
route, setup -6.0 ps after the global route's repair. Routed and extracted,
before any ECO round, it read -3.9 ps of setup at SS and -5.3 / -3.7 /
-10.3 ps of hold at SS / TT / FF (run ``final``: -21.0 ps; +9.4 / +4.6 /
-4.0 ps, with 1,687 more hold buffers).

Run ``closing``'s tree has 5,645 hold buffers. Counted by the first
register or input buffer that each chain of them reaches, 4,312 stand on the
port paths into the ingest registers (3,193 between the ports and their
input buffers, 1,119 ahead of the registers), 442 ahead of write-queue mux
inputs and 438 on scan inputs. The port budget above still sets most of the
count.
