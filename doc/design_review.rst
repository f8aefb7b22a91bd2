Design review
=============

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Every finding of the first two tables
was fixed in the plan, and the design specification carries the fix. Later
readings found the cases in the last four tables.

Each row names the testbench run or layout run that covers it, and its status
says what has been run. "Open" marks a case whose fix has not yet been shown
by a run, and "Not built" a fix that was not made.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - ``rst_n`` falls mid-cycle while ``in_valid`` and the registered
       ``in_ready`` are high. The estimator counts the row as sent at the
       next edge, which also resets the ingest register, so the row is lost.
       ``rd_req_ready`` loses a request the same way, and the AXI ready
       outputs under ``ctrl_rst_n``.
     - Serious
     - Every ready output, and every valid output, is its register ANDed with
       the synchroniser's asynchronous output, so it falls at the assertion.
     - ``test=resets`` (reset in the cycle before and in the cycle of a
       handshake, on each port).
     - Testbench passes (``test=resets``, both cases). That a planted fault
       fails it is argued, not recorded.
   * - S2
     - The last row of a quad issues in cycle i and its commit flips the
       pointer at i+2. The next slot's row issues at i+1 with the old pointer
       and overwrites the copy being committed. A read at the boundary also
       took its copy a cycle before the exponent store did, so data and
       exponent came from different copies.
     - Serious
     - One issue stage reads the pointer for reads and writes, sets the mask
       bit at issue and carries copy and valid to the exponent store. A strobe
       marks the youngest row accepted at or before it and commits when that
       row issues.
     - ``test=versioning``, cases ``commit_late`` (the next slot's row right
       behind the marker row) and ``exponent_late_pointer`` (a read of the
       quad in every cycle around the commit), and the Murphi model of the
       versioning protocol.
     - Testbench passes and the models pass. That a planted fault fails the
       testbench is argued, not recorded.
   * - S3
     - With a queue of 2 at the peak rate, row k+1 arrives as row k reaches
       its 8-cycle wait. The queue reads full and a second slot is forced at
       once, and a strobe that pushes the queue out does the same. That
       window returns 6 reads while the average stays at 7 in 8.
     - Serious
     - A slot is forced only on the 8-cycle age and never within 8 cycles of
       the last one. A full queue stops ingest, a commit forces nothing, and
       the queue has 4 entries. The figure is the minimum over every 8-cycle
       window.
     - ``test=workload`` with strobes (``FIGURE min_reads_per_8_cycles``),
       ``test=random`` with rows in bursts, ``test=versioning`` cases
       ``force_on_full``, ``gap_nine`` and ``bound_burst``.
     - Testbench passes (minimum 7). That a planted fault fails
       ``test=random`` is argued, not recorded.
   * - S4
     - BIST is started under traffic. Reads during the 2,560-cycle test return
       March data as valid, queued rows are lost with their mask bits set,
       and afterwards every word is zero while valid bits and exponents still
       claim committed data.
     - Serious
     - A start lowers both ready outputs and waits for the queue, the markers
       and the read pipeline to drain. The end of the test, or a reset that
       stops it, clears every valid bit and mask and sets ``CLEARED``.
     - ``test=bist`` (start under full traffic), ``test=resets`` (reset in
       mid-BIST).
     - Testbench passes. That a planted fault fails it is argued, not
       recorded.
   * - S5
     - From a random start a unit's enable flops come up 0, its clock gate
       stays closed through reset, and its valid bits and pointers keep
       random values. A read of a quad that never committed then returns the
       banks' random content. In a four-state run an unknown enable gives an
       unknown clock.
     - Serious
     - Every gate's enable is ORed with its domain's reset, and the minimum
       reset length counts the gate levels.
     - Every testbench run on the synthesised and final netlists from random
       starts, and the four-state reset run in Icarus.
     - Testbench passes on the RTL and on both netlists from random starts
       (sign-off ``gatesim``, run ``balance``). The four-state reset run
       passes (``make check-xprop``, run ``balance``).
   * - S6
     - Slot s misses antenna 15 of a quad and slot s+1 misses antenna 7. With
       the masks kept across strobes, the mask is full at the second strobe,
       and the commit serves antenna 7 from slot s and the rest from s+1.
     - Serious
     - Every strobe clears every mask. An incomplete quad keeps its old data
       and sets its bit in ``SLOT_STATUS``.
     - ``test=versioning``, case ``keep_partial_mask`` (two slots, each
       missing a different row of one quad).
     - Testbench passes and the models pass. That a planted fault fails the
       testbench is argued, not recorded.
   * - S7
     - A channel serves two banks, so only the butterfly stage between them
       can stay inside it. A second stage among channels puts 1,024 nets over
       the middle macros, where M6 is the only east-west layer (about 835
       usable tracks), or 512 vertical nets into one channel.
     - Serious
     - Only the in-channel stage runs before the carry register, the two
       crossing stages run in the east region, at most 512 data nets cross any
       macro, and the M6 straps over the macro rows are sparse.
     - First placement congestion map.
     - No overflow after global routing in run base (M3 43.5%, M5 32.8%)
   * - S8
     - Full load is about 60 mW, 40 mW of it in the macros, about 2.4 W/mm2
       over a macro row. Scaled from one measured ASAP7 case, one feed point
       per checkerboard bump drops about 4% against the 2.4% limit, and M7
       between reserved tracks takes only minimum-width wires.
     - Serious
     - Each bump lands on a 20 um pad whose M9 straps of its rail are all feed
       points. M8 straps of at least 1.6 um lie over M6 with stacked cuts, M9
       straps are at least 1.6 um, M5 is fine over the macros, and the drop is
       budgeted per layer.
     - First placed database static drop, with the bump feed points.
     - Run base dropped 2.54% placed (vectorless), over the 2.4% limit, and
       2.28% routed at sign-off. The grid was then widened (C1), and run
       ``balance`` drops 1.53% on VDD and 1.77% on VSS.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The macros' supply pins are horizontal M4 stripes, so only M5 can reach
       them. M6 straps over the macros only take crossing tracks.
     - Minor
     - Fine M5 straps over every macro, sparse M6 straps over the macro rows.
     - First placed database static drop.
     - Covered by the drops of run base (S8)
   * - M2
     - The PDK's macro model ORs a write into the old data, and a stuck-bit
       test needs a model that the testbench can steer.
     - Minor
     - The project's own macro model overwrites, gives unknown data after a
       cycle without ``ce_in`` and takes a stuck bit from a plusarg.
     - ``test=bist``, ``test=bist_fault`` (a stuck bit, and a coupling fault
       that only a March C- in the stated address order finds).
     - Testbench passes ``test=bist_fault`` with the project's model
   * - M3
     - A one-cycle pulse on ``clk`` is missed by ``ctrl_clk`` when it falls
       between aligned edges, and a one-cycle pulse on ``ctrl_clk`` is seen
       twice by ``clk``.
     - Minor
     - Crossing events are levels or act only at the aligned ``clk`` edge.
       Sticky bits are set on the ``clk`` side.
     - ``test=axi`` (register writes and status reads in both phases),
       ``test=bist`` (the ``START`` pulse at the aligned edge).
     - Testbench passes ``test=axi`` and ``test=bist``, with the ``START``
       pulse checked at the aligned edge
   * - M4
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no edge through
       the clock gates, and shift hold between differently gated branches is
       never repaired.
     - Minor
     - The flow's SDC leaves ``scan_en`` free. Sign-off's mode ``shift``
       holds it at 1.
     - Timing sign-off of mode ``shift``, and the shift simulation through
       every chain.
     - Mode ``shift`` was timed at sign-off in run base, where its only hold
       misses were the ``ctrl_clk`` paths of M9. ``make check-scan`` passes.
   * - M5
     - A row and a strobe in the same cycle had no stated order.
     - Minor
     - The row belongs to the slot that the strobe closes.
     - ``test=versioning``.
     - Testbench passes ``test=versioning``
   * - M6
     - The normaliser was sized for 64 complex values a row, where a row has
       32 (64 components).
     - Minor
     - Sized for 32 complex values, 64 components.
     - ``test=random`` (full-scale and zero rows, bit-exact against the
       model).
     - Testbench passes ``test=random``
   * - M7
     - A 12 um channel is 69 to 75% full at the write-data pins after hold
       buffering.
     - Minor
     - Channels are 15 um, about 58% full there.
     - First placement congestion map.
     - No overflow after global routing in run base
   * - M8
     - A two-user workload of full-rate column reads enables all eight banks,
       so its power cannot follow the user count.
     - Minor
     - The two-user workload is masked row reads, and the capture, carry and
       output registers are gated per lane.
     - ``test=two_user`` and its power figure.
     - Open. Lane gates shut for the six zero users. Two-user power was
       64.3% of full load in run base (runs, Power of run base by unit) and
       is 41.3% in run ``balance`` (C8), against 40%.
   * - M9
     - The ``clk`` and ``ctrl_clk`` trees have no common path, so their
       latencies can differ by a whole insertion delay.
     - Minor
     - The ``ctrl_clk`` root is delayed to within 30 ps of the mean ``clk``
       latency.
     - Timing sign-off of mode ``func``, hold between the clocks.
     - Mean latencies -7.6 ps (SS) and -14.6 ps (FF) apart after the tree
       (run base). Hold between the clocks meets after the ECO (run eco).
   * - M10
     - Hold was to be checked at the fast corner only.
     - Minor
     - Setup and hold are checked at every corner in every mode.
     - Timing sign-off of modes ``func`` and ``shift``.
     - Both modes checked at SS, TT and FF at sign-off of run base

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``rst_n`` falls just before a ``ctrl_clk`` edge while the AXI slave
       completes a core-register read. The synchroniser output clears at once
       and the slave uses it for the error response, so one AXI flop samples
       it and another misses it. ``RVALID`` never rises and the master hangs.
       In reverse, ``ctrl_rst_n`` clears the address and data flops an edge
       before the request level, and the core takes a write to address 0.
     - Serious
     - The asynchronous synchroniser output (``released``) only gates ready
       and valid outputs, and every handshake is taken inside from its ready
       or valid register alone. Two more flops on the domain's own clock give
       the synchronous reset (``reset``), which is also the only reset sent to
       the other domain. A write that executes once the first of them has
       seen the assertion makes no request to the core.
     - ``test=resets`` (reset in each phase of the 2:1 clock relation during
       AXI accesses), ``make check-reset-split`` (the clock gates and flops of
       a handshake made to see the assertion at different edges).
     - Testbench passes ``test=resets``. ``make check-reset-split`` passes,
       and fails on the RTL from before the handshakes were taken from their
       registers
   * - R2
     - A commit lags its strobe by up to tens of cycles, and the inversion
       engine cannot tell when it has taken effect, so it reads a matrix that
       mixes two slots.
     - Serious
     - ``rd_rsp_commit`` on the read port, high on the first response ordered
       after new commits, and the strobe-to-commit bounds that the interface
       specification states (section Slots and commits).
     - ``test=versioning``, ``test=workload``.
     - Testbench passes ``test=versioning`` and ``test=workload``, which
       check those bounds at every strobe
   * - R3
     - Hold between ``clk`` and ``ctrl_clk`` is signed off with no allowance
       for skew between the two clock ports at the chip level.
     - Serious
     - The integration notes set a maximum port skew of 30 ps, and the
       functional SDC adds it to the setup and hold uncertainty of paths
       between the two clocks in both directions.
     - Timing sign-off of mode ``func``.
     - The allowance is in the functional SDC. With it, the paths between the
       clocks missed hold by up to 19.9 ps in run base and meet by 4.7 ps at
       FF after the ECO (run eco).
   * - R4
     - A unit gate on the root clock feeds the gates of each register bank.
       The tree builder balances the deepest branch (four gate levels in the
       exponent store), so every register of ``clk`` sits 591 to 847 ps from
       the port at SS, and a unit gate's clock pin is 270 ps ahead of the
       registers that launch its enable. The gating checks fail by 110 ps and
       shift paths between branches by 189 ps of hold (run cts-nested).
     - Serious
     - Every gate sits on the root clock. A unit's enable is ANDed into each
       bank gate's enable where it was not already implied, so every register
       sees the same clock edges as before.
     - Testbench runs on the changed RTL, runs cts-stitch and the sign-off
       timing.
     - Testbench passes. The last gating miss (``u_ingest/u_data_gate``, run
       cts-stitch) was met once its enable cells moved beside the gate (run
       cts-gate)

Power change after freeze
-------------------------

The zero flags and slice gates that the two-user power figure called for
(specification, section Power) were reviewed in the same way before any run,
against the RTL change and the specification. No case changed a value at a
port. The review also worked through the flag invariant on every path, the
two normaliser passes at 16 lanes, the write queue's head flags, BIST compare
timing, resets of ``clk`` alone in mid-traffic and unknown values after
reset, and found them sound. The return to zero of bank capture and carry
registers that it also covered was later taken out, because it raised power
(runs, Power change after freeze).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A shift leaves a zero flag at 0 over a register that holds shifted
       data. With ``scan_en`` low and no reset, every later zero slice skips
       that register, so a read returns the shifted data.
     - Minor
     - The interface specification and the integration notes require both
       resets after a shift, before functional traffic. Every flag resets
       to 1.
     - Documents only. No testbench run shifts and then runs traffic.
     - Stated in both documents
   * - P2
     - Per-user gates on the ingest registers put a 144-input OR tree from
       ``in_data`` (380 ps input delay) into eight gate enables. The single
       gate there met its gating check by 47.5 ps in run base, and the tree
       adds about 175 ps of logic, so the check fails by an estimated 10 to
       70 ps at SS.
     - Medium
     - The ingest data stays on its one gate. The flags are registers loaded
       with the data, so the per-user gates start at the normaliser, whose
       enables start at registers.
     - Gating checks of the next run.
     - The ingest gate met its check at the clock-tree stage of run
       ``power``. No sign-off was run on it
   * - P3
     - The change alone cannot reach 40%, since the unit breakdown of run
       base estimated 47.6% after all of its changes.
     - Medium
     - The two-user target stays in the pending list until a run measures it.
     - ``make power-estimate`` on the clock-tree database, then the power
       report of the next full run.
     - Open. 58.4% on the clock-tree database of run ``power``

Held selects
------------

The second power change holds the selects that lanes share in the read
rotation, the exponent store and the normaliser (specification, section
Power). Each load rule was worked through the RTL before the run, with the
two-user workload's row reads under mask 0x03 and rows whose zero users change
as cases. For each of P4 to P7, the rule without the fix was then put into a
copy of the RTL and run on the testbench, and each was caught.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P4
     - A row read of antenna 2 under mask 0x03 takes lanes 0 and 1 from
       banks 2 and 3, so carry positions 2 and 3 load. A select copy loaded
       for its own lane would load positions 0 and 1 instead, and positions
       2 and 3 would choose between their banks on a stale key bit.
     - Serious
     - Position ``j`` of the stage on key bit 0 loads for lane
       ``j ^ {key[2:1], 0}`` of the stage before, the lane that its carry
       position serves next.
     - ``test=two_user``, ``test=workload``, ``test=random`` (two seeds),
       ``test=versioning``.
     - Testbench passes. The rule without the fix fails all five runs
   * - P5
     - With key 4, lanes 0 and 1 come through positions 4 and 5 of the stage
       on key bit 1. A copy loaded for its own lane keeps a stale key bit
       there.
     - Serious
     - Position ``m`` of that stage loads for lane ``m ^ {key[2], 0, 0}``.
       Position ``l`` of the stage on key bit 2 loads for lane ``l``.
     - The runs of P4.
     - Testbench passes. The rule without the fix fails all five runs
   * - P6
     - A row read of antenna 5 under mask 0x03 gives both lanes entry 5 of
       the group. A group select held per lane would load the selects of
       entries 0 and 1, and both lanes would take entry 5 of a stale group.
     - Serious
     - Entry ``i`` loads its group select for a column read with lane ``i``
       enabled or a row read of an antenna with ``a[2:0] = i``. The row
       entry select loads with every row read that has an enabled lane.
     - The runs of P4.
     - Testbench passes. The rule without the fix fails all five runs
   * - P7
     - User 5 is nonzero in one row and zero in the next, so its normaliser
       output register is clocked once to take zero. Lanes held on the zero
       flags alone still carry user 1, and user 5 takes user 1's data while
       its flag says zero, so the queue and the bank write that data.
     - Serious
     - A slot of four lanes turns to a user when that user's output register
       loads, which includes the load that returns it to zero.
     - ``test=random`` (zero users that change from row to row),
       ``test=two_user`` (the first rows after reset), ``test=versioning``.
     - Testbench passes. The rule without the fix fails these four runs and
       passes ``test=workload``, which has no zero users
   * - P8
     - Queueing rows in user order and rotating at the bank write puts three
       multiplexer levels, and a key bit with 1,024 loads, between the
       queue's read pointer and the write-data registers. That is already
       the worst setup path of the design (-22.1 ps at SS after the ECO of
       run eco).
     - Medium
     - Not built. The queue stays in bank order, which costs about 0.2 mW
       with two users.
     - None.
     - Not built
   * - P9
     - The breakdown of run ``power`` estimated 43 to 44% of full load with
       two users after all four changes, still over the 40% target, and P8
       leaves one of them out.
     - Medium
     - The two-user target stays in the pending list until a run meets it.
     - ``make power-estimate`` on the clock-tree database, then the power
       report of the next full run.
     - Open. 48.2% on the clock-tree database of run ``held`` (9.26 of
       19.19 mW, against 58.4% for the RTL before the change)

Closure findings
----------------

The sign-off of run ``release``, its power records and the testbench were
read again against the specification before the closure runs. Each case below
has its fix in the flow, the testbench or the project's checks, and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - ``test=workload`` read all eight users only when two random bits
       were 0 and drew a random mask otherwise, so about five of eight users
       were read. Full load, both power ratios, sign-off's ``power`` figure
       and the static drop at 2.4% were judged against that lighter load.
     - Serious
     - The workload reads every user on every read, rows and columns at
       random, with rows of eight random users at the peak rate. Random
       masks stay in the runs that test masking.
     - ``test=workload`` (7 reads in every 8 cycles, latency 6), the power
       report, and sign-off's ``power`` and ``ir`` on the layout of run
       ``release``.
     - Testbench passes. On run ``release`` two users read 49.8% of full load
       (58.2% before) and the drop 2.44% / 2.49% at 89.7 mW. Run ``close``
       dropped 2.48% on VDD at 88.9 mW. M9 and M8 held most of it, and
       with wider straps run ``final`` drops 1.48% / 1.60% at 89.0 mW
   * - C2
     - Setup read 42 to 51 ps worse after detailed routing than at global
       route (runs ``base`` and ``power``), and the flow answered with a 30 ps
       repair margin that costs hold buffers, area and power. The clock-tree
       stage report and the repair also read different views (-3.2 against
       +30.5 ps setup in run ``held``).
     - Medium
     - Traced on run ``release``. Routed wires are shorter than their guides,
       but extraction puts each wire's capacitance at its far end, routed
       select nets climb through chains of vias, and the PDK's per-unit RC
       differs from extraction. The stage report left out the M5 clock
       wires that the repair used (all of the -3.2 against +30.5 ps).
       ``flow/parasitics.tcl`` sets the extracted capacitance per layer, a
       higher M3 resistance and the M5 clock wires for every session.
     - Read again on run ``release``, the estimate of the 200 worst endpoints
       is 7.0 ps optimistic on average (32.8 ps before). Run ``final``,
       built with it, read -21.3 ps at global route's estimate against
       -21.0 ps extracted on its routed database, 4.9 ps optimistic on
       average over the 200 worst endpoints, with 155 of them within 10 ps.
     - Fixed (run ``final``). The repair margin before routing is now 15 ps
   * - C3
     - The ECO routed every signal net again, which moved the worst paths by
       about 20 ps and undid its own hold repair (run ``release``).
     - Serious
     - Rounds on the extracted wires of the round before: clock edits, setup
       and then hold repair at SS, TT and FF, a route of the changed nets
       only, and extraction, until a round changes nothing. The route
       stopped on scan enable pins without access points (DRT-1231, the same
       pin in run ``close`` and in a trial from its round-1 database)
       whenever a scan enable net was among the changed nets, so the repair
       leaves the scan enable tree as routed (sign-off holds ``scan_en``
       constant in both modes). A route that still fails falls back to
       routing every net.
     - The ECO stage of run ``close``.
     - Closed for setup and hold. The round routes every net again with
       margins of 20 ps setup and 10 ps hold, taken from the moves of run
       ``trunk-eco``'s route (34 ps setup, 8 ps hold at FF). In run
       ``slew-eco`` the route moved setup by 1.6 ps and hold at FF by 11.6
       ps from the repair's view; the hold endpoints left (-1.6 ps at FF)
       were mended by slower flavours of their launching registers on the
       routed database (``flow/hold_vt.tcl``). Sign-off reads +18.6 ps setup
       at SS and +17.6 / +11.2 / +3.9 ps hold at SS / TT / FF (runs, Run
       slew-eco). A route of only the changed nets still stops on pins
       without access points (DRT-1231) and is not used (runs, ECO trial on
       run reset)
   * - C4
     - The ECO's clock edits moved a register onto its bank gate's output
       net, 90 um away, and its clock pin read 69.8 ps at TT.
     - Medium
     - A register pin moves only onto a buffer's net within 40 um. Otherwise
       a buffer beside it takes the clock from higher up the branch.
       After the moves, the register and clock gate pins of a net over 52 ps
       at SS are shared among new buffers: each group's buffer is
       legalised, its loads' slew is read on placement estimates, and a
       group over 45 ps is split again (a bank's data gate saw 122 ps at the
       global route of run ``final``, which also cost it 88 ps of gating
       setup time).
     - Sign-off's ``clocks`` check of run ``slew-eco``.
     - Closed. No register clock pin over 60 ps at TT in run ``slew-eco``
       (worst 45.5 ps of 13,541)
   * - C5
     - The ``ctrl_clk`` root delay was set on placement estimates, and on the
       final layout its mean latency was 57.2 ps ahead of the ``clk`` mean at
       SS. The root buffers also stood at the west edge, 90 um from the
       ``ctrl_clk`` port, because the port's location was read wrongly.
     - Medium
     - The root buffers are placed at the port. Each ECO round adds buffers
       to the ``ctrl_clk`` delay chain, or takes them out, on extracted
       wires. ``make check-latency`` reads both means at SS and FF on the
       final database and fails past 30 ps (it fails on run ``release`` with
       57.2 ps).
     - ``make check-latency`` in ``make signoff``, and the ECO log of run
       ``close``.
     - 4.5 / 7.7 ps at SS / FF on the extracted wires of run ``close``'s
       routed database, and -8.0 / 1.8 ps on run ``final``'s final database
   * - C6
     - About 7,000 hold buffers (5,146 at the tree, 1,305 at global route and
       595 in the ECO of run ``release``) against about 60,000 logic cells.
       Gated and ungated branches of the tree arrive up to 141 ps apart.
     - Medium
     - Traced on run ``held``'s tree. Of the hold buffers, 59% pad input-port
       paths into the ingest registers, where the 5% derate on about 260 ps
       of latency has no common path against the mean arrival. About 1,800
       follow skew between gate subtrees (write-queue slice gates to bank
       write-data gates, +73 ps at FF) and the SRAM rejoin. The 141 ps case
       did not reproduce (19 ps). A trial that delayed early subtrees to the
       90th percentile removed 1,460 buffers and added 930 on port paths,
       because the mean latency rose by 24.5 ps.
     - Trial of the clock-tree stage from run ``held``'s placement (3
       threads).
     - In the flow since run ``balance``. The gate subtrees are balanced to
       the mean after the tree (late gates hung above the shared delay
       buffers, early ones given buffers, port subtrees and their followers
       34 ps early, SRAMs behind a buffer). Run ``balance`` has 4,346 hold
       buffers at the tree and 362 at global route, against 5,682 and 713 in
       run ``final`` (runs, Hold buffers at the clock tree). Its ECO hold
       buffers are not yet counted, since no ECO round of run ``balance``
       was routed
   * - C7
     - Five port registers of 2,284 were more than 47.05 ps from the mean
       ``clk`` latency at SS, the worst 65.9 ps early (a scan chain end in
       the normaliser), and the ECO moved only late registers.
     - Medium
     - Early port registers get delay buffers ahead of their clock pins,
       late ones move up or get a buffer as in C4. Where early port
       registers share a leaf (1,156 ingest registers 35 to 58 ps early in
       run ``final``), the delay buffers go ahead of the leaf's buffer.
     - Sign-off's ``clocks`` check of the next full run.
     - Closed. The ECO took its port registers from buffer-only paths and
       missed two registers that reach their outputs through logic
       (``stage_commit[6]``, ``stage_valid[6]``, 47.8 and 47.1 ps late at SS
       in run ``reset``). It now takes the timer's endpoints of input paths
       and startpoints of output paths, as sign-off counts port registers,
       and reads the port budgets on the extracted tree. Run ``slew-eco``
       has no port register over at any corner (worst 45.6 ps at SS)
   * - C8
     - Two-user power was 58.2% of full load on the final netlist of run
       ``release``, and full load itself was understated (C1).
     - Medium
     - Measured again against the corrected full load.
     - ``make power-estimate`` on the clock-tree database of run ``close``,
       then the power report of the next full run.
     - Open. Two users read 39.0% and idle 6.9% on the final netlist of run
       ``close`` (before its ECO), and 39.2% and 7.0% on run ``final``'s
       after one ECO round. Run ``balance``'s, with the balanced tree and no
       ECO round, reads 41.3% and 10.3%. The balance added 262 clock-tree
       cells in its trial, and the clock tree draws 39.6% of the two-user
       total. Of run
       ``balance``'s 10.47 mW at two users, 1.12 mW is the 281 balance
       buffers ahead of the gates, which toggle in every workload. Behind
       the gates they cost the gates' enables their timing (runs, Run
       leaves), so they stay ahead. Closed: with every quad committed
       before the windows open, run ``reset``'s final netlist reads 39.7%
       and 7.8% (Power of svm_slice)
   * - C9
     - 64 register clock pins read 80.65 ps of slew at TT in run
       ``balance``. Eight leaf buffers of bank 6's capture subtree stood
       east of the bank's SRAM, 20 um from their registers in the channel
       west of it, and 92 leaf buffers stood more than 10 um from their
       registers' centre.
     - Medium
     - After the tree, a leaf buffer more than 8 um from its registers'
       centre is fixed on the site of the register nearest that centre, and
       the cells there are legalised around it (``flow/clock_leaves.tcl``).
     - Run alone on run ``balance``'s tree: 136 leaves moved, other cells
       at most 1.5 um, 2 leaves left over 10 um. Run ``closing``, sign-off
       ``clocks`` with no ECO round.
     - Closed. In run ``slew-eco`` the ECO shares each slow leaf's clock
       pins among buffers of their own (C4) and the final stage gives eight
       leaf buffers a faster flavour; no register clock pin is over 60 ps at
       TT (worst 45.5 ps)
   * - C10
     - 90 data pins over Liberty's 320 ps at SS in run ``balance`` after
       extraction, none at global route.
     - Low
     - A 20% slew margin at global route split the SRAM address registers'
       loads and broke their hold (runs, Run leaves), so it was taken out.
       The ECO's ``repair_design`` on extracted wires covers the class.
     - The ECO stage of the next full run.
     - Closed. With every net routed again, the ECO repairs the scan-enable
       tree too, at a 15% slew margin, and the final stage keeps data pins
       under 310.4 ps (C16); run ``slew-eco`` has no data pin over 320 ps at
       any corner (worst 308.3 ps at SS)
   * - C11
     - Hold from the scan inputs read up to 26 ps worse at sign-off than in
       the flow (-15.9 ps at FF in run ``balance``).
     - Low
     - The flow's SDC asks 25 ps more hold of the scan inputs.
     - Sign-off's ``slack`` check of run ``closing``.
     - The worst scan-input hold was -2.9 ps at FF on two pins in run
       ``closing``, against -15.9 ps in run ``balance``. Closed: in run
       ``trunk`` no scan input misses hold at any corner
   * - C12
     - The global-route hold repair ran without end in run ``leaves``: once
       only endpoints that it cannot repair were left (a scan input on a net
       whose other loads are setup-critical, an SRAM address pin), it added
       buffers elsewhere, 1,700 in 900 passes.
     - Serious
     - The flow's own repair at global route (``flow/grt_repair.tcl``):
       failing scan inputs on shared nets get a buffer of their own, the
       hold pass is bounded by a buffer count of 1% of the instances (its
       pass limit did not stop it), and each endpoint left gets a hold
       buffer ahead of its pin.
     - The global-route stage of run ``leaves``'s clock tree (runs, Run
       leaves).
     - The stage ends with hold at +1.7 ps, after 801 hold buffers from the
       bounded pass and 6 ahead of the endpoints left. One of those 6 broke
       an endpoint's setup (-47.4 ps), so endpoints with less than 40 ps of
       setup slack are now left to the ECO. In run ``closing`` the stage
       ended in 27 min with 801 + 73 + 1 hold buffers and four endpoints
       left (-12.3 ps). Closed
   * - C13
     - In run ``closing``, 731 endpoints miss hold at FF after routing,
       against a few at global route. The net of ``clkbuf_1_0_0_clk``
       reaches its two loads 44 um west and 17 um south across an SRAM
       column, but is routed about twice that length (3.06 kOhm, 29 fF
       extracted), so the west write-side branch, with the ingest registers
       and bank 2's data gate, arrives 65 to 90 ps late at FF.
     - Serious
     - The 51 nets at the top of the ``clk`` tree get a routing rule of
       double spacing on M4 to M7 (``flow/post_cts.tcl``). On run
       ``closing``'s tree the router then takes the trunk net straight
       (66.7 um against 114.6 um). With double width as well, the
       global-route stage ended with hold at +9.75 ps after 90 hold buffers,
       against -12.31 ps after 801 (runs, Trunk trial), but the wide wires
       broke the rectangle-only rule in detailed routing, so the rule keeps
       the drawn width (runs, Run trunk).
     - Run ``closing`` (runs, Run closing), the trunk trial at global route
       and run ``trunk`` at sign-off.
     - Closed. With the spacing rule, run ``trunk`` routed clean in 1 h 27
       min (2 h 34 min in run ``closing``) and signed off with hold at +4.5
       / -1.3 / -2.6 ps at SS / TT / FF on 0 / 1 / 2 endpoints (an input
       port path and an SRAM address pin), with no ECO round
   * - C14
     - Mutant 4 of the whole-design draw survives every testbench run at
       ``b2bce76``. It holds bank 3's ``bist_load``, the enable of the BIST
       registers' clock gate, at 1.
     - Medium
     - A proof that no port sees it (``formal/bank_bist_load.sby``). The
       extra clock edges only shift the expected-bit pipeline, which every
       compare refills before it reaches the last stage.
     - ``make prove-survivors``.
     - Closed. The proof passes by k-induction, and its bad task (no reset
       at the start) fails
   * - C15
     - ``test=workload`` and ``test=two_user`` opened their windows 16
       cycles after reset, while every quad was still invalid. A read of a
       quad that has not committed enables no macro and leaves the read
       datapath gated, so full load enabled 6.38 macros a cycle instead of
       eight, and both power ratios and the static drop were judged against
       that lighter load.
     - Serious
     - Both runs write and commit all eight quads before their windows
       open, and the bench fails a run in which a request in the window
       reads a quad that has not committed (it failed on the earlier
       runs).
     - ``test=workload`` (8.00 macros a cycle, 7 reads in every 8 cycles,
       latency 6), ``test=two_user``, the power report and sign-off's
       ``power`` and ``ir`` of run ``reset``.
     - Closed. On run ``reset``'s final netlist full load is 28.85 mW of
       standard cells (68.85 mW with macros), idle 7.8% and two users 39.7%
       of it, and the drop 1.59% / 1.90% at 93.7 mW (Power of svm_slice)
   * - C16
     - A full run of ``bccab6a`` failed ``electrical`` at SS in both modes: 3
       pins of one write-queue scan hop over Liberty's 320 ps, worst
       ``slice_q[28]/SI`` at 332.6 ps. The final stage slowed launching
       registers for hold (L to R) without reading the slew at their loads;
       an R scan flop drives about 23% slower than an L one at SS.
     - Serious
     - A hold swap stands only if no load of the register reads more than
       310.4 ps (3% under Liberty's limit), and a last step gives the
       driver of a pin still over 310.4 ps a faster flavour, if setup and
       hold at its pins hold (``flow/hold_vt.tcl``, ``flow/data_slew.tcl``).
     - The final stage and sign-off of run ``slew-eco``.
     - Closed. The route left that pin at 332.8 ps; its launching register
       took the SL flavour and it reads 290.6 ps. Sign-off reads no data pin
       over 320 ps at any corner. A driver that already has its fastest
       flavour has no remedy in this step (runs, Run slew-eco)
   * - C17
     - At ``ed4ec93`` the final stage stopped at once (``can't read
       "data_slew_worst"``) and wrote no final database. The flow sources
       ``PRE_FINAL_REPORT_TCL`` inside a procedure, so the variables that
       the hook's files set at their top level were frame locals, while
       their procedures read them as globals.
     - Serious
     - Every variable that a procedure of the hook's files reads or sets is
       named as a global. ``make check-tcl-scope`` (in CI) reads every hook
       script that ``flow/config.mk`` names, with the files that it
       sources, and fails on a variable named both ways.
     - ``make check-tcl-scope`` on the flow scripts of ``ed4ec93`` and
       ``tests/cases/tcl_scope_*``; the final stage of run ``slew-eco``.
     - Closed. The check fails on ``ed4ec93`` (five variables) and passes
       now; the final stage of run ``slew-eco`` ran to its end
