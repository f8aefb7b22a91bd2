Protocol models of the versioning and arbitration
=================================================

The versioning unit decides which copy of a quad a read sees and which copy a
row write fills, and the arbiter decides when a queued row may take a bank
cycle from the reads. Both were checked with two small Murphi models before the
RTL was written. Both run with rumur (the Debian package ``rumur``), whose C
output is compiled with ``cc -O2 -mcx16`` and run on two threads. ``make -C
model model`` runs them outside CI and writes its logs under ``build/model/``.
``make -C model model-faults`` runs the deliberate faults described below and
fails if one of them is not caught.

Models
------

``model/version_messages.m`` treats rows, strobe markers and reads as
messages. The estimator sends rows and strobes into one ordered channel, the
inversion engine sends read requests, and the issue stage, in any order that
the arbiter could choose, turns them into bank writes and bank reads in a
second ordered channel to the store. Words are held as the number of the slot
that wrote them. A message that the receiving state does not expect is an
error, such as a row of another slot at the issue stage, a marker out of
order, or a strobe that finds its item already marked.

``model/version_pipeline.m`` is one rule per ``clk`` cycle, with the
registers of the design specification that order rows, strobes, reads and
commits: the ingest register with its strobe flag, the two normaliser stages,
the four-entry queue with markers and wait counters, the registered
``in_ready`` and ``rd_req_ready``, the request register, the issue stage as
the one place that reads the pointer and valid bit, the bank operation at the
following macro edge, and the exponent store written at that same edge. It
has no stall or bypass beyond those of the design specification.

Both models check the same properties:

- Ownership. A bank write lands in the current copy of a valid quad only if
  it belongs to the slot committed there.
- Data. A read of a valid quad returns, for every antenna, exactly the last
  complete slot committed before its issue, with data and exponents from one
  copy.
- Order. Every row reaches the issue stage in the slot it was accepted in, and
  markers close slots in order.
- Deadlock. No state is without a successor, and in the message model every
  strobe can still commit from every reachable state.

The pipeline model also checks that the queue never overflows, that
``in_ready`` stays high while rows arrive at most once every 8 cycles, that
two forced write slots are never less than 8 cycles apart (so at least 7 of
every 8 requests are accepted when one is offered every cycle), and a bound on
the time from a strobe to its commit and from a row's acceptance to its
issue. The bound is checked on one row or strobe, chosen by the model checker
in every possible cycle, which keeps one counter in the state instead of one
per item.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``version_messages``
     - 2 quads of 2 antennas, 2 copies, 3 strobes, 3 items in the write path,
       2 bank operations and 1 read in flight
     - 13.4 M
     - 109 to 137 s
     - pass
   * - ``version_pipeline``
     - 2 quads of 2 antennas, 2 strobes, queue of 4, waits of 8, rows at
       least 8 cycles apart, bound 12 cycles
     - 2.5 M
     - 73 to 76 s
     - pass
   * - ``version_pipeline_burst``
     - 1 quad of 1 antenna, 2 strobes, queue of 4, waits of 8, rows in any
       cycle, bound 33 cycles
     - 3.5 M
     - 53 to 59 s
     - pass

``make model`` takes 4 to 5 minutes with the compiles, depending on the load
of the machine. Every 8-cycle figure is modelled at full size. The burst run
has one antenna in one quad to stay within five minutes, so it has no
incomplete quads. The other two runs cover those.

The models leave out memory BIST and its drain, the resets, the AXI
registers, ``rd_rsp_commit`` (it is computed at issue from a commit count and
adds no ordering), the 16-lane normaliser, the read pipeline after the macro
edge (a fixed delay), and user masks, lanes, tiles and data values. Those are
left to the testbench.

Bounds
------

While rows arrive at most once every 8 cycles, whatever the read traffic, a
row is issued at most 12 cycles after it is accepted and a strobe commits at
most 12 cycles after it is sampled. A bound of 11 fails. With rows in bursts,
which the ``in_ready`` credit limits to four rows inside the write path, the
bound is 33 cycles, and 32 fails. A strobe with nothing in flight commits
within 4 cycles. These are the bounds that the interface specification states
(section Slots and commits). In the models its lone marker takes a queue entry
and commits exactly 4 cycles after the strobe. The RTL commits the marker as it
reaches the empty queue, one cycle earlier, so at 32 lanes a request accepted 3
cycles after the strobe already sees the commit.

The worst case at the peak rate is a row accepted in cycle 0 with a request in
every cycle. It reaches the queue at the end of cycle 3, ``rd_req_ready`` is
low in cycle 11, its eighth cycle in the queue, and the row issues in cycle
12. In a burst, rows accepted in cycles 0 to 3 are forced out at cycles 12,
20, 28 and 36, so a strobe with the fourth row commits 33 cycles after it.

Decisions
---------

The design specification and the interface specification leave the following
open. The models fix them as below, and the RTL follows them, except for a lone
marker that finds the queue empty.

- Two forced slots may be exactly 8 cycles apart. With a spacing of 9 the
  write service rate falls below the peak row rate, so the latency grows by one
  cycle with every row and the queue eventually fills.
- A queue entry's wait counts the cycles since it was written into the queue.
  ``rd_req_ready`` is low in the head row's eighth cycle in the queue, unless a
  forced cycle lies in the seven cycles before, and the row issues in the next
  cycle. A row that becomes the head in or after its eighth cycle in the queue
  lowers ``rd_req_ready`` in its second cycle at the head, if a read still
  blocks it and no forced cycle lies in the seven cycles before. Only a row at
  the head forces a slot.
- A read in the request register always issues. The head row issues in a cycle
  with no read. A lone marker commits in any cycle, beside a read, and that
  read is ordered before its commit.
- The commit happens at the marker row's issue, after the row's own mask bit is
  set. The new pointer, valid bits and cleared masks are seen by the issue in
  the next cycle.
- A strobe with a row in the same cycle marks that row. Otherwise it travels
  through the normaliser as a lone marker and, at the queue, marks the tail
  entry as it stands after the cycle's issue, or, with the queue then empty,
  commits at once. The models differ here. They give such a marker an entry of
  its own, which commits as it issues in the next cycle.
- A strobe with no row accepted since the previous strobe or reset is dropped.
  It would commit nothing, and dropping it means a lone marker never needs a
  queue entry that the credit did not reserve. Such a strobe is not counted in
  ``COMMIT_COUNT`` and is not reported by ``rd_rsp_commit``.
- ``in_ready`` is high in the next cycle only if the queue entries, the rows in
  the ingest register and normaliser, and one more row fit in the four entries.
- Bank write and exponent write happen at the same edge with the copy taken at
  issue, and a read selects its exponents with the copy carried from issue.

Counterexamples
---------------

Each model was broken on purpose, and each rule of the design that had to be
made precise was also tried the other way. Every such run fails in a few steps.
``make -C model model-faults`` repeats them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Model run
     - Shortest failing case
   * - ``messages_keep_partial_mask``: an incomplete quad keeps its mask
       (design review, S6)
     - Slot 0 writes antenna 1 of quad 1, slot 1 writes antenna 0. The second
       strobe finds the mask full and commits rows of two slots.
   * - ``messages_mark_oldest_row``: a strobe marks the oldest row in flight
     - Row, strobe, row, strobe. The second strobe finds its item marked.
   * - ``pipeline_commit_late``: the commit comes one cycle after the marker
       row issues (design review, S2)
     - The marker row issues in cycle 11 and the next slot's row in cycle 12
       with the old pointer. The late commit takes it into the committed copy.
   * - ``pipeline_exponent_late_pointer``: the exponent lane takes the pointer
       at the macro edge
     - A read accepted in the cycle before a lone-marker commit returns old
       data with new exponents.
   * - ``pipeline_merge_before_pop``: a lone marker is set on the tail before
       the issue
     - The youngest row issues in the cycle that its lone marker reaches the
       queue. The marker is lost and the next slot's row is issued in the old
       slot.
   * - ``pipeline_force_on_full``: a full queue forces a slot (design
       review, S3)
     - Four rows back to back force slots in cycles 6 and 7.
   * - ``pipeline_gap_nine``: forced slots at least 9 cycles apart
     - Rows in cycles 0 and 8 are forced in cycles 11 and 20. The second waits
       13 cycles, and the backlog grows by a row every 72 cycles.
   * - ``pipeline_bound_eleven``: bound of 11 at the peak rate
     - The worst case under Bounds, a row that issues 12 cycles after it was
       accepted.
   * - ``pipeline_burst_bound_32``: bound of 32 with rows in bursts
     - Four rows back to back, the strobe with the fourth, which commits 33
       cycles after it.

Testbench cases
---------------

Each counterexample is a named case of the testbench, which prints ``case
NAME`` as it starts and ends. The cases sit in the run ``test=versioning``, and
``+case=NAME`` added to that run's plusargs runs one of them alone. The
design has the 16-lane normaliser, which is one cycle longer than the modelled
one, so every case sweeps the offsets at which the counterexample's events
meet. The responses are checked against the testbench's reference of every
committed slot, data and exponents together, and ``rd_rsp_commit``,
``SLOT_STATUS``, ``QUAD_STATE`` and ``COMMIT_COUNT`` against the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Model run
     - Testbench case
     - Run
     - What fails if the design behaves as the counterexample
   * - ``messages_keep_partial_mask``
     - ``keep_partial_mask``
     - ``test=versioning``
     - Quad 2 gets a slot without antenna 0 and then a slot of antenna 0
       alone. Quad 2 must stay invalid and read zero, with its
       ``SLOT_STATUS`` bit set after each slot. Quad 5 then gets slots that
       miss antenna 15 and antenna 7, and must keep its committed slot.
   * - ``messages_mark_oldest_row``
     - ``mark_oldest_row``
     - ``test=versioning``
     - A row completing quad 4, a strobe, a row of the same antenna and a
       second strobe, all held in the write path by reads, then a slot of
       every other row. The second and third slots must both be incomplete,
       ``COMMIT_COUNT`` must count three commits, and quad 4 must keep the
       first slot. Six offsets of the two strobes.
   * - ``pipeline_commit_late``
     - ``commit_late``
     - ``test=versioning``
     - The strobe with the last row of quad 1, reads that hold it in the
       queue, the next slot's row of the same or another antenna 3 to 8
       cycles later, and a read gap that issues both rows back to back. No
       read may show the next slot's row. Twelve offsets.
   * - ``pipeline_exponent_late_pointer``
     - ``exponent_late_pointer``
     - ``test=versioning``
     - Every row of quad 0 gets a new exponent in each slot. A lone-marker
       commit beside a read in every cycle, first with nothing in flight and
       then 1 to 8 cycles after the slot's last row has issued. Every
       response must take data and exponents from one slot.
   * - ``pipeline_merge_before_pop``
     - ``merge_before_pop``
     - ``test=versioning``
     - Row 15 of quad 3 held by reads, a lone strobe 1 to 9 cycles later, the
       next slot's row 15 behind it, and the reads stopped so that the row
       issues one cycle before, as or after its marker reaches the queue.
       The slot must commit and the next slot's row must stay hidden. 26
       offsets.
   * - ``pipeline_force_on_full``
     - ``force_on_full``
     - ``test=versioning``
     - Rows offered in every cycle for two quads with a request in every
       cycle, so the queue stays full. ``rd_req_ready`` must never be low
       twice in 8 cycles, and at least 7 requests must be accepted in every
       8-cycle window.
   * - ``pipeline_gap_nine``
     - ``gap_nine``
     - ``test=versioning``
     - Rows 8 cycles apart with a request in every cycle. The two cycles with
       ``rd_req_ready`` low must be exactly 8 apart, and the strobe with the
       second row must commit within 12 cycles. ``bound_peak`` and
       ``test=workload`` add that ``in_ready`` stays high at the peak rate.
   * - ``pipeline_bound_eleven``
     - ``bound_peak``
     - ``test=versioning``
     - Slots of quad 7 at one row every 8 cycles with a request of that quad
       in every cycle, the strobe 0 to 7 cycles after the last row. Every
       request accepted 12 cycles after the strobe or later must see the
       commit.
   * - ``pipeline_burst_bound_32``
     - ``bound_burst``
     - ``test=versioning``
     - Slots of quad 5 offered row after row in every cycle, the strobe in the
       cycle that takes each slot's last row. Every request accepted 33 cycles
       after the strobe or later must see the commit.

The run ``test=versioning`` also holds the cases ``next_slot_random``,
``marker_sweep``, ``close_strobes``, ``idle_strobe`` and
``full_before_strobe``, which cover the same rules with random offsets, two
strobes with no row between them (counted once) and the 4-cycle commit with
nothing in flight.

We argue that each case fails on the behaviour of its counterexample (the
mask kept, the marker set on the head row, the commit delayed by a cycle, the
exponent copy taken from the pointer at the macro edge, the marker set on a
row that leaves, a full queue forcing a slot, forced slots 9 cycles apart).
For the two bounds, a copy of the RTL that forces a write slot one cycle later
would fail ``bound_peak``, and forced slots 9 cycles apart would fail
``bound_burst``. No run of the testbench against such a copy of the RTL is
recorded.

At 16 lanes a row at the peak rate issues 13 cycles after it is accepted,
one cycle later than in the model, and its bank write lands at the end of
cycle 14. The cycle before its issue is then the forced cycle, which accepts
no request, so every request accepted 12 or more cycles after the strobe still
sees the commit, and the bound of 12 holds at the ports.
