Grassquit-EIS interface
=======================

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
``scan_in``                 in     40     chains 8L to 8L+7: lane L; 32 to 38 top main;
                                          39 top ring domain
``scan_out``                out    40
==========================  =====  =====  ====================================

Every input and output of the AXI port and the sample streams is registered
at the port.

Ring packet
-----------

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

Registers
---------

All registers are 32 bits. Reset values are 0 unless stated.

==========  ===============  ====  ===========================================
address     name             acc.  function
==========  ===============  ====  ===========================================
0x0000      ID               RO    0x45495301
0x0001      CTRL             RW    [0] enable: walk frames while keyframes exist
0x0002      STATUS           RO    [3:0] lane busy, [4] evaluator busy
0x0003      LEAD             RW    [3:0] LEAD in bands, reset 4
0x0004      KF_CREDIT        RO    free keyframe slots (0 to 128)
0x0005      KF_WRITE_SLOT    RO    slot that the next keyframe must use
0x0006      AXI_ERR_COUNT    RO    R beats with RRESP not OKAY
0x0007      AXI_DROP_COUNT   RO    R beats dropped for a slot with no read
0x0008      DEMAND_COUNT     RO    demand tile fetches
0x0009      FETCH_COUNT      RO    all tile fetches
0x0010+8p   LUMA_BASE_LO     RW    frame copy p (0, 1): luma base [31:0]
0x0011+8p   LUMA_BASE_HI     RW    [7:0] luma base [39:32]
0x0012+8p   CHROMA_BASE_LO   RW    chroma base [31:0]
0x0013+8p   CHROMA_BASE_HI   RW    [7:0] chroma base [39:32]
0x0014+8p   STRIDE           RW    [15:0] bytes per row, a multiple of 32
0x0015+8p   GEOMETRY         RW    [4:0] stripes per lane S (1 to 30),
                                   [15:8] bands B (1 to 135)
0x0100+p    COEF             WO    phase p (0 to 31): taps 0 to 3, signed 8-bit
0x1000+8s+w KEYFRAME         WO    slot s (0 to 127), word w (0 to 7)
==========  ===============  ====  ===========================================

Counters wrap. Frame copy p serves every keyframe, vertex row, coordinate,
hint, tile request and tag of frame parity p. A keyframe's words must be
written in order 0 to 7 into slot KF_WRITE_SLOT; writing word 7 makes it
visible and advances KF_WRITE_SLOT. Firmware writes a keyframe only while
KF_CREDIT is above 0. A slot is freed when every lane has finished the band
that uses its vertex row (for the frame's last row, the frame's last band).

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
reset and sends only while it holds a credit.

Internal interfaces
-------------------

Lane: cache front to filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache front (``eis_lane_cache``) owns stages 1 to 4 and the banks; the
filter back end (``eis_lane_filter``) owns stages 5 to 12 and the output
buffer.

=====================  ======  =================================================
signal                 width   meaning
=====================  ======  =================================================
``win_issue``          1       a bank read is launched this cycle (stage 4)
``win_space``          1       from the filter: an issue may be made this cycle
``win_valid``          1       stage 5: bank data valid this cycle
``bank_data``          8x64    stage 5: bank rd_out, index 2 rowbank + parity
``win_row_rot``        2       by & 3: block row k is in row bank (rot+k) & 3
``win_col_off``        2       bx & 3: first sample lane within the first word
``win_first_par``      1       parity bank holding the first word (gw & 1)
``win_dx``, ``win_dy`` 3, 3    tap shifts
``win_px``, ``win_py`` 5, 5    phases
``win_last``           1       segment end, for sample_last
=====================  ======  =================================================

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

=========================  =====  ===========================================
signal                     width  meaning (direction from control)
=========================  =====  ===========================================
``rst_sync_n``             out 1  synchronizer output, falls at once with rst_n
``rst_top_n``              out 1  three-stage pipeline, for the top's logic
``rst_lane_n``             out 4  three-stage pipeline to each lane
``walk_enable``            out 1  CTRL[0]
``frame_luma_base``        out    2 x 40, by parity
``frame_chroma_base``      out    2 x 40
``frame_stride``           out    2 x 16
``frame_stripes``          out    2 x 5
``frame_bands``            out    2 x 8
``cfg_valid/addr/data``    out    coefficient write, to every lane
``row_valid``              out 4  vertex-row slot s holds an evaluated row
``row_index``              out    4 x 8, row j in slot s
``row_frame``              out 4  parity of the row in slot s
``row_last``               out 4  the row is its frame's last (j = B)
``band_go``                out 4  band j (rows in slot s and the next) may start
``band_done``              in 4   pulse: lane L finished the band whose first
                                  row is in slot ``band_done_slot[L]``
``band_done_slot``         in     4 x 2
``vtx_rd_req``             in 1   vertex read request
``vtx_rd_slot``            in 2
``vtx_rd_index``           in 8
``vtx_rd_gnt``             out 1  request taken this cycle
``vtx_rd_valid``           out 1  data for the oldest taken request, two cycles
                                  after its grant
``vtx_rd_data``            out 64 {y, x}
``count_axi_err``          in 1   counter increments
``count_axi_drop``         in 1
``count_demand``           in 1
``count_fetch``            in 1
``lane_busy``              in 4   for STATUS
=========================  =====  ===========================================

Rows are evaluated in order into slots j mod 4. A slot is reused only after
its row is retired, that is when every lane has reported ``band_done`` for
band j (and, for a frame's last row B, for band B-1).
