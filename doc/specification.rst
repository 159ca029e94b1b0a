Grassquit-EIS specification
===========================

Grassquit-EIS warps each camera frame by a gyro-derived mesh, so that the
output is stabilized and free of rolling-shutter skew. It reads the source
frame (P010, 10-bit 4:2:0) over a 256-bit AXI4 read port and sends the warped
frame to the write DMA as four 16-bit sample streams, one per lane. It runs at
1.0 GHz and carries 8K60, which is 7680 x 4320 x 1.5 x 60 = 2.986 Gsample/s.
The four lanes together therefore deliver 2.986 samples per cycle, and each
lane is busy 74.7% of its cycles.

The design has two levels. The top, ``grassquit_eis``, holds the register ring
node, the register file, the mesh evaluator, the mesh interpolator, the fill
engine and the fill bus. The lane, ``eis_lane``, is a hardened partition that
is laid out once and placed four times (``u_lane0`` to ``u_lane3``). Every
port, register and packet format that you can observe from outside is given
in the Grassquit-EIS interface description, together with the outcome of each
request that can meet another on one address or resource.

Frame walk
----------

Firmware integrates the gyro and writes one homography keyframe for every 32
sensor rows, so the mesh follows the rolling shutter. The warper consumes the
keyframes in the order they are written. For each vertex row it evaluates the
mesh, and the interpolator then walks the frame one band at a time. A band is
the 32 luma rows between two vertex rows, followed by the 16 chroma rows that
belong to them.

Each lane owns one quarter of the frame width. Within a band a lane walks its
stripes of 64 samples from left to right, first its luma segments and then its
chroma segments. A segment is one stripe of one band in one plane (64 x 32
luma samples, or 32 UV pairs x 16 rows of chroma), and it is walked in raster
order. Neighbouring segments of one lane share a column of source tiles, so
the lane's cache keeps it from one segment to the next.

Each keyframe carries a frame parity bit. The bit follows the keyframe into
its vertex row and from there into every coordinate, hint, tile request and
cache tag, and it selects one of two copies of the frame registers. One lane
can therefore finish frame N while another starts frame N+1, and a tile of
one frame never hits for the other.

Frame geometry
~~~~~~~~~~~~~~

The frame registers set the geometry in stripes per lane ``S`` (1 to 30) and
bands ``B`` (1 to 135). 8K is S = 30, B = 135.

============================  ==========================  ======================
quantity                      luma plane                  each chroma component
============================  ==========================  ======================
width in samples ``Wp``       256 S (7680)                128 S (3840)
height in rows ``Hp``         32 B (4320)                 16 B (2160)
tile                          16 x 16 samples             8 x 16 samples
tile columns                  16 S (480)                  16 S (480)
tile rows                     2 B (270)                   B (135)
============================  ==========================  ======================

The chroma plane is stored interleaved (U0 V0 U1 V1 ...), so one chroma tile
row is 8 U and 8 V samples, 32 bytes, like a luma tile row. Row ``r`` of tile
(``tx``, ``ty``) of a plane is the 32 bytes at

    base + (16 ty + r) * stride + 32 tx

where base is the plane's base address and stride is in bytes. Sample ``i``
(0 to 15) of a 256-bit tile row is bits [16i+15:16i]. A P010 sample holds its
10-bit value in bits [15:6]. The design reads bits [15:6] and ignores [5:0].

Vertex rows and bands
~~~~~~~~~~~~~~~~~~~~~

Vertex row ``j`` (0 to B) sits at luma row 32j and has ``Nv = 8 S + 1``
vertices (241 at 8K), one every 32 luma columns, so vertex ``i`` sits at luma
column 32i. Band ``j`` (0 to B-1) covers luma rows 32j to 32j+31 and chroma
rows 16j to 16j+15, and it uses vertex rows j and j+1. Keyframe ``j`` of a
frame gives vertex row ``j``, so a frame has B+1 keyframes (136 at 8K).

Lane ``L`` owns global stripes ``g = S L + s`` for s = 0 to S-1. Stripe ``g``
covers luma columns 64g to 64g+63 and chroma UV pairs 32g to 32g+31, and it
lies across mesh cells 2g and 2g+1.

Each lane emits, for band j, its S luma segments and then its S chroma
segments, and ``sample_last`` marks the last sample of each segment. The exact
sample order is given in the interface description. It is fixed, so the write
DMA needs no address sideband.

Units
-----

=================  =======  ===================================================
unit               level    function
=================  =======  ===================================================
ring node          top      Claims ring packets addressed to the block and
                            crosses each access to the main clock domain.
register file      top      Frame registers (two copies), coefficient table,
                            keyframe ring pointers and credit, status and
                            counters.
keyframe stores    top      Hold the ring of 128 keyframes written by firmware.
mesh evaluator     top      Reads keyframe j and computes the vertices of row j
                            with the projective divide, into one of four
                            vertex-row stores.
mesh interpolator  top      Steps through each lane's segment by forward
                            differences and gives the lane one source
                            coordinate per cycle.
prefetcher         top      Hints each lane's next segment, one tile row at a
                            time.
fill engine        top      Takes tile requests, issues AXI reads, reorders the
                            responses in the staging buffer and sends each tile
                            to its lane.
fill bus           top      256 bits of tile-row data, the lane's line number,
                            row, last and one valid bit per lane.
tag store          lane     32 fully associative lines with their tags, states
                            and lock counts.
tag check          lane     Looks up the tiles of each window, chooses victims
                            and sends tile requests.
miss queue         lane     Holds coordinates in order behind outstanding
                            misses.
bank read          lane     Reads the 4x4 window from the eight banks in one
                            access, and writes fills.
bicubic filter     lane     Separable 4-tap filter with a 32-phase table,
                            rounding, clamp and P010 packing.
output buffer      lane     Holds every sample in flight after the queue.
=================  =======  ===================================================

A miss stops only the queue head, and once the queue is full it also stops the
tag check and the coordinate credits. No stage after the queue has a stall
input, because the output buffer has room for every sample that the queue
lets through. A stall therefore never has to reach every stage of the lane
within one cycle.

Mesh arithmetic
---------------

Projective divide
~~~~~~~~~~~~~~~~~

The keyframe fields h00 to h21 and their formats are given in the interface
description. For vertex ``i`` of row ``j``, with u = 32i and v = 32j (plain
integers), the evaluator computes:

::

    X = h00*u + h01*v + (h02 << 8)           // 24 fraction bits
    Y = h10*u + h11*v + (h12 << 8)
    W = h20*u + h21*v + (1 << 36)            // 36 fraction bits
    if W < (1 << 26): W = 1 << 26            // clamp, W >= 2^-10
    qx = floor(|X| * 2^28 / W)               // 16 fraction bits
    x  = sign(X) * min(qx, 2^31 - 1)
    (y likewise from Y)

All arithmetic is exact, with no intermediate rounding. ``floor`` is taken of
the non-negative quotient, so the result truncates toward zero. The vertex is
stored as one 64-bit word {y[31:0], x[31:0]}, both signed with 16 fraction
bits. The divider is iterative. One quotient bit per cycle is enough, because
a row of 241 vertices then takes under 20,000 cycles against a band of about
120,000.

Mesh interpolation
~~~~~~~~~~~~~~~~~~

Let V00 = V[j][c], V10 = V[j][c+1], V01 = V[j+1][c] and V11 = V[j+1][c+1] be
the four vertices of mesh cell ``c`` in band ``j``. The x and y parts are
interpolated alike.

For the luma sample at output (ox, oy) = (64g + col, 32j + row), with col 0 to
63 and row 0 to 31:

::

    c  = 2g + (col >> 5);  fx = col & 31;  fy = row
    P  = V00*(32-fx)*(32-fy) + V10*fx*(32-fy) + V01*(32-fx)*fy + V11*fx*fy
    s  = P >>> 10                            // arithmetic shift: floor

For the chroma sample at UV pair (cx, cy) = (32g + pair, 16j + row), with pair
0 to 31 and row 0 to 15, P010 siting puts the sample at luma position
(2cx, 2cy + 0.5):

::

    c  = 2g + (pair >> 4);  fx = 2*(pair & 15);  fy2 = 4*row + 1
    P  = V00*(32-fx)*(64-fy2) + V10*fx*(64-fy2) + V01*(32-fx)*fy2 + V11*fx*fy2
    Lx = Px >>> 11;  Ly = Py >>> 11          // source luma position, 16 fraction bits
    sx = Lx >>> 1;   sy = (Ly - 32768) >>> 1 // chroma-plane position

Both products are exact integers. The interpolator may step them by forward
differences, but it must give exactly these values.

Window and clamp
~~~~~~~~~~~~~~~~

For each axis, the window is found from the source position ``s`` (signed, 16
fraction bits) and the plane size ``N`` (Wp or Hp of the plane or component):

::

    i     = s >>> 16                         // integer part, floor
    phase = (s >> 11) & 31                   // 5-bit phase
    o     = i - 1                            // window origin
    b     = clamp(o, 0, N - 4)               // block origin, block lies in the plane
    d     = clamp(o - b, -3, 3)              // tap shift
    tap k (0..3) reads block position clamp(k + d, 0, 3)

Tap ``k`` thus reads plane position clamp(o + k, 0, N-1). A window at a frame
edge repeats the edge row or column, and no tile outside the plane is ever
requested. The coordinate that the top sends to a lane is, for each axis, the
21-bit field {d[2:0], phase[4:0], b[12:0]}.

Tile addressing in the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block (bx, by) covers rows by to by+3 and columns bx to bx+3 of its plane or
component. For rows, the tile row is ty = row >> 4, the tile-row offset is
r = row & 15 and the row bank is r & 3. For columns, the global 64-bit word is
gw = bx >> 2, and the block needs word gw and also word gw+1 when
(bx & 3) != 0.

=======  ====================  ==========================
plane    tile column of word   word index w in its tile row
=======  ====================  ==========================
luma     gw >> 2               gw & 3
chroma   gw >> 1               (gw & 1) + 2 comp (U 0, V 1)
=======  ====================  ==========================

The word goes to column-parity bank w & 1, which equals gw & 1. A bank address
is {line[4:0], r[3:2], w[1]}. The banks are numbered ``2 * rowbank + parity``.
A block touches one, two or four tiles, and it reads each of the eight banks
at most once, even where it crosses a tile edge.

Chroma tile rows are de-interleaved when the lane writes them. U samples 0 to
7 of the row go to words 0 and 1, and V samples 0 to 7 to words 2 and 3, in
order. A U or V window then reads like a luma window, and one chroma
coordinate yields one sample, U or V, as the output order requires. A tile row
is written in two cycles on its row-bank pair, words 0 and 1 first, then words
2 and 3 from a single 128-bit holding register. Consecutive rows of a tile go
to different row banks, so the lane accepts one row per cycle.

Bicubic filter
~~~~~~~~~~~~~~

The coefficient table has 32 phases. Register word ``p`` holds the four taps
of phase p as signed 8-bit values, tap 0 in bits [7:0] to tap 3 in bits
[31:24]. A unity filter sums to 64. With the block samples S[r][c] (10-bit,
unsigned), tap shifts dx, dy and phases px, py, the filter computes:

::

    tx_k = clamp(k + dx, 0, 3);  ty_k = clamp(k + dy, 0, 3)
    h[r] = sum_k  coef[px][k] * S[r][tx_k]             for r = 0..3 (exact)
    v    = sum_k  coef[py][k] * h[ty_k]                (exact)
    out  = clamp((v + 2048) >>> 12, 0, 1023)
    sample_data = {out[9:0], 6'b0}                     // P010

Lane pipeline
-------------

=====  =====================================================================
cycle  stage
=====  =====================================================================
1      coordinate input register
2      tag match on the block's tiles, victim choice, bank address select
3      miss queue (bypassed when empty and hit), bank address register
4      SRAM read
5      SRAM data (218 ps after the edge), window select
6-8    horizontal filter, four rows of four taps
9-11   vertical filter
12     round, clamp, pack into the output buffer, whose head is the lane's
       output register
=====  =====================================================================

The window origin arrives from the top, so the tile coordinates are bit
fields of it and the tag match fits in stage 2 together with the bank address
select.

Hit latency is measured in clock edges. A coordinate captured in the lane's
input register at edge E reaches the lane's sample output register at edge
E+11 (12 cycles), with the queue empty, no fill on the banks and the output
not held back. From the interpolator's launch register (edge E-1) to the top's
sample port register (edge E+12) it is 14 cycles, the architecture's limit.
Neither the coordinate link nor the sample link may therefore gain a register
stage.

Tag store and victim rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 32 lines holds a tag {frame parity, plane, tile x, tile y}, a
state (invalid, pending, valid), a lock count, a segment stamp and a stale
flag.

* A coordinate in the tag stage looks up its up to four tiles. If all are
  present (valid or pending), it takes one lock on each of their lines, stamps
  them with its segment number and moves on. A line already stamped
  ``cs + 1`` keeps that stamp, so a shared tile hinted for the next segment
  stays protected while the current segment still reads it. The lock is
  released when its
  bank read is issued. A coordinate held in the tag stage's result register or
  in the queue bypass is therefore counted too. Otherwise the coordinate
  allocates a victim line for the first missing tile, sends a demand fetch,
  and tries again next cycle.
* A line that is pending or locked is never a victim, and a line matched in
  the same cycle is never a victim. A stale line neither matches nor is a
  victim until its fill ends.
* Segment classes are judged against the segment number ``cs`` of the
  coordinate stream. A line stamped ``cs + 1`` (by a hint or a coordinate of
  the next segment) is protected. A demand miss may take it only when no other
  victim exists and it is valid and unlocked. A line stamped ``cs`` is live
  while its plane is the current one and its tile row is at least the current
  block's top tile row minus 1, and otherwise it is dead. Every other stamp is
  dead.
* Victims are taken in class order, invalid lines first, then dead lines, then
  (for demand misses only) protected lines, and last (for demand misses only)
  live lines. Within a class the lowest line index goes first. The last class
  keeps the lane from waiting for ever where every unlocked line is live, as a
  segment that touches more than 32 tiles does (a strong zoom-out). Evicting a
  live line costs a fetch again, never data, because locked lines stay.
* A hint takes the tag match in any cycle in which the coordinate there is
  absent or cannot advance. It takes the match ahead of the coordinate once it
  has waited ``HINT_WAIT`` (16) cycles. A hint that hits stamps its line with
  its segment number. A hint that misses and finds a free or dead victim
  allocates it and sends a prefetch fetch. A hint for segment ``cs + 2``
  waits until the coordinate stream reaches ``cs + 1``, so that its stamp is
  never judged dead on arrival.
* A hint that finds no victim gives up the tag match, keeps its credit,
  restarts its wait count and tries again later. It never takes priority over
  the coordinate twice in a row without progress, because the coordinate's
  progress is what frees lines.
* At the last window of a frame (the coordinate with ``coord_frame_end``),
  once its bank read has issued, every line of that frame parity is
  invalidated. A pending line is marked stale instead and becomes invalid when
  its fill ends. Every hint of that parity still waiting in the lane is retired
  unserved, with its credit, and a hint of that parity whose tag match or
  allocation falls in that cycle gives up, because its tile would outlive the
  invalidation. The top sends no hint of a frame after the frame's last
  coordinate. A tile of frame N thus never hits for frame N+2.

Miss queue
~~~~~~~~~~

The queue has ``MISS_QUEUE_DEPTH`` entries (4 to 16, set to 16). Coordinates
leave in order, each with its eight bank addresses. The head issues its bank
read when every line it names is valid, no fill writes any bank in that
cycle, and the output buffer has room for it. The depth is the parameter that
moves the lane's size most. Below 8 the lane loses the lookahead that keeps it
74.7% busy behind outstanding misses, and the block is then rated for 8K30
only. The first synthesis gave 23,700 cells a lane at depth 8 and 25,700 at
depth 16, so the depth is 16, the value nearest the planned 28,000 cells.

Fill engine
-----------

* Each lane has a request queue of ``FETCH_CREDITS`` entries. The lane sends a
  fetch only while it holds a credit, and the engine returns one when it takes
  the request out of the queue.
* Demand requests go ahead of prefetch ones. Within a class the lanes are
  served round robin.
* A taken request gets a staging slot (0 to 15) and sixteen single-beat AXI
  reads (ARLEN 0, ARSIZE 5, ARBURST INCR, ARCACHE 0011, ARPROT 000), with ARID
  equal to the slot, for tile rows 0 to 15 in order. The engine keeps each
  slot's lane and line and drives the line on the fill bus.
* Tiles are delivered on the fill bus in the order their slots were taken,
  each as 16 consecutive rows, 0 to 15, one row a cycle. A beat of the tile at
  the head of that order that arrives in order goes straight to the fill bus.
  Any other beat is written into the staging buffer at {slot, row} and read
  from it later.
* In the lane, words 0 and 1 of a fill row are written in the cycle after it
  arrives, and words 2 and 3 are held in the 128-bit register and written
  together with the next row's words 0 and 1 (which go to another row bank),
  or at once after row 15. A tile therefore blocks window reads for 17 cycles
  even when its rows arrive with gaps.
* RREADY comes from a skid register, so that a beat accepted in the cycle in
  which a staging read takes the port still has a place to go.
* An R beat whose slot has no read outstanding is dropped and counted. A beat
  with RRESP other than OKAY is delivered as data and counted.

Prefetcher
~~~~~~~~~~

For each lane, the prefetcher knows the segment that the interpolator is
walking (segment k, with its rows) and computes the next segment's tile
rectangle from the bounding box of its six vertices. The extremes of a
bilinear patch lie at its corners, so the box is exact. The box is widened by
the filter's reach (-1, +2) and clamped to the plane. The prefetcher hints
that rectangle one tile row at a time, top to bottom, and spreads the rows
over the current segment's walk. The next segment's tile row t is hinted once
the current walk's block top reaches tile row t of its own plane, and every
row is hinted by the current segment's last row. Where the next segment lies
in the other plane (at the change from luma to chroma and from one band's
chroma to the next band's luma), the current walk's rows say nothing about
its rows, so all of its rows are hinted at once. A segment whose walk begins
before all of its hints were sent, such as a band's first segment, gets the
rest at once, stamped for that segment, until the next segment begins or the
frame's last coordinate is sent. A hint for a segment of band j+1 is sent only
when band j+1 may start.

Hinting one tile row at a time keeps the cache within 32 lines. At identity a
luma segment's windows touch 6 x 4 = 24 tiles and the next segment brings 16
new ones, so hinting a whole segment at once would need 40 lines (42 at the
change from luma to chroma).

Band start and LEAD
~~~~~~~~~~~~~~~~~~~

Band j of a frame may start (coordinates and hints) when vertex rows j and
j+1 are evaluated and keyframe j + 1 + LEAD of that frame has been written, or
the frame's last keyframe has. Firmware writes keyframe k only when luma rows
0 to 32k - 1 and chroma rows 0 to 16k - 1 are in memory, so the warp never
reads a source row before it is written.

LEAD is derived from the deepest source row that band j can read. Its lowest
output row is 32(j+1) - 1. A downward vertical correction of up to D rows,
the filter's two rows below the sample and the rounding of up to 15 rows to a
whole tile take the lowest luma row read to 32(j+1) + D + 16. Chroma tiles are
16 chroma rows, which is 32 luma rows, so chroma adds up to 16 more luma rows.
Keyframe j + 1 + LEAD guarantees luma rows 0 to 32(j + 1 + LEAD) - 1 and
chroma rows 0 to 16(j + 1 + LEAD) - 1, so

    LEAD = ceil((D + 33) / 32)

covers both planes. At D = 64 rows, LEAD = 4, which is the reset value.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the tile cache protocol: one of the messages between
the lane and the fill engine, one of the lane pipeline cycle by cycle. Run
them with ``make model``. Their sizes, what they leave out and how to replay
each rule are in the models' own notes beside them.

The models settled these rules, which the sections above state:

* A stale line takes no part in the tag match until its fill ends. Without
  this, a prefetch still pending at frame N's end was matched by frame N+2.
* The frame-end invalidation retires every hint of that parity still waiting
  in the lane. Without this, a hint that found its victim only after the
  frame's end installed a tile that frame N+2 would hit.
* Locks are taken at the tag match (review R16). Locking only on entry to the
  queue let a hint take the line of a hit held in the result register.
* A hint that finds no victim yields the tag match and restarts its wait.
  Keeping its priority starved the coordinate, which the liveness check found.

The lane bench added one more. A demand miss may take a live line as its
last resort, since with every unlocked line live nothing else frees one.

Writing the models also fixed what the rules above had left open:

* A line that a miss or a hint allocates is stamped with its requester's
  segment.
* A hint may take the tag match when no coordinate is there, when the
  coordinate's result register is full, or when the coordinate misses with no
  fetch credit or no legal victim.
* Locks are released when the read issues, one edge before the banks are
  read. This is safe only because a new fill reaches the banks two or more
  cycles after its line is allocated.
* A coordinate credit returns when the coordinate leaves the lane's input
  buffer for the tag stage.

Memories
--------

=====================  ================  ======  ===================================
group                  macro             count   organisation
=====================  ================  ======  ===================================
lane tile cache        fakeram_256x64    32      8 per lane, 4 row banks x 2
                                                 column-parity banks, 32 tiles
fill staging buffer    fakeram7_256x256  1       16 tiles x 16 rows, addressed
                                                 {ARID, row}
vertex-row stores      fakeram_256x64    4       a ring of four vertex rows, 241
                                                 vertices of 64 bits each
keyframe stores        fakeram_256x64    2       one ring of 128 keyframes, 4 words
                                                 (256 bits) each, interleaved across
                                                 the two stores
=====================  ================  ======  ===================================

That is 39 macros. Each one sits behind a wrapper module (``eis_sram_256x64``
or ``eis_sram_256x256``). The kit's SRAM Liberty is typical only, so all SRAM
timing carries a 10% derate, and every figure that rests on it is an estimate.

A tile is 16 x 16 samples of one plane, held as 16-bit samples. Row r of a
tile goes to row bank r mod 4, and 64-bit word w of that row goes to the even
or odd column bank by w mod 2. A 4x4 window covers four consecutive rows, one
in each row bank, and at most two consecutive words per row, one in each
parity bank. Each bank is thus read once per window.

Fill writes have priority over window reads in the banks. Each macro has a
single port and a window reads all eight banks, so a window read waits while
any bank of the lane is written.

The staging buffer's single port carries both the AXI writes and the fill-bus
reads, two accesses for a staged beat. Beats of the head tile that arrive in
order bypass it (see Sizes and margins).

Vertex rows are evaluated in order into slots j mod 4. A slot is reused only
after its row is retired, that is when every lane has finished band j (and,
for a frame's last row B, band B-1). A lane can therefore run at most two
bands ahead of the slowest lane, counting the step from one frame to the
next as one band.

The keyframe ring is written by firmware through the ring and read by the
mesh evaluator. A keyframe becomes visible to the evaluator only when its last
word is written. Its slot is freed when every lane has finished the band that
uses it, and the row tracker retires bands strictly in order, so slots are
freed in the order they were written. A frame's last band frees the frame's
last keyframe, which tells firmware that frame copy p and its buffer are free
again. That band is therefore retired only when the frame is drained: every
lane has sent the frame's last sample, every hint of the frame has been
served or dropped, and no fetch queue or fill slot holds a tile request of
the frame. Each lane's share is followed at the top from the walker's
coordinates, the prefetcher's hints and their credits, and the lane's
``sample_last``. A tile request counts until its last row is on the fill bus.

Clocks, resets and modes
------------------------

======  ==============  ===========  ===========
clock   port            func         shift
======  ==============  ===========  ===========
main    ``clk``         1.0 ns       10 ns
ring    ``ring_clk``    10 ns        10 ns
======  ==============  ===========  ===========

The ring clock is asynchronous to the main clock in both modes. The two
domains meet only in the ring node.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. The synchronizer's output feeds a three-stage pipeline to each
lane and an equal three-stage pipeline to the top's own logic, so every lane
leaves reset in the same cycle as the top. The synchronizer's output, before
the pipeline, gates ARVALID and RREADY, so both fall as soon as rst_n falls.
``rst_n`` is also the AXI port's ARESETn.

``ring_rst_n`` is synchronous to ring_clk. The ring master releases it for the
whole ring at once, and a ring packet has no ready, so the ring node takes a
packet in the first ring cycle after ring_rst_n is sampled high. A two-flop
reset synchronizer there would lose the packets of the first two or three ring
cycles.

Every other register uses its domain's reset synchronously, because no ASAP7
scan flop has an asynchronous reset. The clock-gate wrapper ORs the domain's
reset into the enable, so that every gated register is clocked while reset is
held. In shift mode (scan_mode = 1) the reset synchronizer outputs are
bypassed by rst_n and ring_rst_n, so the tester controls reset.

While a domain is in reset, none of its ports accepts a transfer. The outcome
of a reset for each kind of transfer in flight is given in the interface
description.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

============  ================================================  ===================
reset         minimum low time, both clocks running             what it must clear
============  ================================================  ===================
rst_n         64 clk cycles and 4 ring_clk cycles               synchronizer and
                                                                pipelines, ring
                                                                handshake
ring_rst_n    2 ring_clk cycles                                 ring node, ring
                                                                queues
============  ================================================  ===================

The main domain alone needs only a few clk cycles, because the synchronizer
and the pipelines carry the reset to every register. The 4 ring_clk cycles let the ring node
see the main reset through its own two-flop synchronizer and drop a handshake
in progress before the main side leaves reset. Without that, the main side
would see the old request again after reset and perform it a second time.
At the nominal clock ratio 4 ring_clk cycles are 40 clk cycles, and 64 leaves
margin for clock variation.

Each reset alone
~~~~~~~~~~~~~~~~

A main reset alone clears the whole main domain. Every register returns to
its reset value, the coefficient table and both frame copies included, the
keyframe ring and the vertex rows are emptied, every tag line becomes invalid
and every credit returns to its full count. The ring domain keeps running. The
ring node keeps passing packets for other nodes with one ring cycle of delay,
answers requests for this block with an error of status RESET while it sees
the main domain in reset, and answers the requests already queued the same
way. Requests that reach the node from the fifth ring_clk edge after rst_n
rises are performed.

A ring reset alone clears the ring node, its request and response queues and
its handshake request. The main domain keeps walking and keeps every register.
An access whose handshake was in progress either takes effect whole or does
not take effect at all, and it gets no response. The main side finishes its
half of the handshake on its own when it sees the request fall.

Modes
~~~~~

=======  ===========  =============  ==========================================
mode     ``scan_en``  ``scan_mode``  use
=======  ===========  =============  ==========================================
func     0            0              normal operation
shift    1            1              scan shift at 100 MHz on both clocks
=======  ===========  =============  ==========================================

Clock gates are ICG cells behind the ``eis_clock_gate`` wrapper, with the test
enable driven by scan_en.

Synthesis can also turn the top's register enables into clock gates (ICG
cells, ``tools/synth.tcl``), which is switched off in this release because
the placed top of its run T51 fails the floorplan check (runs/T49.rst). With
it on, each set of 32 or more register bits that share an enable on the main
clock gets a gate in place of its enable multiplexers. The RTL is unchanged:
its registers keep their enables as written, and the sign-off RTL and
equivalence checks compare the gated netlist with that RTL. Left ungated are the registers behind a gate of the RTL, the walkers'
coordinate, clamp and axis position registers and the dividers' working
registers, whose enables are on in 49 to 90% of the workload's cycles, and the
ring node, on the 100 MHz ring clock (runs/T49.rst). Synthesis ties the
inferred gates' test enables low; the scan swap joins each of them to
``scan_en``, so that in shift mode every gate is open and every register
shifts.

Ring node
---------

Requests for this node (node id ``RING_NODE_ID``, 8'h10) are taken off the
ring into an 8-entry request queue in the ring domain, and the slot they held
leaves the node empty. Other packets pass with one ring cycle of delay. The
queue's head crosses to the main domain by a four-phase request/acknowledge
handshake. Its request data is held stable in a ring-domain register while
the request is high, and each side synchronizes the other's level with two
flops. The main side performs the access and returns the read data with its
acknowledge. Responses wait in a 4-entry queue in the ring domain and go out
in the next empty ring slot. Ring packets never wait:

* A request that finds the request queue full is answered in its own slot by
  an error response with status BUSY.
* While the ring node sees the main domain in reset (through a two-flop
  synchronizer of the main reset), requests are answered at once with an
  error response with status RESET, and a handshake in progress is abandoned
  with the same response. Such a write may or may not have taken effect.
* A handshake starts only with a free place in the response queue, so it can
  always be abandoned at once, before the main side leaves reset. The
  requests that were queued when the node saw the reset are answered RESET
  from the queue's head, also after the reset has ended, and no handshake
  starts until they all have been.
* A ring reset empties both queues and drops the request level. An access in
  flight may or may not take effect and gets no response.

The main side captures the request data when it sees the request rise, at
most three clk cycles after it rose. A ring reset can change that data only
at the next ring_clk edge, ten clk cycles later, so an access always uses
whole data.

Scan
----

The design has full scan. Every flop is on a chain except the synchronizers'
first stages and the flops of the reset synchronizers. A chain holds at most
1,000 flops and never mixes clock domains.

=======================  ==========  ============  ========================
level                    chains      ports         flops at most
=======================  ==========  ============  ========================
each lane                8           ``scan_in``   8,000
                                     [8L+7:8L]
top, main domain         15          32 to 46      15,000
top, ring domain         1           47            1,000
=======================  ==========  ============  ========================

The lane's chains are stitched after placement, so its RTL ties ``scan_out``
low. The ring domain holds the request and response queues, the handshake
register and the ring port registers, an estimated 850 flops, so it fits one
chain with a small margin.

Floorplan
---------

The ISP leaves a strip of about 5:1, with the temporal noise-reduction block
on the north and the output scaler on the south. The data flows from west to
east, and the floorplan follows it.

* The west end holds the top's own region. The AXI registers sit at the west
  edge with the staging buffer beside them, then the fill engine with its
  fetch queues, the mesh evaluator, the row tracker and the six mesh and
  keyframe stores. The ring node and the scan ports sit at the north edge of
  this region.
* The four lanes stand in one row east of it, lane 0 nearest the fill engine,
  separated by plain channels of at most 10 um.
* A corridor along the south edge, under the lanes, carries the fill bus,
  the walkers' links to the shared units, tile requests and the returning
  sample streams. Each lane's walker, prefetcher and walker link stand in the
  corridor under that lane, and the fill relay at mid-strip. The sample
  streams leave at the east end of the corridor.
* Inside a lane, the eight banks stand in four columns of two at the lane's
  west and east sides. Every column's pins face the middle of the lane, so
  that only the outer columns' wires cross an inner column, on M6. The 5 um
  channel between a side's columns serves the outer column's pins and is
  kept free of logic. The tag store, queue and window select sit between the
  sides, and the filter runs along the south edge towards the pins. The strip
  under the outer east banks is a dead end for wires, so a soft blockage keeps
  logic out of it, and the lane's clock pin stands at x 69 to 71 um of the
  south edge (runs/L12.rst).

Utilization is the standard-cell area, taps included and fill excluded, over
the core area less the macro footprints. The project's own script measures it
on the placed lane. The first estimates below were replaced by the figures of
the first synthesis at full function, and the RTL freeze fixed those.

================  ================  ===================  ========================================
item              first estimate    at RTL freeze        derivation
================  ================  ===================  ========================================
256x64 macro      16.72 x 42 um     the same             kit view
256x256 macro     33.25 x 84 um     the same             kit view
lane              127 x 96 um       134.568 x 97.200 um  8 macros (5,618 um2) and the lane's
                                                         cells at 52% of the rest, first 3,400
                                                         um2, at freeze 3,712 um2 (25,739 cells)
lane row          538 um            562.3 um             4 lanes and 3 channels, first of 10 um,
                                                         at freeze of 8 um
top's own region  about 100 um      about 134 um wide    staging buffer and six 256x64 macros,
                  wide                                   about 7,000 um2, with their channels
top's cells       17,000            50,000               in the own region and the corridor
corridor          about 30 um       about 32 um          the top's east-west signals on M4 and M6
die               640 x 130 um      697.788 x 130.410    lane height and corridor, with edge
                                    um                   margin
================  ================  ===================  ========================================

The top's cells grew threefold from the first estimate, as the section on
logic size explains. The width of its own region is still set by its macros
and their channels, because the corridor has room for the cells. The routed
top of run T17 places 69,084 of its cells, buffers included, in the corridor
and 24,265 in the own region.

The RTL of release 1.0 was frozen at commit 3541e22. Release 1.1 changed the
top's links between the walkers and the shared units, for the reasons of
runs/T18.rst (see Walker links), and its RTL is frozen at commit 8abdfa7.
Release 1.2 keeps that RTL and changes only the layouts, the flow and the
benches. After release 1.2 the RTL changed once, for the power breakdown of release 1.2
(runs/power.rst): each SRAM wrapper clocks its macro through a clock gate
enabled by the macro's ``ce``, with ``scan_en`` as the gate's test enable.
From a freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and the record of the run that follows names it.
The gates add 26 cells to the lane's 25,739, and the lane keeps the outline
that the freeze fixed (runs/L13.rst, L14). The freeze fixes the outline of
each level that the lane's 52% starting utilization gives. ``scripts/outline.py`` computes it from the synthesized
netlist.

=====  ====================  ====================  ==============================
level  die                   core                  derivation
=====  ====================  ====================  ==============================
lane   134.568 x 97.200 um   133.488 x 96.120 um   eight banks and 25,739 cells
                                                   with taps at 52.4% of the core
                                                   less the banks
top    697.788 x 130.410 um  696.708 x 129.330 um  the lane row of four lanes and
                                                   three 8 um channels, the top's
                                                   own region and the corridor
=====  ====================  ====================  ==============================

Each frozen outline is also a die-area goal for its level. The lane's die may
cover at most 13,081 um2 and the top's at most 91,000 um2, so no later layout
may grow either level beyond its frozen outline.

Lanes route on M1 to M6 only, and the top routes over them on M7, which runs
north-south. East-west top wiring therefore stays in the corridor, which is
the strip's binding resource. The table counts the signals that cross the
corridor's west end, west of lane 0. The sample streams run east from each
lane and do not cross it.

==================================  =========  =========
group                               per lane   shared
==================================  =========  =========
coordinates and their credit        51
hints and their credit              24
tile requests and their credit      28
fill valid                          1
reset                               1
fill bus data, line, row, last                 266
coefficient writes                             38
scan                                16         1
**total**                           121        305
==================================  =========  =========

That is about 730 signals without scan and 790 with it. At a pitch of 48 nm
on M4 and 64 nm on M6, a 30 um corridor holds about 1,090 horizontal tracks
on the two layers, before the power grid takes its share.

The routed top does not use the corridor evenly. Under each lane's pins its
walker, prefetcher and link fill 40 to 64% of the rows, and their own short
wires double the horizontal demand there, while the corridor between the
lanes' pins is 2 to 12% full (runs/T27.rst).

Power grid
----------

Each lane has M1/M2 rails and M5/M6 straps, and its supply pins are on M6.
At both levels the M5 pairs stand at a 5.7 um pitch, ten of the global
router's 0.57 um cells, and each pair lies inside one cell, because the router
charges the via stacks from the rails to M5 to the cells that hold them
(runs/L11.rst, runs/T27.rst). The
top adds M7 straps at a 10.8 um pitch over everything, including the lanes,
and M8 and M9 carry power only. Because M8 carries no signal, its 1.6 um
straps stand at a 5.2 um pitch, so that every M7 strap meets the supply every
5.2 um. Each lane also gets three VDD and VSS pairs of 0.544 um M7 straps over
its centre, the widest that the M7 rule allows. The sign-off analysis draws a
lane's whole current at its centre, and with the 20 um M8 pitch alone that
node dropped 3.48%. The top is fed at stated feed points on its M9 straps,
where the chip's grid lands, not over all of its straps. The integration notes
give the points and the feed pitch that the chip must provide.

Clock structure
---------------

The main clock enters at the middle of the south edge, into the corridor. The
top's tree runs a trunk along the corridor to a tap at each lane's clock pin
and at the top's register groups, and it is balanced to the lanes' insertion
delay taken from their timing views. Each tap is delayed one buffer at a time
(BUFx4 RVT, BUFx4 LVT or BUFx2 LVT, whichever brings it nearest) toward the
latest tap. The register taps are judged at the slow and the fast corner at
once, since delay buffers and trunk wire scale differently between them; the
lanes' taps at the slow corner, where their links' setup binds. The sign-off
clock skew of the top's registers is 42.4 ps (run T48). Each register clock
gate on the main clock (the SRAMs' gates are fed as below) has a tap of its
own, with a tree behind the gate, balanced with the register taps. The tap
stands at the gate. With the gates that synthesis can infer, it stands at the
gate's trunk node instead, a BUFx4 LVT that drives the one wire to the gate
(``CLOCK_GATE_TAPS_AT_NODES``), and the skew was 55.4 ps (run T51). The ring clock enters on the north edge
and feeds only the ring node. In shift mode both clocks run at 100 MHz from
their own pins.

At both levels each SRAM's clock gate is taken off the tree with the memory
and fed two tree levels above the nearest register leaf. The memories are
then clocked about 35 ps (slow corner) before the registers, which eases the
50 ps hold of their inputs and gives their read data the same time. After the
tree is built, each scan chain is regrouped by clock leaf, in the order in
which the location stitch first reaches each leaf, with its last flop kept in
place. Only the hops between leaves then see the skew between leaves.

Sizes and margins
-----------------

Crosstalk margin
~~~~~~~~~~~~~~~~

The corridor's buses run on neighbouring tracks for hundreds of microns, so
most of a long link's capacitance is coupling. The project bounds crosstalk by
timing each routed level twice: setup at SS with every coupling counted twice,
and hold at FF with the couplings left out (``make xtalk``). Every hold path
and every link of the link table must meet that bound. The top's repair after
routing meets it by repairing setup with doubled couplings, to 20 ps, and hold
without them, to 10 ps, before its usual repair and again after it
(runs/xtalk.rst, runs/T31.rst). The setup round sizes and rebuilds cells but
adds no buffer, and it extracts every net exactly.

Hold budgets and margins
~~~~~~~~~~~~~~~~~~~~~~~~

A lane's link inputs arrive at least 30 ps after the lane's mean clock
arrival, 3% of the cycle, which is the least input delay of the lane's port
budget. In release 1.2 the top's links met hold at the lanes' pins with 64 ps
or more to spare at the fast corner, while each lane padded its link inputs
for a budget of 0 with about 1,000 hold cells. Hold is repaired to 10 ps in the
lane, and at the top to 5 ps before routing and 10 ps after it, on the plain
extraction and on the couplings-free bound. The top's count of hold cells is
set by that bound: with 0 or -15 ps before routing the repairs after routing
put the cells back (runs/T31.rst).

Throughput
~~~~~~~~~~

8K60 in P010 is 7680 x 4320 x 1.5 x 60 = 2,985,984,000 samples per second,
2.986 per cycle at 1.0 GHz. Per lane and band that is 30 x 64 x 32 = 61,440
luma samples and 30 x 32 x 2 x 16 = 30,720 chroma samples, 92,160 in all. A
band lasts 1/60 s / 135 = 123.5 us, which is 123,457 cycles, so a lane must
emit 0.747 samples per cycle. The remaining quarter of the lane's cycles
carries fill writes and miss stalls.

Fetch rate
~~~~~~~~~~

At a random sub-tile shift a luma segment's windows span 67 x 35 samples. Each
segment brings 4 new tile columns (the walk advances 64 samples), and the span
covers on average 1 + 34/16 = 3.1 tile rows, about 12.5 new tiles. A chroma
segment spans 35 pairs x 19 rows, about 4 x 2.1 = 8.5 new tiles. The budget
takes 13 and 10, which leaves room for rotation and scale. At worst alignment
(a still camera at identity) the windows reach one sample before and two after
each segment, so a luma segment needs 4 new columns of 4 tile rows (16 tiles)
and a chroma segment 4 of 3 (12 tiles).

===================  =========  ===========  ==============  ===============  =========
case                 luma       chroma       tiles per lane  AXI beats per    data
                     tiles      tiles        and band        cycle            rate
===================  =========  ===========  ==============  ===============  =========
average              13         10           690             0.36             11.5 GB/s
worst alignment      16         12           840             0.44             14 GB/s
worst chroma half               12           360             0.56             18 GB/s
===================  =========  ===========  ==============  ===============  =========

Beats per cycle are 4 lanes x tiles x 16 rows over 123,457 cycles. The chroma
half of a band lasts 30,720 / 0.747 = 41,152 cycles, which is why its rate is
higher. The fill bus carries one row per cycle, so its load equals these beat
rates.

With 400 cycles of memory latency and 0.56 beats per cycle, 224 beats are in
flight, within the 256 that the 16 staging slots allow.

Staging port
~~~~~~~~~~~~

Written and read for every beat, the staging port would be busy 2 x 0.36 =
72% on average, 87% at worst alignment and 112% in the chroma half, which it
cannot carry. Beats of the tile at the head of the delivery order that arrive
in order therefore bypass the port. Because every read of a tile carries the
same ID, its beats return in row order, so a beat is staged only when its tile
is not yet at the head. If a share f of the beats is staged, the port is busy
2 x 0.56 x f = 1.12 f in the worst chroma half, and it keeps up while f is
below 0.89. The identity workload run prints the port's busy share for the
luma and chroma halves.

Fill writes against window reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile row occupies its row-bank pair for two cycles, and back-to-back rows of
a tile overlap by one cycle on different row banks, so a tile blocks a lane's
window reads for 17 cycles.

===================  ===============  ====================  ====================
case                 blocked cycles   share of the time     read availability
===================  ===============  ====================  ====================
average              690 x 17         9.5%                  90.5%
worst alignment      840 x 17         11.6%                 88.4%
worst chroma half    360 x 17         14.9%                 85.1%
===================  ===============  ====================  ====================

The chroma half's share is taken over its own 41,152 cycles. Against the
74.7% of cycles in which the lane must read, this leaves at least 10 points
for miss stalls and output backpressure.

SRAM read
~~~~~~~~~

The macro gives read data 218 ps after its clock edge, 240 ps with the 10%
derate, and wants 50 ps of setup and hold on its inputs at every corner. Stage
5 therefore has about 1000 - 30 - 240 = 730 ps, less the register's setup and
the 5% derate, for window select, about ten levels of simple logic. The bank
address register has a whole cycle less 80 ps and its own delay to reach the
eight macros. The
50 ps hold at the fast corner needs delay on the short paths into the macros.

Links between the top and the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every link is one cycle from the top's launch register to the lane's input
register. The first plan had the interpolator in the own region, so its
coordinate link to lane 3 would have been about 550 um, and the sample link
from lane 0 to the port register at the east end is nearly as long. Since
release 1.1 the interpolator of each lane stands under its lane (see Walker
links), and the longest links are those from the own region to lane 3's
walker link, about 430 um. After 30 ps of uncertainty, the registers' own delay and the clock skew
between the two taps, about 850 ps remain, so the repeated wire must stay
below about 1.5 ps per um. The fill bus, hints and tile requests may take a
register stage at mid-strip as a fallback, which their credits tolerate. The
coordinate and sample links may not, because of the hit latency.

The routed top measured the 256-bit fill bus at about 1.6 ps per um from the
fill engine to lane 3 (540 um), 32 ps short of the cycle (run T7). The bus to
lanes 2 and 3 therefore takes the fallback stage, a relay register at
mid-strip. The bus has no flow control, so those lanes simply receive each
row one cycle later. Lanes 0 and 1 stay on the direct bus.

Walker links
~~~~~~~~~~~~

Each lane's walker and prefetcher stand in the corridor under their own lane,
so that the coordinate and hint links are short. Their links to the shared
units in the top's own region then cross the corridor, and each is a single
register-to-register stage with no logic at either end. The lane end of these
links is the walker link (``u_link``), one for each lane, and the own-region
end sits at the region's east edge. No handshake crosses the corridor twice
within one cycle. This was not so in release 1.0, where the vertex read
handshake and the band-open loop of lane 3's walker crossed the corridor twice
in one cycle and the placer spread each walker over up to 380 um (run T18).

==================  =====================================  ===================================
link                lane end                               own-region end
==================  =====================================  ===================================
vertex requests     a request register for the walker and  one request slot for each client in
                    the prefetcher, sent while the client  the vertex arbiter, which returns
                    holds its credit                       the credit when it takes the request
vertex read data    the read data and each client's valid  the vertex store's read register and
                    registered at the lane                 the arbiter's owner registers
frame and row       copies of the frame registers, the     the register file and the row
state               walk enable, and the row tracker's     tracker
                    rows and band starts
band completions    the walker's own ``band_done``         a capture register beside the row
                                                           tracker
frame holds         each lane's, each fetch queue's and    capture registers beside the fill
                    the fill engine's frame parities in    engine, then ``frame_drained`` to
                    use                                    the row tracker
lane status         the walker and sample port's busy      a capture register beside the
                                                           register file
==================  =====================================  ===================================

A client (walker or prefetcher) may have one vertex read request outstanding
toward the arbiter. The walker link accepts the client's request at once while
it holds the credit, sends it, and takes the credit back when the arbiter has
picked the request. A client therefore issues a read at most every four
cycles, so the six reads of a segment take about 24 cycles in place of 6. The
walker reads them once a segment of 1,024 or 2,048 cycles, and the top bench's
workload measured 3,581 samples per kcycle against 3,598 before.

The read data reach the walker one cycle later than before. The frame and row
state that the walker uses to open a band trails the shared registers by one
cycle, and a completed band reaches the row tracker one cycle later. Both are
safe because a row slot is retired only after every lane has reported its
band done, and a walker never waits on a slot that it has finished, so a copy
that is one cycle old never opens a band whose row is gone. The copies have
no reset of their own and take their reset values in the second cycle of a
main reset, which the reset's minimum of 64 cycles covers. Lane status in
the STATUS register is read one cycle late.

The fetch queues are the fill engine's request queues. The fill engine's
arbiter reads each queue's head and pops it in the same cycle, so the queues
stand beside the fill engine, and a lane's tile requests reach the queue's
capture register over the tile request link.

Placement of the link registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer draws each register to its largest load. A shared register that
feeds all four lanes ends up over lane 2, and a unit's registers spread along
the corridor. The top's placement therefore places the link registers by
query before global placement, holds them there for it, and frees them for
detailed placement.

===============================================  ==========================================
registers                                        place during global placement
===============================================  ==========================================
shared registers that drive or are driven from   x 105 to 131 um, the east edge of the own
a lane, the relay or a walker link, and the      region, in the corridor
band completion and status captures
other registers of the shared units (fill        where a first placement puts them, with
engine, fetch queues, vertex arbiter, control)   these units fenced into the own region
fill relay                                       mid-strip, x 376 to 396 um, just east of
                                                 lane 1's fill pins
walker link of lane k                            the first 30 um of lane k's corridor
                                                 section
sample port registers of every lane              the last 30 um of the corridor, beside the
                                                 sample pins
coefficient write registers of lane k            halfway from the own region to lane k
reset pipeline of lane k                         its three stages at thirds of the way from
                                                 the own region to lane k
===============================================  ==========================================

The fence of the first placement is removed before the real one, so that
buffers and the corridor's logic are never pushed out of the own region.
After the placement repair, a shared register that lies east of the own
region is moved back into it, and a cell of a lane's walker or prefetcher
that lies more than 4 um west of its lane is moved to the lane's west edge.
The relay stands east of lane 1's fill pins (x 339 to 374 um in lane L15),
because over those pins the direct bus and the relay's outputs would both run
in the corridor. Its band is 20 um wide, so that its centre stays within
40 um of mid-strip. In T57 the centre lies 36 um east of the middle of the
die, a little west of halfway along the 530 um from the fill engine's bus
registers to lane 3's fill pins.

The floorplan check holds the placed top to these places and extents: the
relay's registers centred within 40 um of mid-strip, each lane's walker,
prefetcher and link registers within 140 um and centred under their lane,
and every cell of the fill engine, register file and row tracker west of
lane 0.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail, and the drops of the two levels add, so the lane
takes 1% and the top 2%. The top's share covers the path from the M9 feed points
through M8, M9 and the M7 straps to every lane's M6 supply pins, and it
carries all four lanes' current. The analysis takes 2.0 mW per 256x64 and 6.0
mW per 256x256 macro in active read, which is 16 mW for the macros of a lane
and 18 mW for those of the top (82 mW for the block), together with the cells'
power at the workload run's activity.

Logic size
~~~~~~~~~~

Cells are the standard cells of the synthesized netlist, macros aside. The
first estimates were 28,000 cells a lane and 17,000 at the top. The first
synthesis at full function gave about 25,700 a lane, with the miss queue at 16
entries, and about 50,000 at the top, so at RTL freeze the top's planned size
became 50,000. Each level's ceiling is twice its planned size.

=========  ==============  ========  ========  ===========  ===========
level      first estimate  planned   ceiling   synthesized  synthesized
                                               at 3541e22   at 8abdfa7
=========  ==============  ========  ========  ===========  ===========
lane       28,000          28,000    56,000    25,739       25,739
top        17,000          50,000    100,000   50,426       52,234
all        129,000         162,000             153,382      155,190
=========  ==============  ========  ========  ===========  ===========

The sign-off's size check counts logic cells only, leaving buffers and ties
aside. It reads 25,725 cells in the lane (runs L9 to L11) and 50,332 at the
top in run T19 of release 1.0, 153,232 in all. In run T26 of release 1.1 the
top reads 52,072, 154,972 in all, and in run T30 of release 1.2, synthesized
on lane L12's view (51,836 cells), 51,700, 154,600 in all. With the SRAM
clock gates of release 1.3 (commit 0df3fd2) the lane synthesizes to 25,765
cells and the top, on lane L14's view, to 52,155; the size check reads 25,751
in the lane and 52,002 at the top in run T48, 155,006 in all. With the clock
gates that synthesis can infer, which take the place of the enable
multiplexers, the top synthesizes to 46,827 cells and the size check reads
46,712 in run T51, 149,716 in all. The top's synthesis reads the lane's timing
view, so its count moves a little with the lane's layout: 50,511 cells for
T19 on L10, against 50,426 for T17 on L9. The check allows 1.5 times the
cell figure of the locked limits, which it reads as a planned size. Since
that figure is the ceiling of this table, the check bars 84,000 cells in the
lane and 150,000 at the top, not 56,000 and 100,000.

The top's synthesized cells fall into these units.

==================================  ======  =============================================
unit                                cells   contents
==================================  ======  =============================================
four lane walkers                   22,244  the mesh interpolator of each lane, two walk
                                            axes and the window clamp
four prefetchers                    5,494   each lane's next-segment tile rectangle
four fetch queues                   1,315   each lane's tile request queue
four sample ports                   1,333   each lane's sample register and credits
fill engine                         6,704   request arbiter, 16 staging slots, AXI read
                                            port and skid register
mesh evaluator                      4,210   keyframe products and two dividers
register file                       2,692   frame registers, coefficient table, keyframe
                                            ring pointers, status and counters
ring node                           2,437   request and response queues
row tracker                         623     vertex-row slots and band starts
vertex stores                       378     the four stores' write and read ports
fill relay                          270     mid-strip register of the fill bus
others                              2,726   the top and datapath modules' own logic,
                                            vertex arbiter, keyframe stores, ring
                                            handshake and reset pipelines
**total**                           50,426
==================================  ======  =============================================

Three fifths of the top belong to its lanes. Each lane walks its own segments,
up to two bands ahead of the slowest, and needs one coordinate a cycle, so
each has its own walker, prefetcher, fetch queue and sample port at the top.
Together these hold 30,386 cells, and the four walkers 22,244 of them, 5,561
each. A walker steps the exact bilinear products of the mesh interpolation by
forward differences. These products, a 32-bit vertex times a weight of up to
2,048 summed over four vertices, are held in 44 bits. Each of its two walk
axes therefore keeps seven 44-bit registers (the position, the row's start
and its step from row to row, and for each of the segment's two mesh cells
the step along a row and its change from row to row) and two 44-bit adders,
about 2,170 cells an axis. The four walkers alone hold more cells than the
first estimate gave the whole top. Most of the rest is the fill engine, with
its 16 staging slots, and the mesh evaluator.

The table is that of commit 3541e22. At commit 8abdfa7 the four walker links
add 1,091 cells, the vertex arbiter's request slots take it from about 220 to
428, and the walkers and prefetchers read 22,773 and 5,429 (synthesis of run
T23), 52,234 in all.

Other limits
~~~~~~~~~~~~

=============  ===========================================================
item           limit
=============  ===========================================================
cells          lane planned 28,000 and at most 56,000, top planned 50,000
               and at most 100,000, 162,000 planned in all
die area       lane at most 13,081 um2, top at most 91,000 um2, the frozen
               outlines
period         1000 ps at SS 0.63 V 100 C, 30 ps setup and 10 ps hold
               uncertainty, 5% derate, hold also met at FF
port budgets   AXI 450 ps, samples 400 ps, ring 5 ns, each input and output
               registered at the port
utilization    52% starting in the lane, plain channels at most 10 um
SLVT           at most 25% of the cells at each level
layers         lane M1 to M6, top signals to M7, M8 and M9 power only
=============  ===========================================================

Verification
------------

The specification and a bit-exact reference model come before the RTL. The
tile cache protocol (tag states, hints, requests, fills, lock counts and the
miss queue) is model-checked with two small models, one of the messages
between a lane and the fill engine and one of the lane pipeline cycle by
cycle, which ``make model`` runs. The top-level testbench checks the outputs
against this specification's arithmetic. Its workload run covers a region of
the 8K frame with a stabilizing homography, keyframes ahead of the walk and an
AXI model with 200 to 400 cycles of latency and responses out of ID order. It
prints ``FIGURE samples_per_kcycle N`` over a steady-state window, and N must
reach 2986. The AXI model fails any read outside the frame's buffer or of a
row not yet written. The design review table lists the run that covers each
finding.
