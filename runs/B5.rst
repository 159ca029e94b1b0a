B5: ring requests across a main reset, and a frame freed before its last reads
==============================================================================

Two data faults of the RTL of release 1.3 (commit 385dd97, whose RTL and
bench are those of a925f9a) were reproduced in the top bench, mended in the
top's RTL, and laid out again as run T53. The lane's RTL is unchanged. Each bench run below was built with
Verilator from the bench of commit 85e2aa5, once with the top RTL of a925f9a
and once with the mended RTL, at ``+period_ns=1`` with the default seed.

Ring requests performed after a main reset
------------------------------------------

With every free ring slot carrying a packet for another node, no answer can
leave the ring node. A handshake could start with the node's 4-entry response
queue full, and ``abandon`` and ``finish`` then waited for room, so the
request stayed high through the main reset and the main side performed the
access after it. Requests still queued when the reset ended were started
normally, because ``flush`` answered them only while the reset was seen.

The ``main_reset`` run now ends with nine such bursts (six writes to LEAD cut
7 to 9 ring cycles after the last, 5 to 11 writes and a keyframe's eight words
cut 40 ring cycles after the last, each with a reset of 64, 108 or 255
cycles). On the RTL of a925f9a it fails 27 times::

  queued writes, reset 64: answers OK OK RESET RESET OK OK, 28 packets for other nodes passed
  BENCH FAIL: queued writes, reset 64: LEAD reads 6 after the reset, the value of write 6 of 6, answered OK
  BENCH FAIL: 5 writes, reset 64: LEAD reads 10 after the reset, the value of write 5 of 5, answered OK
  BENCH FAIL: keyframe, reset 64: KF_WRITE_SLOT 1 and KF_CREDIT 127 after the reset, expected 0 and 128

The mend (``eis_ring_node``): a handshake starts only when the response queue
has a free place, which nothing else can fill while it runs, so it can always
be abandoned at once. The node counts the requests that were queued when it
saw the reset, answers them RESET from the queue's head even after the reset
has ended, and starts no handshake until they are answered. On the mended RTL
every burst ends with LEAD 4, KF_WRITE_SLOT 0 and KF_CREDIT 128, for example
``queued writes, reset 64: answers OK OK RESET RESET RESET RESET``.

A frame's last keyframe slot freed while its tiles are read
-----------------------------------------------------------

The walker raises ``band_done`` when a band's last coordinate leaves it, and
the row tracker freed the frame's last two keyframe slots once every lane had
reported the last band. A lane could then still hold coordinates whose tiles
were not read. Firmware that reads KF_CREDIT may at that point write copy p
and the buffer for frame N+2, and the AXI read path takes the plane base from
the copy when it starts each tile.

The ``buffer_reuse`` run has five frames of two stripes and two bands that
take the buffer and copy of the frame before last as soon as KF_CREDIT allows,
with 50 to 700 cycles of memory latency and ARREADY held low for 2,000 to
8,000 cycles late in each frame. The memory fails any tile of a buffer that
still has beats unanswered when the buffer is rewritten. On the RTL of
a925f9a all three reuses fail (5 memory failures, 28 wrong samples)::

  frame 0: KF_CREDIT reads 125 at cycle 58218, lanes 0 0 10 0 samples short of its end
  BENCH FAIL: axi: tile (29, 1) of the chroma plane of frame 0 in buffer 0: 16 beats unanswered and
    0 rows not yet read when frame 2 was written into the buffer at cycle 58218
  BENCH FAIL: lane 2: sample 12278: got data b5c0 last 0, expected data c040 last 0

The mend: each lane's frame parities are followed at the top from the first
coordinate to the last ``sample_last`` of the frame and, for hints, until
their credit returns (``eis_lane_frames``). Each fetch queue and the fill
engine count the requests of each parity until the tile's last row is on the
fill bus. These pass one register stage and make ``frame_drained``, which the
row tracker waits for before it retires a frame's last band. Bands retire in
order from a pointer. On the mended RTL the run passes at cycle 241,447::

  frame 0: KF_CREDIT reads 125 at cycle 59098, lanes 0 0 0 0 samples short of its end
  3 buffers written again, 0 tiles still being read at the time

==========================  ==========================  ==========================
figure                      RTL of a925f9a              mended RTL
==========================  ==========================  ==========================
``main_reset``              27 BENCH FAIL               BENCH PASS, 2.8 s
``buffer_reuse``            34 BENCH FAIL               BENCH PASS, 5.8 s
other ten runs              BENCH PASS                  BENCH PASS
workload throughput         3,581 samples per kcycle    3,581 samples per kcycle
first reuse's credit        cycle 58,218                cycle 59,098
==========================  ==========================  ==========================

The sign-off allows twelve bench runs. The ring bursts therefore run inside
``main_reset``, and the frame of random ``sample_ready`` and ARREADY that was
the ``backpressure`` run is now the last frame of ``axi_corners``.

Not checked, and weaknesses
---------------------------

* What makes ``buffer_reuse`` fail on the old RTL is the frames' shape (the
  lower band sheared so that the last samples of lanes 0 to 2 need a tile no
  earlier window used), not the ARREADY stall. With milder shapes about 200
  stall starts and lengths gave no wrong sample.
* The memory's check sees only reads that have gone out. A request still
  queued inside the block shows only as wrong samples.
* The proof that ``frame_drained`` has no gap when a request moves from a
  lane to a fetch queue, or a hint's credit returns as its fetch leaves the
  lane, is by reasoning on the register stages, not a formal proof.
* Found by reasoning, not reproduced and not mended, because it is in the
  lane's RTL: a hint of the ending frame that the lane's tag match selects in
  the cycle of the frame-end invalidation allocates its line one cycle later,
  after the invalidation, as a valid line of that parity, which a tile of
  frame N+2 could hit.
* Found by reasoning, not seen in a run: the prefetcher sends the rest of a
  begun segment's hints until the next segment begins, so a hint of a
  frame's last segment can follow the frame's last coordinate.
* A probed run of ``paced_frames`` saw a STATUS lane bit low with three
  samples still inside the lane; the interface description now says so.
