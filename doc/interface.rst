Grassquit-EIS interface
=======================

Grassquit-EIS reads source frames over an AXI4 read port, takes its settings
and keyframes from the register ring, and sends the warped frame out as four
sample streams. This description gives everything that you can observe at
the top's ports and registers and at the lane's ports, fully enough to verify
the block from. The arithmetic behind the samples, the derivations and the
sizes are in the Grassquit-EIS specification.

Top ports
---------

==========================  =====  =====  ====================================
port                        dir    width  function
==========================  =====  =====  ====================================
``clk``                     in     1      main clock, 1.0 GHz
``rst_n``                   in     1      main reset, asserted low, asynchronous
                                          assertion; also the AXI ARESETn
``axi_arvalid``             out    1      AXI read address valid
``axi_arready``             in     1
``axi_araddr``              out    40
``axi_arid``                out    4      staging slot
``axi_arlen``               out    8      always 0
``axi_arsize``              out    3      always 5 (32 bytes)
``axi_arburst``             out    2      always 1 (INCR)
``axi_arcache``             out    4      always 4'b0011
``axi_arprot``              out    3      always 0
``axi_rvalid``              in     1
``axi_rready``              out    1
``axi_rdata``               in     256
``axi_rid``                 in     4
``axi_rresp``               in     2
``axi_rlast``               in     1      ignored (single beats)
``sample_valid``            out    4      lane k on bit k
``sample_ready``            in     4
``sample_data``             out    64     lane k on bits 16k+15 to 16k, P010
``sample_last``             out    4      last sample of a segment
``ring_clk``                in     1      100 MHz
``ring_rst_n``              in     1      synchronous to ring_clk
``ring_in_valid``           in     1
``ring_in_data``            in     64
``ring_out_valid``          out    1
``ring_out_data``           out    64
``scan_en``                 in     1
``scan_mode``               in     1
``scan_in``                 in     48     chains 8L to 8L+7: lane L; 32 to 46 top main;
                                          47 top ring domain
``scan_out``                out    48
==========================  =====  =====  ====================================

Every input and output of the AXI port and the sample streams is registered
at the port. ARVALID and RREADY are also gated by the main reset
synchronizer, so that they fall as soon as rst_n falls. The ring ports are
registered at the port in the ring domain.

AXI read port
-------------

The block issues only single-beat reads of one 32-byte tile row. A tile
request becomes sixteen reads with ARID equal to the staging slot that the
request was given, for rows 0 to 15 of the tile in that order. Row ``r`` of
tile (tx, ty) is read at

    base + (16 ty + r) * stride + 32 tx

with the base and stride of the plane and of the frame copy that the tile's
frame parity selects. Every read lies inside its plane, because each tap is
clamped to the plane before its tile is requested. The base addresses must be
multiples of 32, so every read is aligned to its size.

* ARVALID, once high, stays high with the address unchanged until ARREADY is
  high at a clock edge, except that it falls at once when rst_n falls.
* At most 16 slots, and so at most 256 beats, are outstanding. IDs 0 to 15
  are all used.
* Responses of different IDs may return in any order. Responses of one ID
  must return in the order of their reads, as AXI requires, because the block
  takes a beat's row from the order of its slot's beats.
* RLAST is ignored. A beat with RRESP other than OKAY is used as data and
  counted in AXI_ERR_COUNT. A beat whose ID has no read outstanding is dropped
  and counted in AXI_DROP_COUNT only, whatever its RRESP.
* RREADY is low only while the block is in reset or while its skid register
  is full.

Sample streams
--------------

Each lane has its own stream, lane k on bit k of the valid, ready and last
ports and on bits 16k+15 to 16k of ``sample_data``. A sample is transferred at
a clock edge at which its valid and ready bits are both high. Once valid is
high, the data and last bits hold until the transfer, except at a main reset.
The streams are independent, and ready may be held low for any time. The data
is P010, the 10-bit sample in bits [15:6] and zero in bits [5:0].

Output order
~~~~~~~~~~~~

The streams carry no address. Lane ``L`` sends the samples of every frame in
keyframe order, and within a frame in the following order, with the frame's
geometry S and B:

::

    for band j = 0 .. B-1
      for s = 0 .. S-1                          // luma segments
        g = S L + s
        for row = 0 .. 31, for col = 0 .. 63
          luma sample at column 64g + col, row 32j + row
      for s = 0 .. S-1                          // chroma segments
        g = S L + s
        for row = 0 .. 15, for pair = 0 .. 31
          U, then V, of UV pair 32g + pair, chroma row 16j + row

A luma segment is 2,048 samples and a chroma segment 1,024. ``sample_last`` is
high on the last sample of each segment, the luma sample at row 31, column 63
and the V sample at row 15, pair 31. A lane may be up to two bands ahead of
the slowest lane, so the lanes do not finish a frame at the same time.

Register ring
-------------

The ring carries one 64-bit packet per ring_clk cycle in which
``ring_in_valid`` is high. The block is one node of a daisy chain and answers
to node id 8'h10.

======  =========  ==========================================================
bits    field      meaning
======  =========  ==========================================================
63:56   node       node id; this block answers 8'h10
55:54   kind       0 write request, 1 read request, 2 response OK,
                   3 response error
53:48   tag        copied into the response
47:32   address    32-bit word address
31:0    data       write data, read data, or for an error the status:
                   1 BUSY, 2 RESET, 3 no such register
======  =========  ==========================================================

A write gets a response OK with data 0.

The node claims a packet when its node field is 8'h10 and its kind is 0 or 1.
Every other packet, responses addressed to 8'h10 included, leaves on
``ring_out`` unchanged one ring cycle later. A claimed request leaves an empty
slot behind it. A response keeps the request's node, tag and address fields,
and it goes out in the next ring cycle in which no packet arrives, unless it
is answered in its own slot. Every request gets exactly one response, except
across a ring reset.

===============================================  ==============================
condition when the request arrives               response
===============================================  ==============================
request queue has room, main domain running      queued and performed in
                                                 arrival order, then OK (or
                                                 error 3)
request queue full (8 requests waiting, not      error BUSY, in its own slot
counting the request in its handshake or the
answers that wait for an empty slot)
main domain seen in reset                        error RESET, in its own slot
===============================================  ==============================

Requests that were queued, or whose handshake was in progress, when the node
sees the main domain enter reset are answered with RESET through the response
queue, also when the reset has ended before the ring lets their answers out.
None of them is performed after the reset. A write answered with RESET may or may not have taken effect. You can
retry a request that got BUSY or RESET at once. Back-to-back requests are
never lost, because each one is either queued or answered in its own slot.

Registers
---------

All registers are 32 bits. Reset values are 0 unless stated.

============  ===============  ====  ===========================================
address       name             acc.  function
============  ===============  ====  ===========================================
0x0000        ID               RO    0x45495301
0x0001        CTRL             RW    [0] enable: walk frames while keyframes exist
0x0002        STATUS           RO    [3:0] lane busy, [4] evaluator busy
0x0003        LEAD             RW    [3:0] LEAD in bands, reset 4
0x0004        KF_CREDIT        RO    free keyframe slots (0 to 128)
0x0005        KF_WRITE_SLOT    RO    slot that the next keyframe must use
0x0006        AXI_ERR_COUNT    RO    R beats with RRESP not OKAY
0x0007        AXI_DROP_COUNT   RO    R beats dropped for a slot with no read
0x0008        DEMAND_COUNT     RO    demand tile fetches
0x0009        FETCH_COUNT      RO    all tile fetches
0x0010+8p     LUMA_BASE_LO     RW    frame copy p (0, 1): luma base [31:0]
0x0011+8p     LUMA_BASE_HI     RW    [7:0] luma base [39:32]
0x0012+8p     CHROMA_BASE_LO   RW    chroma base [31:0]
0x0013+8p     CHROMA_BASE_HI   RW    [7:0] chroma base [39:32]
0x0014+8p     STRIDE           RW    [15:0] bytes per row, a multiple of 32
0x0015+8p     GEOMETRY         RW    [4:0] stripes per lane S (1 to 30),
                                     [15:8] bands B (1 to 135)
0x0100+p      COEF             WO    phase p (0 to 31): taps 0 to 3, signed 8-bit
0x1000+8s+w   KEYFRAME         WO    slot s (0 to 127), word w (0 to 7)
============  ===============  ====  ===========================================

Counters wrap. KF_CREDIT resets to 128 and KF_WRITE_SLOT to 0. Frame copy p
serves every keyframe, vertex row, coordinate, hint, tile request and tag of
frame parity p.

* A read of an address that is not in the map, and a write to one, get error
  3. A write to an RO register is ignored and gets OK. A read of a WO register
  gets OK with data 0.
* Unused bits read as 0 and are ignored on writes.
* STATUS lane bit L is high from the cycle in which lane L opens a band while
  the walker still sends its coordinates, while the lane still holds any of
  them in its input buffer, and while the top's sample port for lane L holds
  a sample. It can fall while the last samples of the band are still inside
  the lane, between its input buffer and its sample output. The evaluator bit
  is high while a vertex row is being evaluated.
* DEMAND_COUNT and FETCH_COUNT count the tile requests that the fill engine
  takes from all four lanes.
* A read returns the value that the register holds in the cycle in which the
  main side performs it. A count or credit that changes in that cycle may be
  read before or after the change.
* CTRL.enable lets the walk start bands. Each lane opens band j+1 (its hints,
  then its coordinates) once the last segment of band j has begun and the
  start condition holds. It checks the condition in every cycle until then.
  Clearing CTRL.enable stops each lane after the bands that it has opened,
  and a lower LEAD can open a waiting band without a further keyframe.
* A change of LEAD applies to every band start decided after the write.

Keyframes
---------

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

Keyframe j of a frame gives vertex row j, so a frame of B bands has B+1
keyframes, 0 to B. Keyframe 0 has the first flag and keyframe B the last
flag, and every keyframe of a frame has the frame's parity. Consecutive frames
must have opposite parities.

Writing a keyframe
~~~~~~~~~~~~~~~~~~

A keyframe's words must be written in order 0 to 7 into slot KF_WRITE_SLOT.
Writing word 7 makes it visible and advances KF_WRITE_SLOT. Firmware writes a
keyframe only while KF_CREDIT is above 0. A slot is freed when every lane has
finished the band that uses its vertex row (for the frame's last row, the
frame's last band). A band counts as finished on a lane when the band's last
coordinate has left the walker. The frame's last band counts as finished only
when, in addition, every lane has sent the frame's last sample and no hint or
tile request of the frame is left in a lane, a fetch queue or the fill engine,
so the block no longer reads the frame. Slots are freed in the order they
were written, and KF_CREDIT counts them back.

The procedure for each keyframe is:

1. Wait until luma rows 0 to 32k - 1 and chroma rows 0 to 16k - 1 of the
   frame are in memory, for keyframe k.
2. Read KF_CREDIT until it is above 0, and read KF_WRITE_SLOT.
3. Write words 0 to 7 of that slot, word 7 last.

The evaluator reads a slot only after its word 7 has been written, and it
uses the words that the slot then holds. A second write of word 7 to a slot
that is already visible does not advance KF_WRITE_SLOT again. Words written to
a visible slot may or may not reach the evaluator. A keyframe written to
another slot, or while KF_CREDIT is 0, is not supported, and its outcome is
not specified.

Frame parity and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the first keyframe of a frame of parity p, write frame copy p (bases,
stride and geometry). Do not change copy p again until that frame has
finished on every lane, which is when its last keyframe's slot is free. With
K keyframes written since that last keyframe, this is when KF_CREDIT has
reached 128 - K. A frame of parity p is then never walked with the other
frame's registers, and the two frames in flight use different buffers.

Band j of a frame starts (coordinates and hints) when CTRL.enable is 1,
vertex rows j and j+1 are evaluated and keyframe j + 1 + LEAD of that frame
has been written, or the frame's last keyframe has. Firmware writes keyframe k
only once luma rows 0 to 32k - 1 and chroma rows 0 to 16k - 1 are in memory,
so that LEAD bands cover the largest downward correction, the filter's rows
and the deepest tile row that a hint can fetch. The specification derives LEAD = ceil((D + 33) / 32) for a
largest downward correction of D rows.

At a frame's last coordinate each lane invalidates the tiles of that frame's
parity in its cache, so a tile of frame N never hits for frame N+2.

Lane ports
----------

All lane ports are on its south edge. Every lane input is registered at the
lane edge, and every lane output comes straight from a register.

=======================  =====  =====  =======================================
port                     dir    width  function
=======================  =====  =====  =======================================
``clk``                  in     1
``rst_n``                in     1      synchronous, from the top's pipeline
``coord_valid``          in     1
``coord_x``              in     21     {shift[2:0], phase[4:0], origin[12:0]}
``coord_y``              in     21     the same for rows
``coord_plane``          in     1      0 luma, 1 chroma
``coord_comp``           in     1      0 U, 1 V (0 for luma)
``coord_frame``          in     1      frame parity
``coord_seg``            in     2      segment number, counts modulo 4
``coord_last``           in     1      last coordinate of a segment
``coord_frame_end``      in     1      last coordinate of a frame
``coord_credit``         out    1      one credit back (8 in all)
``hint_valid``           in     1
``hint_tile_x``          in     9
``hint_tile_y``          in     9
``hint_plane``           in     1
``hint_frame``           in     1
``hint_seg``             in     2      segment the tile is hinted for
``hint_credit``          out    1      one credit back (4 in all)
``fetch_valid``          out    1
``fetch_tile_x``         out    9
``fetch_tile_y``         out    9
``fetch_plane``          out    1
``fetch_frame``          out    1
``fetch_line``           out    5
``fetch_demand``         out    1      1 demand miss, 0 prefetch
``fetch_credit``         in     1      one credit back (4 in all)
``fill_valid``           in     1
``fill_line``            in     5
``fill_row``             in     4
``fill_last``            in     1      row 15 of the tile
``fill_data``            in     256
``cfg_valid``            in     1      coefficient table write
``cfg_addr``             in     5      phase
``cfg_data``             in     32
``sample_valid``         out    1
``sample_data``          out    16
``sample_last``          out    1
``sample_credit``        in     1      one credit back (6 in all)
``scan_en``              in     1
``scan_in``              in     8
``scan_out``             out    8      tied low in RTL; chains are stitched
                                       after placement
=======================  =====  =====  =======================================

Credits are one-cycle pulses. Each sender starts with the full count after
reset and sends only while it holds a credit. The top may send a coordinate
or a hint in the cycle in which the lane's credit pulse is high.


================  ========  ======================================================
stream            credits   the receiver returns a credit when
================  ========  ======================================================
coordinates       8         the lane has moved the coordinate out of its input
                            buffer
hints             4         the lane has finished the hint, by a hit or by
                            allocating a line
tile requests     4         the fill engine takes the request out of the lane's
                            request queue
samples           6         the top's sample port stage has passed the sample on
================  ========  ======================================================

Coordinates
~~~~~~~~~~~

The top sends one coordinate for every output sample, in the lane's output
order, at most one per cycle. ``coord_x`` and ``coord_y`` carry the block
origin, tap shift and phase of the specification's window and clamp rules.
``coord_plane`` and ``coord_comp`` give the plane and the chroma component,
and ``coord_frame`` the frame parity. ``coord_seg`` counts segments modulo 4
across luma and chroma segments alike. ``coord_last`` marks the last
coordinate of a segment and ``coord_frame_end`` the last coordinate of a
frame. The lane sends its samples in the order of its coordinates, and it
copies ``coord_last`` to ``sample_last``.

Hints
~~~~~

A hint names one tile (plane, frame parity, tile x and y) and the segment
that will need it, normally the segment after the one being walked. A hint
names a segment from that of the newest coordinate whose credit has returned
to two beyond it. A hint takes only an invalid or a dead line (see the
specification's victim rule). A tile that the current segment reads again
can still be dead, under a roll above about 14 degrees or when its segment's
hints come late, and it is then fetched again. A hint that finds no such
victim waits, and its credit is held until it is served.

The top stops hinting a segment when the next segment begins or when the
frame's last coordinate is sent. A hint decided before then can still be on
the port in the cycle of that coordinate, never later, and a hint of a frame's
last segment that still waits for a credit is never sent. A hint never names a
frame whose last coordinate was sent in an earlier cycle.

Tile requests and fills
~~~~~~~~~~~~~~~~~~~~~~~

A tile request names the tile, the line that the lane allocated for it and
whether it is a demand miss. The line stays pending until its fill ends. The
fill engine sends the tile on the fill bus as 16 rows on consecutive cycles,
rows 0 to 15, with ``fill_valid`` set for that lane only, ``fill_line`` equal
to the request's ``fetch_line`` and ``fill_last`` on row 15. ``fill_data``
holds sample i of the row in bits [16i+15:16i], as read from memory. The lane
accepts a row in every cycle and has no ready, and it de-interleaves chroma
rows itself. Tiles for one lane can arrive in another order than their
requests, because demand requests go ahead of prefetch ones.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A write to COEF phase p is sent to all four lanes as one ``cfg_valid`` pulse
with ``cfg_addr`` = p and ``cfg_data`` holding the four taps. A coordinate
that the lane captures at or after the edge that captures ``cfg_valid`` uses
the new taps.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - A COEF write while lanes filter
     - The new taps reach every lane's table before the write's response
       leaves the block. Samples that a lane filters around that time may
       take some taps from the old table and some from the new. In each lane,
       the second segment whose first sample leaves after the response, and
       every later one, use the new table alone. To change the filter without
       mixed samples, write the table while every STATUS lane bit is 0 and
       each lane's stream has sent the last sample (``sample_last``) of the
       last segment that the lane was given, because a few samples can still
       be inside a lane when its STATUS bit falls.
   * - A write to frame copy p while a frame of parity p is in flight
     - Not supported. The walk of that frame, and the addresses it reads,
       are not specified, and only a main reset recovers it. A write to the
       other copy has no effect on the frame in flight.
   * - A LEAD or CTRL write while lanes walk
     - Takes effect at the next band start decision. A band that has started
       is not affected.
   * - A keyframe write and an evaluator read of one slot
     - They do not meet while firmware follows the keyframe procedure. The
       evaluator reads a slot only after its word 7, and firmware writes a
       slot only after it has been freed, when the evaluator no longer reads
       it. A word written to a visible slot may or may not be used.
   * - A register read and a change of that register in the same cycle
     - The order is free. The read returns the value before or after the
       change.
   * - Two ring requests in consecutive ring cycles
     - Both are queued and performed in arrival order, and each gets its own
       response. A request that finds the queue full gets BUSY.
   * - A fill write and a window read on one bank
     - The fill write goes first. The window read waits while any bank of
       the lane is written and issues in the first cycle without a fill
       write. Only the samples' latency changes.
   * - A hint and a coordinate for one tile
     - The tag match takes one of them per cycle, the coordinate first unless
       the hint has waited 16 cycles. The first to miss allocates the line and
       sends the only request for the tile. The other finds the line pending
       and uses it. The request keeps its class, so a prefetch that a
       coordinate then waits for is still served as a prefetch.
   * - A fill and the end of the frame for its line
     - The line is marked stale, the fill completes, and the line then becomes
       invalid. A stale line never matches.
   * - Two lanes requesting at once
     - Demand requests go ahead of prefetch ones, and within a class the lanes
       are taken round robin, so a waiting lane is taken within four grants of
       its class. Requests of two lanes for one tile are not merged, and each
       lane gets its own copy. Tiles reach the fill bus in the order their
       requests were taken.
   * - An R beat for a slot with no read outstanding
     - Dropped and counted in AXI_DROP_COUNT.
   * - sample_ready held low on one lane
     - That lane stops. The other lanes go on until they are two bands ahead
       of it, and then wait for its band to finish.

Resets during transfers
-----------------------

While a domain is in reset, none of its ports accepts a transfer. The table
gives the outcome for each kind of transfer that a reset can cut. A ring reset
has no effect on the AXI port, the fills or the sample streams.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - transfer
     - main reset (rst_n)
     - ring reset (ring_rst_n)
   * - ring access
     - Answered with error RESET, including the requests already queued and
       the one in its handshake. A write answered so may or may not have
       taken effect.
     - No response. The access either takes effect whole or not at all.
       Read KF_WRITE_SLOT again before you resume keyframes.
   * - AXI read
     - ARVALID and RREADY fall as soon as rst_n falls. ARVALID stays low
       until the walk restarts. RREADY rises within 8 clk cycles after rst_n
       rises. Outstanding reads are forgotten. A beat that later
       arrives for a slot with no read outstanding is dropped and counted,
       but a beat for a slot that has a new read outstanding would be taken
       as its data, so the NoC port must be reset together with the block.
     - None.
   * - fill
     - The top and the lanes enter reset in the same cycle. The tile is
       abandoned on both sides and every line becomes invalid.
     - None.
   * - sample
     - The sample port register is reset through the top's reset pipeline,
       so samples can still be transferred at the first four clk edges after
       rst_n falls, and ``sample_valid`` is low from then on. A segment cut
       by the reset is never completed. After the reset the first sample of
       each lane is the first sample of the next frame that firmware starts.
     - None.

A main reset empties the keyframe ring and returns every register to its
reset value, the coefficient table and both frame copies included, so
firmware writes them all again before the next frame. After ``ring_rst_n`` is
sampled high, the node takes a packet in the first ring cycle. After
``rst_n`` rises, requests that reach the node from the fifth ring_clk edge on
are performed, and earlier ones may get RESET. The minimum length of each
reset is given in the specification.

Internal interfaces
-------------------

Lane: cache front to filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache front (``eis_lane_cache``) owns stages 1 to 4 and the banks; the
filter back end (``eis_lane_filter``) owns stages 5 to 12 and the output
buffer.

=======================  ======  =================================================
signal                   width   meaning
=======================  ======  =================================================
``win_issue``            1       the queue head or bypass is issued this cycle
                                 (cycle 3); its bank address register loads at
                                 the next edge and the banks read one edge later
``win_space``            1       from the filter, a function of its registers
                                 only: an issue may be made this cycle
``win_valid``            1       two cycles after win_issue: bank data valid
``bank_data``            8x64    stage 5: bank rd_out, index 2 rowbank + parity
``win_row_rot``          2       by & 3: block row k is in row bank (rot+k) & 3
``win_col_off``          2       bx & 3: first sample lane within the first word
``win_first_par``        1       parity bank holding the first word (gw & 1)
``win_dx``, ``win_dy``   3, 3    tap shifts
``win_px``, ``win_py``   5, 5    phases
``win_last``             1       segment end, for sample_last
=======================  ======  =================================================

Block sample S[k][m] is in row bank (rot + k) & 3, word m' = col_off + m
(first word for m' < 4, else the second), bank parity first_par ^ (m' >> 2),
bits [16 (m' & 3) + 15 : 16 (m' & 3) + 6].

Top: control to datapath
~~~~~~~~~~~~~~~~~~~~~~~~

``eis_control`` holds the ring node, reset synchronizer and pipelines,
register file, keyframe stores, mesh evaluator and vertex-row stores.
``eis_datapath`` holds the interpolators, prefetchers, fill engine, staging
buffer, fill bus and sample port stages. ``grassquit_eis`` joins them with the
four lanes.

=========================  ======  ===========================================
signal                     width   meaning (direction from control)
=========================  ======  ===========================================
``rst_sync_n``             out 1   synchronizer output, falls at once with rst_n
``rst_top_n``              out 1   three-stage pipeline, for the top's logic
``rst_lane_n``             out 4   three-stage pipeline to each lane
``walk_enable``            out 1   CTRL[0]
``frame_luma_base``        out     2 x 40, by parity
``frame_chroma_base``      out     2 x 40
``frame_stride``           out     2 x 16
``frame_stripes``          out     2 x 5
``frame_bands``            out     2 x 8
``cfg_valid/addr/data``    out     coefficient write, to every lane
``row_valid``              out 4   vertex-row slot s holds an evaluated row
``row_index``              out     4 x 8, row j in slot s
``row_frame``              out 4   parity of the row in slot s
``row_last``               out 4   the row is its frame's last (j = B)
``band_go``                out 4   band j (rows in slot s and the next) may start
``band_done``              in 4    pulse: lane L finished the band whose first
                                   row is in slot ``band_done_slot[L]``
``band_done_slot``         in      4 x 2
``vtx_rd_req``             in 1    vertex read request
``vtx_rd_slot``            in 2
``vtx_rd_index``           in 8
``vtx_rd_gnt``             out 1   request taken this cycle
``vtx_rd_valid``           out 1   data for the oldest taken request, two cycles
                                   after its grant
``vtx_rd_data``            out 64  {y, x}
``count_axi_err``          in 1    counter increments
``count_axi_drop``         in 1
``count_demand``           in 1
``count_fetch``            in 1
``lane_busy``              in 4    for STATUS
``frame_drained``          in 2    by parity: no lane, fetch queue or fill
                                   slot holds anything of a frame of that
                                   parity
=========================  ======  ===========================================

Rows are evaluated in order into slots j mod 4. A slot is reused only after
its row is retired, that is when every lane has reported ``band_done`` for
band j (and, for a frame's last row B, for band B-1, once ``frame_drained``
is high for the frame's parity). Bands are retired in order.
