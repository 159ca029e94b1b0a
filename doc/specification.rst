Grassquit-EIS specification
===========================

Grassquit-EIS warps each camera frame by a gyro-derived mesh, so that the
output is stabilized and free of rolling-shutter skew. It reads the source
frame (P010, 10-bit 4:2:0) over a 256-bit AXI4 read port and sends the warped
frame to the write DMA as four 16-bit sample streams, one per lane. It runs at
1.0 GHz and carries 8K60: 7680 x 4320 x 1.5 x 60 = 2.986 Gsample/s, so the four
lanes together deliver 2.986 samples per cycle (74.7% of lane cycles).

The design has two levels. The top, ``grassquit_eis``, holds the register ring
node, the register file, the mesh evaluator, the mesh interpolator, the fill
engine and the fill bus. The lane, ``eis_lane``, is a hardened partition that
is laid out once and placed four times (``u_lane0`` to ``u_lane3``).

.. note::

   This file holds the arithmetic and the unit contracts that the RTL, the
   reference model and the testbench are written from. Port and register
   tables are in the interface description (Grassquit-EIS interface).

Frame geometry
--------------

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
(0 to 15) of a 256-bit tile row is bits [16i+15:16i]; a P010 sample holds its
10-bit value in bits [15:6]. The design reads bits [15:6] and ignores [5:0].

Vertex rows and bands
---------------------

Vertex row ``j`` (0 to B) sits at luma row 32j and has ``Nv = 8 S + 1``
vertices (241 at 8K), one each 32 luma columns: vertex ``i`` sits at
luma column 32i. Band ``j`` (0 to B-1) covers luma rows 32j to 32j+31 and
chroma rows 16j to 16j+15, and uses vertex rows j and j+1. Keyframe ``j`` of a
frame gives vertex row ``j``, so a frame has B+1 keyframes.

Lane ``L`` owns global stripes ``g = S L + s`` for s = 0 to S-1. Stripe ``g``
covers luma columns 64g to 64g+63 and chroma UV pairs 32g to 32g+31, and lies
across mesh cells 2g and 2g+1.

Keyframe format
---------------

A keyframe is eight 32-bit words, written in order 0 to 7. It holds a
homography H that maps an output luma position (u, v) to a source luma
position.

====  =============  ==================================================
word  field          format
====  =============  ==================================================
0     h00            signed 32 bits, 24 fraction bits
1     h01            signed 32 bits, 24 fraction bits
2     h02            signed 32 bits, 16 fraction bits (luma pixels)
3     h10            signed 32 bits, 24 fraction bits
4     h11            signed 32 bits, 24 fraction bits
5     h12            signed 32 bits, 16 fraction bits (luma pixels)
6     h20, flags     [31:8] h20 signed 24 bits, 36 fraction bits;
                     [0] frame parity, [1] first keyframe of the frame,
                     [2] last keyframe of the frame, [7:3] zero
7     h21            [31:8] h21 signed 24 bits, 36 fraction bits; [7:0] zero
====  =============  ==================================================

Projective divide
-----------------

For vertex ``i`` of row ``j``, with u = 32i and v = 32j (plain integers):

::

    X = h00*u + h01*v + (h02 << 8)           // 24 fraction bits
    Y = h10*u + h11*v + (h12 << 8)
    W = h20*u + h21*v + (1 << 36)            // 36 fraction bits
    if W < (1 << 26): W = 1 << 26            // clamp, W >= 2^-10
    qx = floor(|X| * 2^28 / W)               // 16 fraction bits
    x  = sign(X) * min(qx, 2^31 - 1)
    (y likewise from Y)

All arithmetic is exact (no intermediate rounding); ``floor`` is of the
non-negative quotient, so the result truncates toward zero. The vertex is
stored as one 64-bit word {y[31:0], x[31:0]}, both signed with 16 fraction
bits. The divider is iterative (one quotient bit per cycle is enough: a row of
241 vertices then takes under 20,000 cycles against a band of about 120,000).

Mesh interpolation
------------------

Let V00 = V[j][c], V10 = V[j][c+1], V01 = V[j+1][c], V11 = V[j+1][c+1] be the
four vertices of mesh cell ``c`` in band ``j``. The x and y parts are
interpolated alike.

Luma sample at output (ox, oy) = (64g + col, 32j + row), col 0 to 63, row 0 to 31:

::

    c  = 2g + (col >> 5);  fx = col & 31;  fy = row
    P  = V00*(32-fx)*(32-fy) + V10*fx*(32-fy) + V01*(32-fx)*fy + V11*fx*fy
    s  = P >>> 10                            // arithmetic shift: floor

Chroma sample at UV pair (cx, cy) = (32g + pair, 16j + row), pair 0 to 31,
row 0 to 15. P010 siting puts it at luma position (2cx, 2cy + 0.5):

::

    c  = 2g + (pair >> 4);  fx = 2*(pair & 15);  fy2 = 4*row + 1
    P  = V00*(32-fx)*(64-fy2) + V10*fx*(64-fy2) + V01*(32-fx)*fy2 + V11*fx*fy2
    Lx = Px >>> 11;  Ly = Py >>> 11          // source luma position, 16 fraction bits
    sx = Lx >>> 1;   sy = (Ly - 32768) >>> 1 // chroma-plane position

Both products are exact integers, so the interpolator may step them by forward
differences and must give exactly these values.

Window and clamp
----------------

For each axis, from the source position ``s`` (signed, 16 fraction bits) and
the plane size ``N`` (Wp or Hp of the plane or component):

::

    i     = s >>> 16                         // integer part, floor
    phase = (s >> 11) & 31                   // 5-bit phase
    o     = i - 1                            // window origin
    b     = clamp(o, 0, N - 4)               // block origin, block lies in the plane
    d     = clamp(o - b, -3, 3)              // tap shift
    tap k (0..3) reads block position clamp(k + d, 0, 3)

so tap ``k`` reads plane position clamp(o + k, 0, N-1). The window repeats the
edge row or column, and no tile outside the plane is requested. The
coordinate that the top sends to a lane is, for each axis, the 21-bit field
{d[2:0], phase[4:0], b[12:0]}.

Tile addressing in the lane
---------------------------

A block (bx, by) covers rows by to by+3 and columns bx to bx+3 of its plane or
component. For rows: tile row ty = row >> 4, tile-row offset r = row & 15,
row bank r & 3. For columns, the global 64-bit word is gw = bx >> 2 and the
block needs word gw and, when (bx & 3) != 0, word gw+1.

=======  ====================  ==========================
plane    tile column of word   word index w in its tile row
=======  ====================  ==========================
luma     gw >> 2               gw & 3
chroma   gw >> 1               (gw & 1) + 2 comp (U 0, V 1)
=======  ====================  ==========================

The word goes to column-parity bank w & 1 (which equals gw & 1). A bank
address is {line[4:0], r[3:2], w[1]}. The banks are numbered
``2 * rowbank + parity``. A block touches one, two or four tiles, and reads
each of the eight banks at most once.

Chroma tile rows are de-interleaved when the lane writes them: U samples 0 to
7 of the row go to words 0 and 1, V samples 0 to 7 to words 2 and 3, in order.
A tile row is written in two cycles on its row-bank pair: words 0 and 1 first,
then words 2 and 3 from a 128-bit holding register.

Bicubic filter
--------------

The coefficient table has 32 phases. Register word ``p`` holds the four taps
of phase p as signed 8-bit values, tap 0 in bits [7:0] to tap 3 in bits
[31:24]; a unity filter sums to 64. With the block samples S[r][c] (10-bit,
unsigned), tap shifts dx, dy and phases px, py:

::

    tx_k = clamp(k + dx, 0, 3);  ty_k = clamp(k + dy, 0, 3)
    h[r] = sum_k  coef[px][k] * S[r][tx_k]             for r = 0..3 (exact)
    v    = sum_k  coef[py][k] * h[ty_k]                (exact)
    out  = clamp((v + 2048) >>> 12, 0, 1023)
    sample_data = {out[9:0], 6'b0}                     // P010

Output order
------------

Each lane emits, for every band j of every frame, its S luma segments (stripes
s = 0 to S-1, each 64 x 32 in raster order, row by row, column 0 to 63), then
its S chroma segments (each 16 rows of 32 UV pairs, in raster order, U before
V at each pair, so 64 samples a row). ``sample_last`` marks the last sample of
each segment. Frames follow each other in keyframe order.

Lane pipeline and hit latency
-----------------------------

=====  =====================================================================
cycle  stage
=====  =====================================================================
1      coordinate input register
2      tag match on the block's tiles, victim choice, bank address select
3      miss queue (bypassed when empty and hit); bank address register
4      SRAM read
5      SRAM data (218 ps after the edge), window select
6-8    horizontal filter
9-11   vertical filter
12     round, clamp, pack into the output buffer, whose head is the lane's
       output register
=====  =====================================================================

Hit latency is measured in clock edges: a coordinate captured in the lane's
input register at edge E reaches the lane's sample output register at edge
E+11 (12 cycles) with the queue empty, no fill on the banks and the output
not held back. From the interpolator's launch register (edge E-1) to the
top's sample port register (edge E+12) it is 14 cycles. No stage after the
queue has a stall input.

Tag store and victim rule
-------------------------

Each of the 32 lines holds a tag {frame parity, plane, tile x, tile y}, a state
(invalid, pending, valid), a lock count, a segment stamp and a stale flag.

* A coordinate in the tag stage looks up its up to four tiles. If all are
  present (valid or pending), it takes one lock on each of their lines, stamps
  them with its segment number and moves on; the lock is released when its
  bank read is issued. Otherwise it allocates a victim line for the first
  missing tile, sends a demand fetch, and tries again next cycle.
* A line that is pending or locked is never a victim, and a line matched in
  the same cycle is never a victim.
* Segment classes, against the segment number ``cs`` of the coordinate stream:
  a line stamped ``cs + 1`` (by a hint or a coordinate of the next segment) is
  protected; a demand miss may take it only when no other victim exists and
  it is valid and unlocked. A line stamped ``cs`` is live while its plane is
  the current one and its tile row is at least the current block's top tile
  row minus 1; otherwise it is dead. Every other stamp is dead.
* Victim order: invalid lines first, then dead lines, then (demand misses
  only) protected lines; lowest line index first within a class.
* A hint takes the tag match in any cycle in which the coordinate there is
  absent or cannot advance, and takes it ahead of the coordinate once it has
  waited ``HINT_WAIT`` (16) cycles. A hint that hits stamps its line with its
  segment number. A hint that misses and finds a free or dead victim
  allocates it and sends a prefetch fetch. A hint that finds no victim gives
  up the tag match, keeps its credit, restarts its wait count, and tries again
  later; it never takes priority over the coordinate twice in a row without
  progress.
* At the last window of a frame (the coordinate with ``coord_frame_end``),
  once its bank read has issued, every line of that frame parity is
  invalidated; a pending one is marked stale and becomes invalid when its
  fill ends. So a tile of frame N never hits for frame N+2.

Miss queue
----------

``MISS_QUEUE_DEPTH`` entries (4 to 16, set to 8). Coordinates leave in order.
The head issues its bank read when every line it names is valid, no fill
writes any bank in that cycle, and the output buffer has room for it.

Fill engine
-----------

* Each lane has a request queue of ``FETCH_CREDITS`` entries; the lane sends a
  fetch only while it holds a credit, and the engine returns one when it takes
  the request out of the queue.
* Arbitration: demand requests ahead of prefetch ones; round robin among
  lanes within a class.
* A taken request gets a staging slot (0 to 15) and sixteen single-beat AXI
  reads (ARLEN 0, ARSIZE 5, ARBURST INCR, ARCACHE 0011, ARPROT 000),
  ARID equal to the slot, for tile rows 0 to 15 in order.
* Tiles are delivered on the fill bus in the order their slots were taken,
  each as 16 consecutive rows, 0 to 15, one row a cycle. A beat of the tile
  at the head of that order that arrives in order goes straight to the fill
  bus; any other beat is written into the staging buffer at {slot, row} and
  read from it later.
* RREADY comes from a register. An R beat whose slot has no read outstanding
  is dropped and counted; a beat with RRESP other than OKAY is delivered and
  counted.

Prefetcher
----------

For each lane, the prefetcher knows the segment that the interpolator is
walking (segment k, with its rows) and computes the next segment's tile
rectangle from the bounding box of its six vertices (the extremes of a
bilinear patch are at its corners), widened by the filter's reach (-1, +2)
and clamped to the plane. It hints that rectangle one tile row at a time, top
to bottom, spreading the rows over the current segment's walk so that the
next segment's tile row t is hinted once the current walk's block top reaches
tile row t of its own plane (all rows by the current segment's last row). A
hint for a segment of band j+1 is sent only when band j+1 may start (its
start condition below).

Band start and LEAD
-------------------

Band j of a frame may start (coordinates and hints) when vertex rows j and
j+1 are evaluated and keyframe j + 1 + LEAD of that frame has been written,
or the frame's last keyframe has. Firmware writes keyframe k only when source
rows up to 32k are in memory. The lowest source luma row that band j reads is
above 32(j+1) + D + 2 + 15, with D the largest downward vertical correction in
rows and 15 the rounding to a tile; chroma adds up to 16 more luma rows. So
LEAD = ceil((D + 33) / 32) covers it; at D = 64, LEAD = 4 (the reset value).

Clocks, resets and modes
------------------------

======  ===========  ===========  =============================
clock   port         func         shift
======  ===========  ===========  =============================
main    ``clk``      1.0 ns       10 ns
ring    ``ring_clk`` 10 ns        10 ns, asynchronous to clk
======  ===========  ===========  =============================

* ``rst_n`` is asserted asynchronously and released through a two-flop
  synchronizer. The synchronizer output feeds a three-stage pipeline to each
  lane and an equal three-stage pipeline to the top's own logic, so every lane
  leaves reset in the same cycle as the top. The synchronizer output (before
  the pipeline) gates ARVALID and RREADY, so both fall as soon as rst_n falls.
* ``ring_rst_n`` is synchronous to ring_clk. The ring node takes a packet in
  the first ring cycle after it is sampled high.
* Every other register uses its domain's reset synchronously. The clock-gate
  wrapper ORs the domain's reset into the enable.
* In shift mode (scan_mode = 1) the reset synchronizer outputs are bypassed
  by rst_n and ring_rst_n, so the tester controls reset.
* Minimum lengths: rst_n low for at least 64 clk cycles and 4 ring_clk
  cycles while both clocks run (the ring node must see the main reset through
  its synchronizer); ring_rst_n low for at least 2 ring_clk cycles.

Ring node
---------

Requests for this node (node id ``RING_NODE_ID``, 8'h10) are taken off the
ring into an 8-entry request queue in the ring domain; the slot they held
leaves the node empty. Other packets pass with one ring cycle of delay. The
queue's head crosses to the main domain by a four-phase request/acknowledge
handshake whose request data is held stable in a ring-domain register while
the request is high; each side synchronizes the other's level with two flops.
The main side performs the access and returns the read data with its
acknowledge. Responses wait in a 4-entry queue in the ring domain and go out
in the next empty ring slot. Ring packets never wait:

* A request that finds the request queue full is answered in its own slot by
  an error response with status BUSY.
* While the ring node sees the main domain in reset (through a two-flop
  synchronizer of the main reset), requests are answered at once with an error
  response with status RESET, and a handshake in progress is abandoned with the
  same response. Such a write may or may not have taken effect.
* A ring reset empties both queues and drops the request level; an access in
  flight may or may not take effect and gets no response.

The ring packet format and the register map are in the interface
description.
