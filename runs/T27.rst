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
scan chains of the lanes to the top's scan ports       about 30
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

======  ===================================================  ============  ============  ==========================================
trial   change                                               tracks over   setup, tree   result
======  ===================================================  ============  ============  ==========================================
T26     release 1.1                                          1,397 / 1,089 +45.0 ps
t1      M5 VSS and VDD half a pitch apart, 5.7 um            2,070 / 1,411 +43.7 ps      twice as many columns lose tracks
t2      M5 pairs at 5.7 um, each inside one cell             623 / 550     +49.7 ps      the grid's fix
q       t2 at an 11.4 um pitch                               1,034 / 739   +60.0 ps      fewer pairs, same loss a pair
t3      t2, walker cells padded by 2 sites a side            850 / 627     +67.8 ps      lane 1 worse, lane 2 better
p4      t2, padded by 4 sites                                32 / 117      +39.6 ps      lane 0's walker in the own region (x 47)
p6      t2, padded by 6 sites                                11 / 7        +30.8 ps      lane 0's walker from x 22, lane 1's over lane 0
f4, f6  padding and a fence for each lane's section          no close      -418 ps       fences crowd the corridor
g5, g6  padding and one fence over the corridor              no close      -401 ps       the same
c5, c6  padding, own region closed to its first members      10,171 / 475  +41 to +51    the ports' buffers pushed east, west at 207%
w4, w5  padding, own region closed to all other cells        no close      -169 ps       walkers drawn to the fence
v4, v5  padding, own region closed to the cells a plain      758 / 744     +37.9 ps      walkers held under their lanes, wire +25%
        placement puts there                                                             
s0, s2  walker registers stretched over the lane's section   1,088 / 928   +57.7 ps      the logic stays packed, wire +13%
h4, h5  padding, walker registers held after the fenced      no close      +40 to +50    the same
        placement                                                                        
k5, k6  padding, lane 0's walker registers held              no close      +44 to +56    lane 1's walker moves into the own region
======  ===================================================  ============  ============  ==========================================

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
crosstalk repair (runs/xtalk.rst), run by the flow from synthesis to GDS:

=================================  ==============  ==============
figure                             T26             T27
=================================  ==============  ==============
tracks over, first pass            1,397           652
tracks over, stage's end           1,089           607
tightest cell                      124% at         130% at
                                   (337.4, 4.6)    (197.2, 4.6)
=================================  ==============  ==============

What was not settled
--------------------

The top's global route still ends about 600 tracks over its adjusted capacity,
under the lanes' pins, where each walker packs the corridor. The router reports
free tracks on every one of those edges, and the detailed route of T27 clears
them. Holding a thinner walker under its own lane, so that the demand evens out
as in p6, needs a placement control that the trials above did not find.
