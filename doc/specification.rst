Design of svm_slice
===================

The slice holds the channel estimates of 16 antennas by 8 users over 32
subcarrier groups, for the committed slot and the next one, and serves them to
the matrix-inversion engine as row or column vectors. It is one flat block,
``svm_slice``, in ASAP7 at 1.0625 GHz, with eight ``fakeram_256x128`` macros
and about 50,000 standard cells, signed off as one level of the same name. We
keep it flat because it routes in one OpenROAD run, and a partition would only
add views and flat timing work.

The ports, the registers and the behaviour seen at them are defined in the
interface specification and are not repeated here.

Data organisation
-----------------

A row is one antenna of one group quad (four adjacent subcarrier groups) for
all eight users. After normalisation it is eight 128-bit words, one per user,
each with four complex values of 16-bit I and Q. The store holds
16 antennas x 8 users x 8 quads x 2 copies = 2,048 words, which fill the eight
256-word banks exactly.

Words are mapped so that every row and every column of an 8 x 8 tile lies in
eight different banks:

- Word (antenna ``a``, user ``u``) of quad ``q`` and copy ``c`` is stored in
  bank ``a[2:0] ^ u`` at address ``{c, a[3], q, a[2:0]}`` (1 + 1 + 3 + 3 = 8
  address bits).
- A row read of antenna ``a`` reads every bank at one address. Lane ``u`` comes
  from bank ``u ^ a[2:0]``.
- A column read of user ``u`` in tile ``t`` (antennas ``8t`` to ``8t+7``) reads
  bank ``b`` at ``{c, t, q, b ^ u}``. Lane ``i`` comes from bank ``i ^ u``.
- A row write uses the row read's mapping, so lane ``u`` goes to bank
  ``u ^ a[2:0]`` and all banks share one address.

Both directions therefore need the lane permutation ``lane ^ key``, with the
key ``a[2:0]`` for rows and ``u`` for columns. We build it as three butterfly
stages of 1,024 two-input multiplexers, one stage for each key bit. One such
network sits on the write side and one on the read side.

Bank ``b`` is placed by its bits (see Floorplan). Bit ``b[0]`` picks the
macro within a facing pair, ``b[1]`` the pair within a macro row and ``b[2]``
the row. The butterfly stage on key bit 0 then swaps data between the two banks of
one pin channel, and the stages on bits 1 and 2 swap data between channels.

The exponents, 4 bits for each row of each copy
(16 x 8 x 2 x 4 = 1,024 bits), are held in flip-flops. A row's exponent is
written at the clock edge of its bank write, and a read takes its eight
exponent lanes from the same copy as its data.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Unit
     - Function
     - Region
   * - ``svm_ingest``
     - Port register and handshake for the 1,152-bit row
     - West edge
   * - ``svm_normalizer``
     - Block floating point, 18-bit to 16-bit I/Q under one 4-bit exponent.
       Parameter ``NORM_LANES`` is 16 to 32, planned 32
     - West
   * - ``svm_write_queue``
     - Four normalised rows waiting for a bank cycle, each with its strobe
       marker
     - West
   * - ``svm_rotate``
     - Lane permutation ``lane ^ key`` over 8 x 128 bits, two instances
     - West (write), channels and east (read)
   * - ``svm_version``
     - Copy pointer, valid bit and written-row mask per quad, commit at the
       strobe marker
     - South strip
   * - ``svm_arbiter``
     - Read priority, forced write slots, registered ``rd_req_ready``
     - East
   * - ``svm_bank``
     - One macro with its address, enable, write-data and capture registers
       and the BIST multiplexer, eight instances
     - Pin channels
   * - ``svm_exponent_store``
     - 1,024 exponent flip-flops and the eight-lane selection
     - East
   * - ``svm_mbist``
     - March C- on all eight macros at speed, per-bank result
     - South strip
   * - ``svm_axi_regs``
     - AXI4-Lite slave and registers on ``ctrl_clk``
     - South strip
   * - ``svm_sram``, ``svm_clock_gate``, ``svm_reset_sync``
     - Wrappers of ``fakeram_256x128``, ``ICGx1`` and the reset synchroniser
     - With their users

Read path
---------

A request accepted in cycle ``n`` returns in cycle ``n+6``, always, with no
response back-pressure. Reads have priority over writes, so contention only
delays acceptance and never the response. Cycle ``n`` is the ``clk`` period
that ends with rising edge ``n``, as in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 10 50 24 16

   * - Cycle
     - Logic in the cycle
     - Register loaded at its end
     - Region
   * - ``n``
     - ``rd_req_*`` arrive at the pins (380 ps used outside)
     - Request register
     - East edge
   * - ``n+1``
     - Issue stage. Reads ``current[q]`` and ``valid[q]``, forms the eight
       bank addresses (including ``b ^ u`` for a column), the bank enables
       from the user mask and the lane-valid bits, and drives them to the four
       channels
     - Per-bank address, enable and lane registers
     - East to channels
   * - ``n+2``
     - Address and enable reach the macro pins
     - Macro clock edge
     - Channels
   * - ``n+3``
     - Macro access and a short wire to the capture registers
     - Capture registers beside ``rd_out``
     - Channels
   * - ``n+4``
     - Butterfly stage on key bit 0 inside the channel, then the wire east
       over the macros on M6
     - Carry registers
     - Channels to east
   * - ``n+5``
     - Butterfly stages on key bits 1 and 2, zeroing of invalid lanes,
       exponent lanes joined
     - Output register
     - East
   * - ``n+6``
     - ``rd_rsp_*`` driven to the inversion engine (420 ps used outside)
     - Engine's input register
     - East edge

The column read's bank-address skew is formed in the issue stage, so the SRAM
read cycle (``n+3``) carries only the access time and the wire to the capture
registers. The exponent store is read in cycle ``n+2`` with the copy bit from
the issue stage, and its eight lanes are held in the east region alongside the
data until the output register.

A lane whose user is masked, every lane of a column read whose user is masked,
and every lane of a quad that is not valid return zero data and a zero
exponent. Their banks are not enabled, and the lane-valid bit that travels with
the read clears the lane at the output register, since the macro output is
undefined after a cycle without ``ce_in``.

The SRAM read cycle has the tightest fixed content:

- Period 941 ps, less 28 ps setup uncertainty, leaves 913 ps.
- 5% OCV, taken on the whole path, leaves about 913 x 0.95 = 867 ps.
- The macro access is 218 ps in its only (typical) view. Sign-off derates an
  instance with a typical-only view by 10%, so we count 240 ps.
- That leaves about 627 ps for the wire from ``rd_out`` to the capture
  register, its setup and the clock skew between the macro and that register.

The figures for the macro rest on the abstract typical-only model, so they are
estimates. The margin is large on purpose, because the six-cycle latency is
fixed and no stage can be added later.

Write path
----------

A row accepted in cycle ``m`` is normalised in two stages and queued. It issues
in the first cycle without a read, or in a forced slot (see Arbitration).

.. list-table::
   :header-rows: 1
   :widths: 16 50 20 14

   * - Cycle
     - Logic in the cycle
     - Register loaded at its end
     - Region
   * - ``m``
     - ``in_*`` arrive at the pins (380 ps used outside)
     - Ingest register
     - West edge
   * - ``m+1``
     - Leading-sign count of all 64 components (32 complex values), minimum,
       exponent ``E``
     - Exponent-stage register
     - West
   * - ``m+2``
     - Shift by ``E``, round and saturate, ``NORM_LANES`` complex values a
       cycle (``m+2`` and ``m+3`` at 16 lanes)
     - Normaliser output register
     - West
   * - ``m+3``
     - Write rotation by ``a[2:0]``
     - Queue entry
     - West
   * - Issue ``w >= m+4``
     - Issue stage. Copy ``!current[q]``, mask bit set, wire to the four
       channels
     - Per-bank address, enable and write-data registers
     - West to channels
   * - ``w+1``
     - Data and address reach the macro pins
     - Macro write edge, exponent written at the same edge
     - Channels, east

At 16 lanes the rotation, queue entry and issue each come a cycle later than
the table shows. A row at the peak rate then issues 13 cycles after it is
accepted, and its bank write lands at the end of cycle 14.

The rounding and saturation rule and the meaning of ``E`` are given in the
interface specification, section Normalisation, and the Python reference
model follows it bit for bit.

Arbitration
-----------

Every row read, column read and row write uses all eight banks, so a write
takes a whole bank cycle. The arbiter issues a read whenever one was accepted
and a write in any issue cycle without one. To force a write slot it drops
``rd_req_ready`` for one cycle, and only when the oldest queued row has waited
8 cycles and no forced slot was taken in the previous 7 cycles. A full queue
lowers ``in_ready`` and never forces a slot.

The throughput follows from this rule:

- At the peak rate a row needs one bank cycle in 8. With a request offered
  every cycle, a row leaves the queue only by a forced slot.
- Forced slots are at least 8 cycles apart, so any 8 consecutive cycles hold at
  most one cycle with ``rd_req_ready`` low for this reason, and at least 7
  reads are accepted.
- The queue then holds one or two rows, and 4 entries leave room for a strobe
  marker and for the two-cycle row at 16 normaliser lanes.

The requirement of 7 reads in 8 cycles is met with no margin, so the testbench
measures it as the minimum over every window of 8 cycles, not as an average.

The bound on the time from acceptance to the bank write follows from the
same rule. At the peak rate a row is alone in the queue. It enters the queue at
the end of cycle ``m+3``, ``rd_req_ready`` is low in its 8th cycle there
(``m+11``), it issues in ``m+12`` and reaches the macro at the end of ``m+13``.
The pipeline model confirms 12 cycles from acceptance to issue as the exact
worst case over all read traffic. With rows in bursts, four rows share the
queue and the fourth issues after four forced slots 8 cycles apart, 33 cycles
after its acceptance.

Versioning
----------

Each quad has a copy pointer ``current[q]``, a valid bit and a 16-bit mask of
the rows written since the last strobe. The issue stage is the single ordering
point. It reads ``current[q]`` and ``valid[q]`` once for every read or write,
and the copy and valid bits travel down the pipeline to the exponent store, so
a response takes data and exponents from one copy. A row write goes to copy
``!current[q]`` and sets its mask bit at issue.

The slot strobe is a pulse without handshake. It is ordered behind every row
accepted in its own cycle or earlier, by a marker on the youngest such row in
the normaliser or the queue. A strobe without a row in its cycle travels
through the normaliser as a lone marker. At the queue it marks the tail as the
queue stands after that cycle's issue, and with the queue then empty it
commits at once. When the marked row issues, the commit takes effect:

- Every quad with a full mask flips its pointer and becomes valid.
- Every quad with a partial mask keeps its old data and pointer, its partial
  rows are dropped, and its sticky bit in ``SLOT_STATUS`` is set.
- Every mask is cleared.

Every strobe has its own marker, so strobes close together commit in order.
Clearing every mask at every strobe is what keeps two slots from mixing in one
quad.

The inversion engine learns that a commit has taken effect from
``rd_rsp_commit``. A flag is set at each commit and cleared by the next read
that issues, which carries it to its response. The strobe commits when its
marked row issues, and no request is accepted in the cycle before that issue.
Counted at the ports, as the interface specification defines it (section Slots
and commits), the strobe-to-commit bound is therefore one cycle less than the
row bound above. It is at most 12 cycles while every row since the write path
was last empty has come at least 8 cycles after the one before, and 33 with
rows in bursts. A marker with no row ahead of it commits within 4 cycles.

A strobe with no row accepted since the previous strobe, the reset or the end
of a BIST is dropped. It would commit nothing, and dropping it means that each
queue entry needs one marker bit and a lone marker never meets a marked
tail.

Memory BIST and the version state meet at the start and end of a test. A start
holds both ready outputs low, and the test waits until the queue, every marker
and the read pipeline are empty. When the test ends, or a reset stops it, every
valid bit, mask and pointer is cleared and ``BIST_STATUS`` reports it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Period
     - Frequency
     - Domain
   * - ``clk``
     - 941.2 ps
     - 1.0625 GHz
     - Everything but the AXI slave
   * - ``ctrl_clk``
     - 1,882.4 ps
     - 531.25 MHz
     - AXI4-Lite slave and its registers

Both clocks come from one source with their rising edges aligned, so the paths
between them are timed as synchronous and no synchroniser is used. The two
ports have separate trees. After clock tree synthesis the ``ctrl_clk`` root is
delayed to within 30 ps of the mean ``clk`` latency at the slow and fast
corners.

At the block's pins the two clocks may differ by up to 30 ps in either
direction. The integration notes make this a requirement on the top level, and
the functional SDC adds 30 ps to the setup and hold uncertainty of every path
between the clocks, in both directions. Those paths are timed with 58 ps of
setup and 38 ps of hold uncertainty, and all other paths with 28 ps and 8 ps.

An event that crosses between the clocks is either a level or acts only at a
``clk`` edge that is aligned with a ``ctrl_clk`` edge, so that no pulse is lost
or counted twice. The phase is found from a flop on ``ctrl_clk`` that toggles
at every edge. Compared with its value at the previous ``clk`` edge, it tells
the ``clk`` side which cycle ends with an aligned edge. Sticky status bits are
set on the ``clk`` side.

Setup and hold are checked at every corner in every mode. Setup binds at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - ``func``
     - Both clocks at their functional periods, ``scan_en`` at 0
   * - ``shift``
     - Both clocks at 10 ns (100 MHz), ``scan_en`` at 1

There is no capture mode in sign-off. The flow's own SDC leaves ``scan_en``
free, so that shift paths between differently gated branches get hold repair.
OpenSTA passes no edge through an ICG whose test enable is held at 1, so
holding it in the flow would leave those paths untimed.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk``
domain. Each asserts asynchronously and is released through its own
``svm_reset_sync`` on its own clock, which has three outputs:

- ``released`` is the second of two flops with an asynchronous clear. It falls
  with the port and rises at the second edge after the port rises. It only
  gates the ready and valid outputs of its domain.
- ``sampled`` is ``released`` as seen by a plain flop at the last edge. This
  flop is the only one that samples ``released``.
- ``reset`` (active high) comes from that flop and one more on the same clock.
  It rises at the second edge after ``released`` falls and falls at the second
  edge after ``released`` rises. It is the synchronous reset of every other
  flop of the domain and the only reset signal sent to the other domain.

The asynchronous output never reaches a flop's data input or a clock gate's
enable, in either domain. An assertion just before an edge could otherwise be
seen by one flop of a handshake and missed by the next (design review, section
Second reading, R1). Each handshake is therefore taken inside from its ready
or valid register alone, so every flop and clock gate of a transfer sees one
value of it, and ``drained`` reads the ready registers too.

Between the assertion and the edge at which ``reset`` clears the domain, a
transfer can be taken inside that the port no longer showed. In the ``clk``
domain it is dropped with everything else in flight. In the AXI slave a write
that executes once ``sampled`` is low makes no request to the core, so it
neither starts BIST nor clears an ``INCOMPLETE`` bit. A write that executes
while ``sampled`` is still high had its handshakes at or before the edge at
which the flop missed the assertion. The ready output's path to the master's
capture is far longer than the synchroniser's own input path, so the master
saw that handshake as well.

Only the first two flops of each synchroniser have an asynchronous clear,
because ASAP7 has no scan flop with one. Every other flop resets synchronously
or has no reset. Every clock gate's enable is ORed with its domain's
``reset``, so the synchronous reset reaches flops behind a closed gate and an
unknown enable cannot hold a gate shut through reset.

The ready outputs (``in_ready``, ``rd_req_ready``, ``axi_awready``,
``axi_wready``, ``axi_arready``) and the valid outputs (``rd_rsp_valid``,
``axi_bvalid``, ``axi_rvalid``) are ANDed with ``released``, so they fall as
soon as their reset asserts and no transfer is taken or given at the reset
edge. After release they rise only once ``reset`` has fallen, which is after
the fourth edge of the domain's clock, and the ready registers set on the
fifth. That is within the 6 ``clk`` cycles and the 5 ``ctrl_clk`` cycles that
the interface specification states.

The minimum lengths cover the synchroniser, the clock gates and the hand-over
to the other domain:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - ``rst_n`` (``clk`` cycles)
     - ``ctrl_rst_n`` (``ctrl_clk`` cycles)
   * - Port falls until ``reset`` is high
     - 2
     - 2
   * - First clearing edge, through the clock gate
     - 1
     - 1
   * - Other domain samples ``reset`` (the AXI slave at an aligned edge)
     - 2
     - 0
   * - Sum
     - 5
     - 3
   * - Minimum length stated
     - 8
     - 4

Both stated lengths are 7.5 ns, so one reset pulse of that length serves both
ports. Every pipeline valid bit and every handshake register carries the
synchronous reset, so one clearing edge empties the pipelines.

A reset of one domain alone has these effects, as the interface specification
(section Resets) states them at the ports:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - In-flight rows and reads are dropped without response. Every quad
       becomes invalid, masks and pointers are cleared, a running BIST stops
       with ``CLEARED`` set. AXI accesses to core registers complete with
       SLVERR. The ``ctrl_clk`` registers keep their values.
   * - ``ctrl_rst_n`` alone
     - 4 ``ctrl_clk`` cycles
     - The AXI slave returns to idle, an access in progress is dropped and
       ``SCRATCH`` is cleared. The core keeps running, a running BIST goes on
       and stored data is kept.
   * - Both
     - The longer of the two
     - Both of the above

The reset ports are asynchronous. Their paths to the synchronisers' clear pins
and on to the ready and valid outputs are bounded in the functional SDC by a
maximum delay without a hold check. These are the only planned timing
exceptions of mode ``func``.

Port budgets
------------

A budget is the part of the cycle used outside the block, counted from the mean
clock arrival at the block's port registers. What is left inside is the period
less the budget and the setup uncertainty, less about 5% for OCV:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Ports
     - Clock
     - Budget
     - Period - budget - 28 ps
     - After 5% OCV
   * - ``in_*``, ``rd_req_*`` in, ``in_ready`` and ``rd_req_ready`` out
     - ``clk``
     - 380 ps
     - 533 ps
     - about 506 ps
   * - ``rd_rsp_*`` out
     - ``clk``
     - 420 ps
     - 493 ps
     - about 468 ps
   * - ``slot_strobe`` in
     - ``clk``
     - 470 ps
     - 443 ps
     - about 421 ps
   * - ``axi_*`` both ways
     - ``ctrl_clk``
     - 850 ps
     - 1,004 ps
     - about 954 ps

Every port on ``clk`` meets a register at the block's edge with at most a
buffer and, for the ready and valid outputs, the AND with ``released``. Port
registers are kept close to the mean clock arrival, because sign-off checks
their skew.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that standard cells and macros fill 46% of it after the
first synthesis, with a height of 1.3 times its width. The cell area is
estimated from the register count of the units:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Group
     - Flops
     - Main logic
   * - Ingest register
     - 1,160
     -
   * - Normaliser
     - 1,170
     - 64 sign counters, 64 shifters
   * - Write queue, 4 x 1,040 bits
     - 4,160
     - 4:1 read multiplexer
   * - Write data and addresses in the channels
     - 1,104
     - BIST multiplexers
   * - Capture, carry and output registers
     - 3,110
     - 3 x 1,024 butterfly multiplexers
   * - Exponent store
     - 1,024
     - 8 x 4-bit selection of 128
   * - Write rotation
     -
     - 3 x 1,024 butterfly multiplexers
   * - Issue, version, arbiter, AXI, BIST
     - about 500
     -
   * - Total
     - about 12,200
     - about 26,000 other cells

At 0.29 um2 for a flop (``DFFHQNx1``) and about 0.11 um2 for another cell,
the cells take about 12,200 x 0.29 + 26,000 x 0.11 = 6,400 um2, or 6,500 um2
with rounding. The eight macros take 8 x 16.72 x 84 = 11,236 um2. The core is
then (6,500 + 11,236) / 0.46 = 38,560 um2, and with a height of 1.3 times the
width it is about 172 um wide and 224 um tall. The die adds 2 um on every side
(176 x 228 um). The floorplan script snaps both to the row and site grid, and
the outline is fixed at RTL freeze.

As built, the first synthesis at 16 normaliser lanes gave more cells than this
estimate (about 61,000, of which 57,000 are not buffers or ties, in run
place-16), and the flow sizes the core from the synthesised area at 46%. The
core is 180.52 x 234.36 um (42,307 um2) and the die 184.61 x 238.79 um
(44,082 um2), 1.30 times taller than wide (run stitch). The macro rows keep
the sizes below and stand 4.26 um further east, so the west and east
regions are each about 4.3 um wider than the table gives, and the macros'
lower edges lie at y = 52.66 um and 144.48 um on the die.

Scan replaces each flop by ``SDFHx1`` (0.3645 um2), which adds about
12,200 x 0.073 = 890 um2 and brings the start to about 48%. Hold buffers at
the macro inputs, the clock tree and repair add the rest of the estimated
50,000 cells.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros are 16.72 x 84 um, with all signal pins on one long edge on M4 at
0.288 um pitch (``rd_out`` in the lower 37 um, ``wd_in`` above it, address and
controls at the top). They stand in two rows of four. In each row they form
two facing pairs, the western macro of each pair mirrored, so that each pair
shares one vertical pin channel. A channel holds its two banks' address,
enable, write-data and capture registers and the first read butterfly stage.

The channel width comes from the densest cell row, at the write-data pins.
There each pin row holds, for each of the two banks, a write-data scan flop
(1.35 um), a BIST multiplexer (0.49 um) and about five ``BUFx2`` for the
50 ps hold that the macro asks (1.35 um), or about 6.4 um for the pair. A
15 um channel less two 2 um halos leaves 11 um of rows, so it is about 58%
full there. A 12 um channel would be about 80% full (the design review,
section Minor findings, estimated 69 to 75%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Element (west to east)
     - Width
     - x in the core
   * - West region
     - 35.56 um
     - 0 to 35.56
   * - Bank ``b[1:0] = 0``, mirrored, pins east
     - 16.72 um
     - 35.56 to 52.28
   * - Channel
     - 15 um
     - 52.28 to 67.28
   * - Bank ``b[1:0] = 1``, pins west
     - 16.72 um
     - 67.28 to 84.00
   * - Back-to-back gap, closed by the halos
     - 4 um
     - 84.00 to 88.00
   * - Bank ``b[1:0] = 2``, mirrored, pins east
     - 16.72 um
     - 88.00 to 104.72
   * - Channel
     - 15 um
     - 104.72 to 119.72
   * - Bank ``b[1:0] = 3``, pins west
     - 16.72 um
     - 119.72 to 136.44
   * - East region
     - 35.56 um
     - 136.44 to 172

A macro row is 4 x 16.72 + 2 x 15 + 4 = 100.88 um wide. The lower row
(``b[2] = 0``) stands from y = 40 to 124 um and the upper row from 132 to
216 um, over a south strip 40 um tall. The 8 um between the rows and the 8 um
above the upper row hold full-width cell rows. Halos are 2 um, so the 4 um gap
between back-to-back macros holds no row, and no row beside a macro is too
short for a tap. Macros sit on the placement grid.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 38 20

   * - Region
     - Size
     - Content
     - Estimated fill
   * - West
     - 35.6 x 224 um
     - Ingest, normaliser, queue, the whole write rotation
     - about 50%
   * - Channels
     - 4 x 15 x 84 um
     - Bank registers, BIST multiplexers, hold buffers, first read stage
     - about 30%, 58% at the write-data pins
   * - East
     - 35.6 x 224 um
     - Request register, arbiter, carry and output registers, read stages
       on key bits 1 and 2, exponent store
     - about 25%
   * - South strip
     - 101 x 40 um
     - AXI slave, BIST, versioning, strobe logic, reset synchronisers
     - about 10%

The fills count scan flops and hold buffers. Rotation stages that would
exchange data between channels or between rows inside the macro area are not
allowed.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 42 12 32

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``in_*``
     - 1,161
     - M4 and M6 alternately, 0.19 um apart on average, in bit order from
       south to north
   * - East
     - ``rd_req_*``, ``rd_rsp_*``
     - 1,076
     - M4 and M6 alternately, response lanes in order from south to north,
       request pins in the middle
   * - South
     - AXI, ``slot_strobe``, clocks, resets, scan
     - 136
     - M5, clocks and resets near the middle of the strip

Alternating the layers puts pins of one layer about 0.38 um apart, eight M4
tracks or six M6 tracks.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry only power. One vertical M7 track in
three is reserved over the whole outline for the top level's buses, by routing
obstructions that the power grid respects too. At the 0.064 um pitch the
outline has about 2,690 M7 tracks, of which about 900 are reserved. Between two
reserved tracks only minimum-width M7 wires fit.

Over a macro, M1 to M4 are blocked and M5 and M7 run north-south, so M6 is the
only layer that crosses a macro row east-west. We recompute its budget for one
macro row:

- 84 um at 0.064 um pitch gives 1,312 M6 tracks.
- Over the macro rows the M6 straps are VDD and VSS pairs of 0.288 um at
  8.64 um pitch, twice the pitch used elsewhere. About 10 pairs, each taking
  about 12 tracks with its spacing, use about 120 tracks and leave 1,190.
- The global router derates every layer by 25%, which leaves about 890 usable
  tracks.
- At any point along the row 512 data nets cross. Over the inner macros they
  are the write data for the eastern channel and the read data from the
  western one, over the western outer macro the write data of both channels,
  and over the eastern outer macro the read data of both. With about 40
  address, enable and exponent nets the demand is about 550 nets, or 62% of
  the usable tracks.
- With straps at the 4.32 um pitch used elsewhere the demand would be about
  69%. We keep the sparser straps over the macro rows for that reason.

Power grid
----------

The bumps lie on a 50 um grid with VDD and VSS alternating in a checkerboard,
so each rail has one bump per 5,000 um2. Each bump lands on a 20 um square pad
above M9, and every M9 strap of its rail under the pad is a feed point in
sign-off (``power.sources``). The integration notes state the pad and its
position as requirements on the top level. The grid assumes bump centres at
x = 17.30 + 50i um and y = 19.39 + 50j um from the die's lower-left corner
(i = 0 to 3, j = 0 to 4), with VDD where i + j is even, so 10 bumps for each
rail lie over the die.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - Follow-pin rails of the standard-cell rows
   * - M5
     - Vertical straps of 0.12 um over the whole core at 2.16 um pitch for
       each rail, and at 1.08 um over every macro, since only M5 crosses the
       macros' horizontal M4 supply pins
   * - M6
     - Horizontal pairs of 0.288 um, at 4.32 um pitch over the cell areas
       and 8.64 um over the macro rows
   * - M7
     - No straps. Stacked cuts between M6 and M8 on free M7 tracks
   * - M8
     - Horizontal straps of 1.8 um over M6 straps, at 8.64 um pitch for
       each rail. A single V7 cut from below may not land on M8 of 1.805 um
       or more
   * - M9
     - Vertical straps of 2.0 um, the PDK's largest width, VDD and VSS
       alternating every 3.125 um, so that three straps of each rail lie
       under every pad of that rail

The first grid had 1.6 um straps on M8 and M9, with M9 alternating every
5 um. With the full-load workload that reads every user it dropped 2.48% on
VDD on the layout of run ``close``, and M9 and M8 held most of the drop
(runs, Static drop by layer), so both were widened.

Drop budget
~~~~~~~~~~~

The limit is 3% per rail at 1.25 times full-load power. Sign-off runs at
full-load power, so the limit there is 3% / 1.25 = 2.4%. At the typical corner
(0.70 V) that is 16.8 mV for each rail. The bumps land on the block's own M9
straps, so only the pad and its cuts lie between bump and block, and the whole
limit stands at this level.

Full load is a read every cycle with writes at the peak rate, with 5 mW for
each enabled macro. The macros draw 40 mW and the cells were planned at
about 20 mW, about 60 mW in all; the final netlist of run ``slew-eco`` reads
28.9 mW of cells and 68.9 mW in all (Power of svm_slice). A macro row with its channels (101 x 84 um, four macros) draws
about 2.4 W/mm2, which is 3.4 mA per 1,000 um2 for each rail at 0.70 V. One
bump of a rail over a macro row then supplies 5,000 um2 x 3.4 mA / 1,000 um2
= 17 mA.

The drop for a macro row, roughly and per rail:

- In the first grid, M9 and M8 act as one mesh with about 2.3 ohm a square
  (0.4 ohm a square metal, 1.6 um straps at 10 um and 8.64 um pitch).
  Spreading 17 mA from a pad of 11.3 um equivalent radius over a circle of
  39.9 um (5,000 um2) drops
  17 mA x 2.3 ohm / 2 pi x (ln(39.9 / 11.3) - 0.46), about 5 mV.
- Each M8 and M6 strap pair over a macro row carries about 3 mA, through
  stacks (two cuts of 8.2 ohm in V6 and in V7) every 2.16 um, about 47 in
  parallel, which drops about 0.5 mV.
- V5 (about 300 cuts of 11.8 ohm for each macro and rail), the M5 straps
  between M6 straps 8.64 um apart and V4 to the M4 pins drop about 0.5 mV for
  the 7.1 mA of one macro.
- The follow-pin rails of the channel cells add about 1 mV.

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Layers
     - Path
     - Estimate
     - Budget
   * - M9, M8, V8
     - Pad to the area that one bump serves
     - 5 mV
     - 10.0 mV
   * - V7, M7, V6
     - Stacks from M8 to M6
     - 0.5 mV
     - 2.0 mV
   * - M6
     - Along straps between stacks
     - 0.1 mV
     - 1.0 mV
   * - V5, M5, V4
     - M6 to the macros' M4 supply pins
     - 0.5 mV
     - 2.0 mV
   * - M1, M2
     - Cell rails in the channels
     - 1 mV
     - 1.8 mV
   * - Total
     -
     - about 7 mV (1.0%)
     - 16.8 mV (2.4%)

The sign-off command's notes on this PDK (closing, section asap7 at 20,000
cells and more) give a case of a 16 um pad at 1.6 W/mm2 with 1.3%, which
scales to about 2.0% at 2.4 W/mm2, twice the estimate above. We therefore give
most of the budget to M8 and M9, and the first placed database decides. With
one feed point per bump instead of a pad, the same case scales to about 4%,
which is why the pad is a requirement.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Workload
     - Traffic
     - Target (standard-cell power)
   * - Full load
     - A read every cycle, rows at the peak rate
     - Reference, about 20 mW
   * - Idle
     - Clocks running, no traffic
     - At most 15% of full load
   * - Two users
     - Row reads every cycle under one two-user mask, rows at the peak rate
       with the other six users zero
     - At most 40% of full load

The full-load and two-user runs write and commit all eight quads before their
measured windows open, because a read of a quad that has not committed enables
no macro. Each cycle of the full-load window then issues a read of all users or
a row write, and either one enables all eight macros.

Both sides of each target are standard-cell power from the final netlist with
the testbench's activity, measured by the project's own script. The power
report also gives totals with the macros, marked as estimates because they
rest on the abstract model.

Each register bank has its own clock gate on the root clock: ingest data,
normaliser data per user, write-queue data per entry and bank, write data and
capture per bank, carry and output registers per lane, and the exponent store
per group of 16 entries (one quad of one copy). Where a unit's enable covers
several banks, it is ANDed into each bank's enable rather than placed in a
gate of its own, because nested gates left the first clock tree with 250 ps of
spread between the gated branches and a 270 ps gap between a unit gate's clock
pin and its registers, which failed the gating checks by 110 ps (run
cts-nested). Every gate's test enable is ``scan_en`` and every enable is ORed
with its domain's reset. Lane gating makes read power follow the user mask,
which is what the two-user target needs. A macro has ``ce_in`` low in every
cycle without an access, and a masked lane's bank is not enabled.

The write path carries a zero flag for each user slice, taken at the ingest
registers from the port data (144 bits a user) and set only when the slice
is all zero. It is rotated with the data into bank order. The ingest data
itself stays on one gate, because an OR tree from the port into per-user gate
enables would not meet the gating check. A slice register that holds zero
and takes zero is not clocked, and one that holds other data is clocked once
to take the zero. The six zero users of the two-user workload therefore cost
little register clocking on the write path. None of this is visible at the
ports.

The read path and the normaliser also hold the selects that lanes share,
because a select that follows every read makes its multiplexers switch for
masked lanes too. Each butterfly position of the read rotation has its own
copy of its bit of the key ``k``, loaded at the edge that loads the key into
the stage, and only when the lane that the position reaches is enabled:

- position ``j`` of the stage on key bit 0 for lane ``j ^ {k[2:1], 0}``,
  which carry position ``j`` serves
- position ``m`` of the stage on key bit 1 for lane ``m ^ {k[2], 0, 0}``
- position ``l`` of the stage on key bit 2 for lane ``l``

The exponent store loads the group select of entry ``i`` only for a column
read with lane ``i`` enabled or a row read of an antenna with
``a[2:0] = i``, so a row read changes the select of one of the eight entry
multiplexers. At 16 lanes the normaliser turns each group of four lanes to a
user of the pass only when that user's output register loads, so the lanes
of zero users hold still. A held select reaches only a lane that is zeroed
at the output or a register that is not clocked, so the ports see no
difference. The rotation and exponent select copies have no reset, since
each is loaded by the read that uses it.

LVT cells are unrestricted and SLVT cells are at most 25% of the cells, for
the leakage budget of the radio unit.

Test
----

The design has full scan in 16 chains. The ``ctrl_clk`` flops (about 150) form
chain 0 and the ``clk`` flops (about 12,100) are balanced over chains 1 to 15,
about 810 each. No chain mixes clocks, so no lockup latch is needed. The first
two flops of each reset synchroniser stay off the chains, since no scan flop
has an asynchronous clear, and no chain ends on one. ``SDFHx1`` has only an
inverted output, so chains may invert, and the shift simulation allows for it.
The chains are stitched by location after placement, and the RTL has the scan
ports with ``scan_out`` tied low.

Memory BIST runs March C- (10 operations a word, 2,560 cycles or 2.4 us) on
all eight macros in parallel at speed. It reaches each macro through the
multiplexer in front of the bank's address, enable and write-data registers,
so it exercises the functional registers and pins. It is started and read
through the AXI registers (``BIST_CONTROL``, ``BIST_STATUS``), and its drain
and clearing rules are those of the Versioning section.

The project's own macro model overwrites on a write, drives unknown values on
``rd_out`` after a cycle without ``ce_in``, and takes a stuck bit from a
plusarg, so a testbench run sees BIST fail.

Verification
------------

This specification, the interface specification and a bit-exact Python
reference model come first. Two small Murphi models check the versioning
protocol (rows, strobes, reads and the queue) and the arbitration pipeline
cycle by cycle before that RTL is written. They are cut to the smallest size
at which rows, strobes and reads collide, and every counterexample becomes a
testbench case. ``make model`` runs them outside CI.

The self-checking testbench is written from the interface specification and
compares every response with the model. It has these runs, under 40 s
together:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``test=workload``
     - All quads committed first, then rows at the peak rate with strobes, a
       request every cycle, row and column reads, each of which must find its
       quad committed. Prints ``FIGURE min_reads_per_8_cycles`` (fewest reads
       in any 8-cycle window) and ``FIGURE read_latency_cycles``, and gives
       the full-load activity
   * - ``test=idle``
     - Clocks running without traffic, for the idle power
   * - ``test=two_user``
     - The two-user workload of the Power section
   * - ``test=random``
     - Rows in bursts, random reads, masks and strobes, full-scale and zero
       rows for the normaliser, rows with users zeroed at random and one user
       swinging between zero and full scale, and reads of one target under a
       new mask on every read
   * - ``test=versioning``
     - Commits at every boundary, strobes close together, incomplete quads,
       reads around each commit, ``rd_rsp_commit``
   * - ``test=resets``
     - Each reset alone and both, at the minimum length, in mid-traffic, in
       each phase of the 2:1 clock relation during AXI accesses, during BIST,
       and an access in the first cycle after each release
   * - ``test=bist``
     - BIST started under full traffic, drain, pass, quads cleared
   * - ``test=bist_fault``
     - A stuck bit in one bank, ``BANK_FAIL`` and ``FAIL``
   * - ``test=axi``
     - Every register, every SLVERR case, address and data in either order,
       simultaneous read and write

The runs are repeated on the synthesised and final netlists from random starts.
Project scripts add a four-state reset run in Icarus, in which no control
output is unknown after reset, a shift simulation through every chain, and the
power and Vt figures. On the layout, the congestion map of the first placement
checks the M6 budget, and the static drop of the first placed database checks
the grid. The design review lists the run that covers each finding.
