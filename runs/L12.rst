L12: the lane's global route across placement seeds
===================================================

What was seen
-------------

L11 routes with no global-route overflow on the flow's own placement, but
three more placement seeds gave 1, 1 and 17 tracks. The stock flow passes
OR_SEED to the detailed router alone, so with the lane's settings as they
were, OR_SEED=2 gave the flow's own placement to the last digit (HPWL
157760.67 um, overflow 0, +14.774 ps). ``flow/lane/config.mk`` now passes
OR_SEED to the global placer as ``-random_seed``, and sets nothing when
OR_SEED is not given, so that the flow's own run is unchanged (repeated: 0
tracks, +14.774 ps). Seeds 2, 3 and 4 then give L11's figures again, 1, 1 and
17 tracks at +32.5, +53.0 and +53.7 ps, so they are most likely the three
seeds of L11's record. Seeds 5 and 6 were run as well.

With seed 4 the 17 edges lie in the strip under the inner east bank column
and in the mouth of the east channel, x 108 to 115 um, y 0.6 to 16 um. The
router's report, seed 4:

.. code-block:: text

   (114.00, 0.57) - (114.57, 1.14)   capacity:18 usage:19
   (114.57, 3.99) - (115.14, 4.56)   capacity:16 usage:17
   (114.57, 5.70) - (115.14, 6.27)   capacity:17 usage:18
   (108.30, 6.27) - (108.87, 6.84)   capacity:19 usage:20
   (111.72, 10.26) - (112.29, 10.83) capacity:24 usage:25
   (111.72, 15.39) - (112.29, 15.96) capacity:7 usage:8
   Tightest area (110.6, 2.3) (112.9, 4.6) um: 110% of what detailed routing can fill

All but one of the edges are horizontal: M2 6, M3 1, M4 3 and M6 7. Seed 5
gave 16 in the same place (M2 10, M4 3, M6 3).

Why
---

The coefficient table (1024 word registers, two 32-way read muxes and 32
clock gates, 403 um2) was placed along the strip under the east banks, x 75
to 126 um at y below 11 um, with seeds 4 and 5. With the flow's own seed and
seeds 2 and 3 it stands in the open middle (x 60 to 89 um, y 6 to 35 um), and
the vertical filter fills that strip instead. The strip under the east banks
is a dead end: its wires leave only along the strip under the inner east
column or up the east channel. The horizontal demand across the strip at x
104 to 118 um rose from 287 to 336 tracks (flow's seed) to 355 to 406 tracks
(seed 4), summed over the strip's rows.

The router lists 276 nets on the 17 edges, a net once for each edge. 167 of
them are driven by the table, 62 by repair buffers at the lane's top level
and 28 by other filter cells. Those buffers that were looked at drive the
table's write data (fanout 18 to 24) or 32-fanout nets into the filter. The
15 clock nets are the table's word clocks, and bank 6 has 4. No lane port
and no other bank shows up. The grid decides which columns give way first: the overflowing
edges border the routing cells that hold the M5 pairs at x 109.0 to 109.3 um and
114.7 to 115.0 um, whose M2 to M5 via stacks take a track on every row. The
table is the cause of the demand, and the pairs only place the overflow.

Trials
------

Each trial ran from the floorplan to the end of the global route on L11's
netlist. Overflow in tracks and setup at the end of the global route, for the
flow's own seed and OR_SEED 2, 3 and 4, and for seeds 5 and 6 where run.

=====  ===============================================  ===========  ===========  ===========  ===========  ===========  ===========
trial  change                                           own          2            3            4            5            6
=====  ===============================================  ===========  ===========  ===========  ===========  ===========  ===========
t0     L11                                              0, +14.8     1, +32.5     1, +53.0     17, +53.7    16, +68.3    0, +27.9
t1     table in a region of its own, 26 x 24 um                                                37, +16.5
t2     M5 VSS and VDD half a pitch apart                1, +12.8                               20, +35.7
t3     table placed as one cluster                      258, +31.4                             635, -20.8
t4     lane's 0.20 layer adjustment before placement    0, +21.2                               54, +40.8
t5     soft blockage, strip under outer east banks      0, +41.7     0, +54.7     0, +61.5     0, +11.3     39, +27.4    0, +20.2
t6     t5 and the same under outer west banks           2, +13.0     0, +53.6     0, +20.1     0, +34.6     0, +45.1     17, +49.2
t7     t5 and the clock pin held at x 69 to 71 um       0, +54.2     0, +19.8     0, +56.8     0, +17.4     10, +19.1    3, +27.6
=====  ===============================================  ===========  ===========  ===========  ===========  ===========  ===========

Trials t1 to t4 were stopped after seed 4 or the flow's own seed. The region
of t1 is closed to every other cell, the filter moved north and the overflow
moved to the region's west edge (x 69 um). In t2 the overflow followed the
VDD straps to x 111.2 to 112.3 um. A cap of 60% on the cell density of the
whole east strip stopped at detailed placement, because 86 fixed tap and end
cells lay under it (DPL-9532), as the partial blockage of L11's trial t5 had.

In t5 the clock pin moved to x 20.6 um with the flow's seed, and the slow
corner's insertion delay rose from 196.6 to 221.4 ps. The pin had moved with
the placement before (x 69 to 125 um, 187 to 231 ps over seeds 1 to 6), so
t7 holds it at x 69 to 71 um.

The fix
-------

``flow/lane/macros.tcl`` places a soft blockage over the strip under the outer
east banks (x 117.3 to 134.0 um, up to y 11.66 um), and ``flow/lane/pins.tcl``
holds the clock pin at x 69 to 71 um on the south edge. That is t7, with the
seed line in ``flow/lane/config.mk``, and the flow's run of it is L12. The grid is unchanged. The lane's placed utilization is 62.4% against L11's 62.6%, and the
floorplan check passes (29 of 29).

The flow's own seed, run to the end of the detailed route:

=======================  ===============  ===============
figure                   L11              t7
=======================  ===============  ===============
global route overflow    0                0
setup at global route    +14.8 ps         +54.2 ps
setup, flow's end        +16.5 ps         +71.7 ps
hold, flow's end         +11.3 ps         +12.5 ps
router violations        0                0
insertion, slow corner   199.8 ps         187.9 ps
insertion, fast corner   115.4 ps         110.4 ps
=======================  ===============  ===============

The worst setup over the four seeds is +17.4 ps (seed 4), against L11's
+14.8 ps. The change was applied to a clean checkout and run again with the flow's
own seed, which gave 0 tracks and +54.179 ps, the figures of t7.

What was not settled
--------------------

Seeds 5 and 6 still overflow with t7, by 10 and 3 tracks, now in the strip
under the inner west column (x 17.7 to 28.5 um, beside the M5 pairs near x
17.9 and 23.6 um). With seed 5, cells take 81% of the strip's area at x 17 to
30 um, most of them the miss queue's and the coordinate input's. Blocking the
west strip as well (t6) cleared seed 5 but left 2 tracks with the flow's own
seed, and 17 with seed 6, where the coefficient table moved into the strip
under the inner west column. So
the lane's strips still overflow with some placements, and t7 does not make
the lane independent of the seed.

The sign-off's timing and drop checks of L12 (``signoff run --only ir,slack``
on the layout of the flow's own seed) gave setup +69.9 ps, hold +12.2 ps and a
static drop of 0.85%, against +32.9 ps, +10.5 ps and 0.88% for L11. L12
changes the lane's layout and its clock pin's view, so the top is laid out
again on the new views.
