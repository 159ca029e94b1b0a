T27: the top's global route over the corridor
=============================================

What was seen
-------------

T26's global route ended 1,089 tracks over the adjusted capacity (1,397 after
its first pass), every one of them on a horizontal edge of the corridor: M2
385, M4 800 and M6 207 tracks after the first pass. The router's report puts
them in three stretches, under each of lanes 0 to 2 where its pins are:

==============  ==============  ==========================================
x (um)          tracks over     what lies there
==============  ==============  ==========================================
140 to 200      659             lane 0's pins, its walker and prefetcher
280 to 360      590             lane 1's pins, its walker, the relay's inputs
440 to 480      143             lane 2's pins and its walker
==============  ==============  ==========================================

The tightest cell was (337.4, 4.6) um at 124% of what the detailed route can
fill. M7, the only layer above the corridor besides the supplies, runs
north-south and carried 4.3% of its tracks.

Why
---

The corridor's horizontal demand doubles under each lane's pins. Counting the
router's guides on M2, M4 and M6 below y = 33 um that cross each column of
T26, the stretches between the lanes' pins carry 950 to 1,300 guide rows, and
the columns under the pins 2,000 to 2,650. The cell density says why: each
lane's walker, prefetcher and link fill 40 to 64% of the rows in about 70 um
under the lane's pins, while the corridor between them is 2 to 12% full.

The nets across x = 460 um in T26 (through buffers to their real ends):

=====================================================  =====  ===========
nets                                                   count  span
=====================================================  =====  ===========
inside lane 2's walker                                 464    186 under 10 um, 183 under 30 um
relay outputs to the fill ports of lanes 2 and 3       254    under 300 um
vertex reads and row state to the four links           131    over 300 um
lane 2's walker to the lane's pins                     67     under 100 um
tile requests of lanes 2 and 3 to the fetch queues     54     up to 540 um
sample links of lanes 0 and 1 to the east end          36     over 300 um
scan chains of the lanes to the top's scan ports       ~30
=====================================================  =====  ===========

The fill bus, the links and the scan and sample wires cross every column from
the own region to the lane they serve, so a column's demand beyond them is the
walker's own wiring. Under lane 1 the direct fill bus ends at the lane's fill
pins and at the relay's inputs, which adds its 256 wires to that stretch.

Where the overflow shows is decided by the grid. The M5 supply pairs stood at
a 5.4 um pitch, which drifted across the router's 0.57 um cells, and the
router charges the via stacks from the rails to M5 to the cells that hold a
pair. In T26 most of the overflow lay in the cell with a pair and the one west
of it; with the pairs held in one cell (t2) 484 of its 620 tracks were in the
pairs' cells. A probe that took the M2 to M5 via stacks out of the corridor
and routed again spread the overflow over every column (822 tracks), and
probes without the corridor's M6 straps or M2 rails changed nothing (569 and
581 tracks against 569): the grid places the overflow, and the walker's wiring
makes it.

Trials
------

Each trial ran from the floorplan to the end of the global route on T26's
netlist and lane L11's views. Tracks over are after the first pass and at the
stage's end; setup is after the clock tree.

======  ===================================================  =============  ============  ==========================================
trial   change                                               tracks over    setup, tree   result
======  ===================================================  =============  ============  ==========================================
T26     release 1.1                                          1,397 / 1,089  +45.0 ps
t1      M5 VSS and VDD half a pitch apart, 5.7 um            2,070 / 1,411  +43.7 ps      twice as many columns lose tracks
t2      M5 pairs at 5.7 um, each inside one cell             623 / 550      +49.7 ps      the grid's fix
q       t2 at an 11.4 um pitch                               1,034 / 739    +60.0 ps      fewer pairs, same loss a pair
t3      t2, walker cells padded by 2 sites a side            850 / 627      +67.8 ps      lane 1 worse, lane 2 better
p4      t2, padded by 4 sites                                32 / 117       +39.6 ps      lane 0's walker in the own region (x 47)
p6      t2, padded by 6 sites                                11 / 7         +30.8 ps      lane 0's walker from x 22, lane 1's over lane 0
f4, f6  padding and a fence for each lane's section          no close       -418 ps       fences crowd the corridor
g5, g6  padding and one fence over the corridor              no close       -401 ps       the same
c5, c6  padding, own region closed to its first members      10,171 / 475   +41 to +51    the ports' buffers pushed east, west at 207%
w4, w5  padding, own region closed to all other cells        no close       -169 ps       walkers drawn to the fence
v4, v5  padding, own region closed to the cells a plain      758 / 744      +37.9 ps      walkers held under their lanes, wire +25%
        placement puts there                                                              
s0, s2  walker registers stretched over the lane's section   1,088 / 928    +57.7 ps      the logic stays packed, wire +13%
h4, h5  padding, walker registers held after the fenced      no close       +40 to +50    the same
        placement                                                                         
k5, k6  padding, lane 0's walker registers held              no close       +44 to +56    lane 1's walker moves into the own region
======  ===================================================  =============  ============  ==========================================

"No close" marks a stage that ended with over 2,000 tracks. Padding thins the
walkers, and with 6 sites the corridor's density is even at 25 to 35% and the
overflow is gone. But the walkers then spread west, lane 0's into the own
region and lane 1's over lane 0, and every way tried to hold each under its
own lane either crowded the corridor, pulled the walkers to the fence or added
a quarter to the wire.

The fix
-------

``flow/top/pdn.tcl`` sets the M5 pairs at a 5.7 um pitch, ten routing cells,
each pair inside one (t2). T27 is that grid with lane L12's views and the
crosstalk repair, run by the flow from synthesis to GDS; T28 and T29 add the
hold side of that repair and the scan inputs' hold budget (runs/xtalk.rst),
and T30, which is T29 with its last repair held to 310 ps of slew (one hold
buffer changed), is the layout of release 1.2 (``runs/release_1.2.rst``).

=================================  ==============  ==============  ==============
figure                             T26             T27 and T28     T29
=================================  ==============  ==============  ==============
tracks over, first pass            1,397           652             635
tracks over, stage's end           1,089           607             539
tightest cell                      124% at         130% at         131% at
                                   (337.4, 4.6)    (197.2, 4.6)    (196.1, 25.1)
router violations, last round      0               0               0
=================================  ==============  ==============  ==============

Why T21 stalled in the detailed route
-------------------------------------

T21 and T23 were run again from commit 959ab36 at three threads, T23 with the
lane grid of commit 8e266db. Both matched their records up to the global route
(T21: +35.0 ps after placement and 626 tracks over; T23: 1,380 over before the
repair, then +48.3 ps and +4.1 ps at the flow's end). T23's detailed route
again reached no violation. T21's came down to 349 violations at iteration 10
and 217 at iteration 12. Its first pass ended with 80 after 14.5 minutes, and
the reroute in the repair on extracted wires did not clear them. The record's
330 to 386 after twelve rounds was not matched exactly. The detailed route
alone, run again at two threads, gave the same counts as at three threads
through iteration 11.

Every violation lies in the corridor (y = 0.2 to 32.5 um), in two windows:
x = 190 to 211 um under lane 0 and x = 330 to 346 um under lane 1. They are
shorts and spacing faults between signal nets on M2 and M4. Most of them are
on the walkers' own nets and on the buffers that drive them. Of the last 80,
71 lie within 0.3 um of the top's own M5 power pairs at x = 200.64, 335.64
and 341.04 um, although such columns cover only 17% of the width. Each strap
of a pair has a stack of vias down to the M2 rails every 0.54 um along the
corridor.

=================================  ==============  =====================
T21's violations                   iteration 10    end of the first pass
=================================  ==============  =====================
all                                349             80
shorts on M2, M4, M6               97, 45, 28      16, 3, 4
shorts on M3, M5, M7               9               0
spacing and line ends on M2        72              32
spacing and line ends on M4        50              18
other metal faults                 17              2
via faults (V2 to V6)              31              5
under lane 0, under lane 1         240, 109        66, 14
within 0.3 um of an M5 power pair  223 (64%)       71 (89%)
=================================  ==============  =====================

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:u_datapath.g_lane\[0\].u_walker.u_axis_x._0149_ net:net8901
           bbox = (200.4890, 25.4520) - (200.5150, 25.4520) on Layer M2
   violation type: Corner Spacing
           srcs: net:VSS net:net14166
           bbox = (200.6920, 29.6880) - (200.7250, 29.6880) on Layer M4

The lane's low M6 pins change nothing in the corridor. With L10's abstract,
the top has 208 more V6 via arrays on the lanes' M7 straps (at y = 33.6 and
39.0 um, over the lanes), and the lower ends of 51 M7 straps move from 34.94
to 33.58 um. L10's abstract without its four M6 shapes below y = 11.7 um is
identical to L11's, so each run below changes a single input:

=====  ============  ========  =========  ========  ==========  ========  ====================
run    lane views    abstract  placement  walker 0  pins at x   overflow  detailed route
                                          median x  195-210 um
=====  ============  ========  =========  ========  ==========  ========  ====================
T21    L10           L10       +35.0 ps   186.8 um  7,925       626       80 left
T21x   L10           L11       +41.7 ps   187.1 um  7,939       540       57 left, same places
T23x   L11           L10       +26.3 ps   186.9 um  7,789       811       1,661 left when its
                                                                          first pass ended at
                                                                          iteration 8
T23    L11           L11       +51.0 ps   178.4 um  6,870       1,380     none
T23d   L11, density  L11       +21.6 ps   178.8 um  6,956       601       none
       0.605 
=====  ============  ========  =========  ========  ==========  ========  ====================

The pins counted are the signal pins of the cells that are placed in the
corridor between x = 195 and 210 um, where the pairs at 195.24, 200.64 and
206.04 um stand. The overflow is the figure printed at the end of the global
route. Taking the low pins out of T21 did not help, and putting them back
into T23 made it stall. The pins do move the placement, because the placer's
routing estimate reads them. The global placement logs of T21 and T21x agree
in wire length to iteration 100 and first differ in that estimate. The
lane's grid therefore did not decide the route by itself. Each run placed
lane 0's walker and prefetcher in one of two arrangements, and the
arrangement decided the route. In T21, T21x and T23x, 95% of the walker's
cells lie west of x = 210 um, against 206 um in T23 and T23d, and the corridor
holds 12 to 16% more pins over the three pairs.

T21m tested this cause with the placement held. It started from T21's own
global route, with the 1,102 via stacks of the top's M5 pairs in the corridor
at x = 185 to 215 and 325 to 350 um removed, and only the detailed route was
run again. It reached 650 violations at iteration 2, 42 at iteration 4 and
none at the end of its first pass. The whole step, including the repair on
extracted wires, took 1.9 minutes and ended at +53.4 ps and +10.3 ps. T21m is
a test, not a fix, because the cells in those windows lose their straps.

Not checked: only five placements were compared, so it is not known how often
each arrangement occurs. T21, T21x and T23x were stopped in the repair after
the detailed route, and T23d ran to the end of the flow (+42.2 ps, +10.2 ps).
No sign-off ran on any of these runs. T27's grid, with each M5 pair inside one routing cell, is the pitch rule
that L11 applied to the lane.

What was not settled
--------------------

The top's global route still ends 539 tracks over its adjusted capacity (T29),
under the lanes' pins, where each walker packs the corridor. The router reports
free tracks on every one of those edges, and the detailed routes of T27 to
T29 clear them. Holding a thinner walker under its own lane, so that the demand evens out
as in p6, needs a placement control that the trials above did not find.
