B6: hints of a frame after its last coordinate
==============================================

At a frame's last coordinate each lane invalidates the tiles of that frame's
parity, so that a tile of frame N never hits for frame N+2. Two paths let a
hint of frame N allocate a valid line after that invalidation. The first was
reported against the head's top RTL (commit bb59460, the RTL of T54); the
second had been found by reasoning and was listed as open. Both were
reproduced in the project's benches, mended in commit 5fa7ec9, and laid out
again as lane L15 and top T55. Each bench run below was built with Verilator,
once with the RTL of bb59460 and once with that of 5fa7ec9, at
``+period_ns=1`` with the default seed.

The prefetcher's last hints
---------------------------

The prefetcher hinted the rest of a segment whose walk had begun until the
next segment began. For a frame's last segment the next segment is the next
frame's first, which begins only when that frame's first band opens. A hint
that waited for a credit therefore went out after the frame's last
coordinate, and the invalidation itself freed the credits that it waited for.
The lane drops only the hints that are queued when the invalidation comes, so
a later one allocated a valid line of the ended parity.

The ``buffer_reuse`` run now ends with three frames read with 10 to 120
cycles of latency and no ARREADY stall. Frame 5 (parity 1, two stripes and two
bands) maps x to 6.29 x - 1,936.1, so lane 2's last segment reads about 48
chroma tiles, more than its 32 lines, and its last hints wait for credit.
Frame 6 (parity 0, one stripe and one band) gets its keyframes 2,000 cycles
after frame 5's last sample. Frame 7 takes frame 5's buffer with new content
and reads a few tiles that frame 5's last segment also read. On the RTL of
bb59460 the run fails 13 times, from lane 2's first chroma sample of frame 7::

  BENCH FAIL: lane 2: sample 80896: got data 9140 last 0, expected data 7940 last 0 at 304071.0 ns
  BENCH FAIL: lane 2: sample 80897: got data bb00 last 0, expected data 9b40 last 0 at 304072.0 ns

The failure held for simulator seeds 1 to 8 and for blankings of 300 and
8,000 cycles. Of six other shapes tried it held for four; the two with a
narrower frame 5 (6.0 x - 1,850 and 5.5 x - 1,600) passed on the old RTL.

The mend ends a begun segment's hints also when the walker sends its frame's
last coordinate, and nothing is sent in that cycle. Only a coordinate of the
segment's own frame parity ends it. The walker begins the next frame's first
segment before the last coordinate of the frame before leaves its pipeline,
and a first try without the parity test ended that new segment's hints
instead: ``keyframe_slots`` then counted 183 demand misses against its limit
of 44 (6 before).

The lane's tag match in the invalidation cycle
----------------------------------------------

A hint that allocated in the invalidation cycle gave up, but one whose tag
match fell in that cycle allocated one cycle later, after the invalidation,
as a valid line of the ended parity. The lane bench's ``frames`` run now ends
with sixteen cases in which prefetches hold every fetch credit while four
more hints of frame N wait in the lane. The credits come back one per edge,
from an edge that moves by one from case to case, and frame N's last
coordinate is sent at a fixed edge. Frame N+2 then reads the waiting hints'
tiles. On the RTL of bb59460 one case fails::

  frames: frame 41, fetch credits back from edge 12, last coordinate at edge 12
  BENCH ERROR at edge 7506: sample 209 frame 43 plane 0 comp 0 block (164,116) shift (0,0) phase (23,5): got eb40 last 0, want b9c0 last 0

A probe of that case showed the hint's tag match and the request in the
invalidation cycle (edge 7283) and its allocation in the next. The mend marks
a hint whose tag match falls in the invalidation cycle of its parity in the
allocation request register, and such a request allocates nothing.

Bench results
-------------

===============================  ==========================  ==========================
run                              RTL of bb59460              RTL of 5fa7ec9
===============================  ==========================  ==========================
top ``buffer_reuse``             fails (13 wrong samples)    passes
top, the eleven other runs       pass                        pass; workload 3,581
                                                             samples per kcycle,
                                                             ``keyframe_slots`` 6
                                                             demand misses
lane ``frames``                  fails (1 wrong sample)      passes
lane, the eleven other runs      pass                        pass
===============================  ==========================  ==========================

The twelve top runs took 24 to 28 s together on the mended RTL.

Layout and sign-off
-------------------

Both levels were laid out again from the RTL of 5fa7ec9 with release 1.3's
flow. The lane's placement moved its fill pins: lane 1's end at x 374 um, 14
um further east than in L14, and the top's fill relay, whose band starts
2 um east of them, then stood too far east.

* T55 (top on L15) passed the whole sign-off (setup +38.6 ps, hold +12.5 ps,
  186.63 mW), but the floorplan check failed one item: the relay's registers
  were centred at x 394.9 um, 46 um from mid-strip against at most 40. Its
  worst setup path, from ``axi_rvalid`` to the fill engine's ``port_data``,
  passed four hold cells (205 ps) on the register's input.
* T56 narrowed the relay's band from 40 to 20 um (commit b77e48c), which
  centred it at x 384.7 um. One inverter of lane 1's walker, fed from the own
  region, then lay 47 um west of the lane and stretched lane 1's walker group
  to 140.5 um against at most 140.
* T57 moves any walker or prefetcher cell more than 4 um west of its lane to
  the lane's west edge after the placement repair, as the shared registers
  are held in the own region. It moved that one cell, and every floorplan
  item passes (lane 29, top 62).

======================  ======================  ======================  ======================
figure                  L14 and T54 (RTL of     L15 and T55             L15 and T57
                        717b89d)
======================  ======================  ======================  ======================
lane setup, hold        +91.4 ps, +12.7 ps      +76.1 ps, +11.6 ps      +76.1 ps, +11.6 ps
top setup, hold         +81.4 ps, +12.5 ps      +38.6 ps, +12.5 ps      +93.0 ps, +12.5 ps
top after the ECO       +80.6 ps, +12.7 ps      not run                 +89.0 ps, +12.6 ps
block power             185.81 mW               186.63 mW               186.85 mW
lane power              35.12 mW                35.47 mW                35.47 mW
top cell area           8,955.0 um2             9,000.0 um2             8,934.1 um2
clock skew              lane 62.8, top 44.9 ps  lane 32.6, top 51.2 ps  lane 32.6, top 47.3 ps
SLVT share              lane 7.2%, top 10.5%    not run                 lane 9.3%, top 9.9%
flat timing             +80.2 ps, +12.9 ps      not run                 +66.3 ps, +12.3 ps
floorplan check         29 and 62 pass          top: 61 of 62           29 and 62 pass
======================  ======================  ======================  ======================

The whole sign-off passes on the lane L15 (PASS, 28 checks), its ECO
configuration (setup +70.6 ps, hold +11.8 ps, 35.54 mW), the top T57 (PASS,
29 checks) and its ECO configuration (setup +89.0 ps, hold +12.6 ps, 187.45
mW). The project's own checks pass on L15 and T57: floorplan, routed layout,
scan shift of 8 lane and 48 top chains, the four-state reset check, flat
timing, SLVT share, the link table (3,474 links over 150 um) and the
crosstalk bound. The flat setup figure, +66.3 ps, is that of a path inside a
lane, by the flow's extraction. Lane mutants: 30 of 30 and 18 of 20 caught; survivor
99 is new in L15's draw and argued equivalent (``doc/design_review.rst``,
row M9), and 101 is M8. Top mutants: 30 of 30 and 19 of 20, survivor 91 as
before. Throughput stays at 3,581 samples per kcycle. The kit-update ECO
changed no cell at either level. By the power breakdown's groups T57 has 442
clock tree cells, 4,949 repair buffers and inverters, 2,901 hold cells and
4,273 corridor repeaters (T54: 479, 5,092, 3,530 and 4,244).
