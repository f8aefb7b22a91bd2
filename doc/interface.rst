Interface of svm_slice
======================

The slice stores channel estimates for 16 antennas by 8 users over 8 group
quads (32 subcarrier groups), in two copies, and returns them as row or column
vectors.

Conventions
-----------

- Cycle ``n`` is the ``clk`` period that ends with rising edge ``n``. A
  transfer takes place in cycle ``n`` when its valid and ready are both high
  at that edge.
- ``ctrl_clk`` runs at half the rate of ``clk`` from the same source, and
  every rising edge of ``ctrl_clk`` coincides with a rising edge of ``clk``.
  Such a ``clk`` edge is called an aligned edge.
- All data is two's complement. Bit 0 is the least significant.
- A quad ``q`` is the set of subcarrier groups ``4q`` to ``4q+3``. A row is one
  antenna of one quad, for all eight users. A column is one user of one quad,
  for the eight antennas of one tile (antennas ``8t`` to ``8t+7``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz
   * - ``ctrl_clk``
     - in
     - 1
     - Control clock, 531.25 MHz, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``ctrl_rst_n``
     - in
     - 1
     - Control reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - Ingest row valid
   * - ``in_ready``
     - out
     - 1
     - Ingest ready (registered, forced low at once by ``rst_n``)
   * - ``in_antenna``
     - in
     - 4
     - Antenna of the row
   * - ``in_quad``
     - in
     - 3
     - Group quad of the row
   * - ``in_data``
     - in
     - 1152
     - 32 complex values of 18-bit I and Q
   * - ``slot_strobe``
     - in
     - 1
     - One-cycle pulse that closes a slot, no handshake
   * - ``rd_req_valid``
     - in
     - 1
     - Read request valid
   * - ``rd_req_ready``
     - out
     - 1
     - Read request ready (registered, forced low at once by ``rst_n``)
   * - ``rd_req_column``
     - in
     - 1
     - 0 for a row read, 1 for a column read
   * - ``rd_req_index``
     - in
     - 4
     - Row read: antenna. Column read: ``{tile, user[2:0]}``
   * - ``rd_req_quad``
     - in
     - 3
     - Group quad
   * - ``rd_req_user_mask``
     - in
     - 8
     - Bit ``u`` enables user ``u``
   * - ``rd_rsp_valid``
     - out
     - 1
     - Response valid, exactly six cycles after the request
   * - ``rd_rsp_data``
     - out
     - 1024
     - Eight lanes of 128 bits
   * - ``rd_rsp_exponent``
     - out
     - 32
     - Eight lanes of 4 bits
   * - ``rd_rsp_commit``
     - out
     - 1
     - First response that sees one or more new commits
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[7:0]``
     - 
     - 
     - AXI4-Lite write address, on ``ctrl_clk``
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``
     - 
     - 
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs (stitched by the flow)
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (0 in the RTL, stitched by the flow)

The AXI outputs are ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rdata`` and
``axi_rresp``. Every other AXI port is an input.

Data formats
------------

``in_data`` holds complex value ``v = 4u + g`` (user ``u``, group ``g`` of the
quad) with I in bits ``[36v +: 18]`` and Q in bits ``[36v+18 +: 18]``.

A stored word, and each 128-bit lane of ``rd_rsp_data``, holds the four groups
of one antenna and one user. Group ``g`` has I in ``[32g +: 16]`` and Q in
``[32g+16 +: 16]``. Lane ``l`` of ``rd_rsp_data`` is ``[128l +: 128]`` and lane
``l`` of ``rd_rsp_exponent`` is ``[4l +: 4]``.

Normalisation
-------------

Each row is scaled to 16 bits under one 4-bit exponent ``E``. For an 18-bit
component ``x``, let ``L(x)`` be its number of redundant sign bits, the count of
bits below bit 17 that equal bit 17 before the first bit that differs (17 for
0 and for -1). Then:

- ``E = min(15, min L(x))`` over all 64 components of the row.
- For ``E >= 2`` the stored value is ``m = x * 2^(E-2)``, which is exact.
- For ``E = 1`` it is ``m = (x + 1) >>> 1`` and for ``E = 0`` it is
  ``m = (x + 2) >>> 2`` (round half up), saturated to 32767. Only the positive
  end can saturate.

So ``x`` is approximately ``m * 2^(2-E)``. A row of zeros has ``E = 15``. The
Python reference model implements the same rule bit for bit.

Bank mapping
------------

Word (antenna ``a``, user ``u``) of quad ``q`` and copy ``c`` is stored in bank
``a[2:0] ^ u`` at address ``{c, a[3], q, a[2:0]}``. The exponent of row
``(a, q)`` of copy ``c`` is held in flip-flops. The mapping is not visible at
the ports, except through memory BIST, which tests every bank.

Writing rows
------------

A row is accepted in any cycle with ``in_valid`` and ``in_ready`` high. It is
normalised, queued, and written to the next copy of its quad, the copy that
reads do not see. A repeated row of the same antenna and quad in one slot
replaces the earlier one.

``in_ready`` is low while the core is in reset, while memory BIST runs or
drains, and when the queue and the normaliser have no room for another row.
With ``NORM_LANES`` below 32 it is also low in the two cycles after each
accepted row. A row is in the write path from its acceptance until it is
written. While every row since the write path was last empty has come at least
8 cycles after the one before, and with a read request offered in every cycle,
every row is accepted in the cycle it is offered and is written within 14
cycles of its acceptance (with ``NORM_LANES`` of 32, within 13).

Slots and commits
-----------------

Each quad has a current copy pointer, a valid bit and a mask of the rows
written since the last strobe. A strobe sampled in cycle ``s`` is ordered after
every row accepted in cycles up to and including ``s`` and before every row
accepted after ``s``. It takes effect as one commit, at which:

- Every quad whose mask is full (all 16 antennas written) switches its
  current pointer to the copy just written and becomes valid.
- Every quad whose mask is neither empty nor full keeps its old data and
  pointer, its partial rows are discarded, and its bit in ``SLOT_STATUS`` is
  set.
- A quad with an empty mask is unchanged.
- Every mask is cleared.

Strobes commit in the order they arrive. A strobe with no row accepted since
the previous strobe, the core reset or the end of the last memory BIST is
dropped. It commits nothing, is not counted and is not reported by
``rd_rsp_commit``. Whatever the read traffic, the commit of a strobe follows it
by at most 12 cycles while every row since the write path was last empty has
come at least 8 cycles after the one before, and by at most 33 cycles with rows
in bursts. A commit follows a strobe sampled in cycle ``s`` by at most ``N``
cycles when every request accepted in cycle ``s+N`` or later sees it.
``COMMIT_COUNT`` counts commits.

Reading
-------

A request is accepted in a cycle with ``rd_req_valid`` and ``rd_req_ready``
high. Its response appears in cycle ``n+6`` for a request accepted in cycle
``n``, with ``rd_rsp_valid`` high for that one cycle. There is no response
back-pressure, and responses come in request order. Reads and commits are
ordered in one issue stage, one cycle after acceptance. A response sees every
commit reported by ``rd_rsp_commit`` on it or on an earlier response, and no
later commit.

Row read (``rd_req_column = 0``, antenna ``a = rd_req_index``, quad ``q``):

- Lane ``u`` is word ``(a, u)`` of the current copy of quad ``q``, and
  exponent lane ``u`` is the exponent of row ``(a, q)``.
- A lane whose ``rd_req_user_mask`` bit is 0 returns zero data and a zero
  exponent.

Column read (``rd_req_column = 1``, ``t = rd_req_index[3]``,
``u = rd_req_index[2:0]``, quad ``q``):

- Lane ``i`` is word ``(8t+i, u)`` of the current copy of quad ``q``, and
  exponent lane ``i`` is the exponent of row ``(8t+i, q)``.
- If ``rd_req_user_mask[u]`` is 0, every lane returns zero data and a zero
  exponent. The other mask bits are ignored.

A quad that has never committed since reset or since the last memory BIST
returns zero data and zero exponents in every lane.

``rd_rsp_commit`` is high on a response whose request was ordered after one or
more commits that no earlier response has reported. A reader that starts a
new slot at ``rd_rsp_commit`` never mixes data of two slots. Two strobes less
than 12 cycles apart (33 with rows in bursts) can be reported by a single
response.

``rd_req_ready`` is low while the core is in reset, while memory BIST runs or
drains, and for one cycle when a queued row has waited 8 cycles for a bank
cycle. Two such cycles are at least 8 cycles apart, so with rows
arriving at most once every 8 cycles at least 7 requests are accepted in every
window of 8 consecutive cycles.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read and write of the same row
     - The read returns the current copy. The write goes to the other copy and
       is seen only after a commit.
   * - Read and commit in the same cycle
     - The commit is ordered before or after the read as ``rd_rsp_commit``
       reports. A response never mixes copies, and its data and exponents come
       from one copy.
   * - Row and strobe in the same cycle
     - The row belongs to the slot that the strobe closes.
   * - Strobe while rows are in flight
     - Rows accepted up to the strobe's cycle are written before its commit,
       later rows after it.
   * - Strobe with no row in flight
     - Commits within 4 cycles.
   * - Two strobes close together
     - Commit in order. The second commits only rows accepted between them.
   * - BIST start during traffic
     - Both ready outputs fall. Accepted rows are written and their pending
       strobes commit, accepted reads return their responses, and then the
       test takes the macros.
   * - Strobe during BIST
     - While the macros are drained it commits as usual. Once every row and
       read has drained, and before the March test runs, it may commit or be
       ignored. While the March test runs it is ignored.
   * - AXI access to a core register around ``rst_n``
     - An access whose address handshake (for a write, the later of its
       address and data handshakes) comes 4 or more ``clk`` cycles after
       ``rst_n`` falls, and before it rises, completes with SLVERR and no
       effect. One whose handshake comes earlier may complete with OKAY and
       still be lost, and for up to 4 ``clk`` cycles after ``rst_n`` rises a
       core register may still answer SLVERR.
   * - AXI write completing as ``ctrl_rst_n`` asserts
     - A write whose address and data handshakes both came before the
       assertion may still take effect, although its response is lost. One
       whose last handshake comes at or after the assertion has no effect.
   * - AXI write and read of the same register at once
     - The order is free. The read returns the old or the new value.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk``
domain. Each asserts asynchronously and is released through a two-flop
synchroniser on its own clock. The ready outputs (``in_ready``,
``rd_req_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``) and the
valid outputs (``rd_rsp_valid``, ``axi_bvalid``, ``axi_rvalid``) fall as soon as
their reset asserts, so no transfer is taken or given at the reset edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Rows and reads in flight are dropped with no response. Every quad
       becomes invalid, every mask and pointer is cleared, a running BIST stops
       and its status is cleared with ``CLEARED`` set. AXI accesses to core
       registers complete with SLVERR. The ``ctrl_clk`` registers keep their
       values.
   * - ``ctrl_rst_n`` alone
     - 4 ``ctrl_clk`` cycles
     - The AXI slave returns to idle, an access in progress is dropped, and
       ``SCRATCH`` is cleared. The core keeps running, a running BIST goes on,
       and stored data is kept.
   * - Both
     - The longer of the two
     - Both of the above.

After ``rst_n`` rises, ``in_ready`` and ``rd_req_ready`` rise within 6 cycles,
and the first transfer after that is handled normally. After ``ctrl_rst_n``
rises, the AXI ready outputs rise within 5 ``ctrl_clk`` cycles.

Registers
---------

The registers are reached over AXI4-Lite with 32-bit data and an 8-bit byte
address. Write address and write data may arrive in either order. One write
and one read can be outstanding at a time, and both complete independently.
Core registers live in the ``clk`` domain. The response codes are OKAY (0) and
SLVERR (2).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53560100
     - Identification
   * - 0x04
     - ``SCRATCH``
     - RW
     - 0
     - Free for software, ``ctrl_clk`` domain
   * - 0x08
     - ``BIST_CONTROL``
     - WO
     - 0
     - bit 0 ``START``: writing 1 starts memory BIST. Reads return 0
   * - 0x0C
     - ``BIST_STATUS``
     - RO
     - 0x8
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL``, bit 3 ``CLEARED``,
       bits 15:8 ``BANK_FAIL``
   * - 0x10
     - ``SLOT_STATUS``
     - RW1C
     - 0
     - bits 7:0 ``INCOMPLETE``: quad ``q`` missed a row at a commit
   * - 0x14
     - ``QUAD_STATE``
     - RO
     - 0
     - bits 7:0 valid bit of each quad, bits 15:8 current copy of each quad
   * - 0x18
     - ``COMMIT_COUNT``
     - RO
     - 0
     - bits 15:0 commits since the core reset, wrapping

An access gets SLVERR, with no effect and read data 0, when its address is not
in the table or not a multiple of 4, when a write has a strobe other than
0xF, when it writes a read-only register, and when it reaches a core register
(0x08 to 0x18) while the core is in reset. Unused bits read as 0.

A write of 1 to ``START`` while ``BUSY`` is 0 starts the test. ``BUSY`` is set
and ``DONE``, ``FAIL``, ``CLEARED`` and ``BANK_FAIL`` are cleared. A read whose
address handshake comes after the ``START`` write's response sees ``BUSY`` set
until the test ends. A start while ``BUSY`` is 1 is ignored. The slice first
lowers ``in_ready`` and ``rd_req_ready`` and drains rows, strobes and reads.
When the later of the START write's address and data handshakes is in cycle
``n`` (always a ``clk`` cycle that ends on an aligned edge), both ready outputs
are low from cycle ``n+7`` until the test ends, and the start does not lower
them before cycle ``n+7``. The slice then runs March C- (up w0; up r0 w1; up r1
w0; down r0 w1; down r1 w0; up r0, with all-zero and all-one words) on all
eight macros at once, which takes 2,560 cycles. At the end every quad's valid
bit, mask and pointer is cleared, ``BUSY`` falls, ``DONE`` and ``CLEARED`` are
set, ``BANK_FAIL`` has a bit for each bank with a read mismatch and ``FAIL`` is
their OR. The ready outputs then rise again. With nothing in flight at cycle
``n`` and no row, read or strobe taken after it, they are high again from cycle
``n+2582``. Rows and reads still to drain delay that by at most 3 cycles, and
together with a strobe sampled during the drain by at most 7 (6 with
``NORM_LANES`` of 32).

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out``. In the
RTL the chains are not yet stitched and ``scan_out`` is 0. In functional mode
``scan_en`` must be 0. A shift leaves the zero flags of the write and read
paths out of step with their data, so ``rst_n`` and ``ctrl_rst_n`` must be
asserted for their minimum lengths after a shift and before functional
traffic.
