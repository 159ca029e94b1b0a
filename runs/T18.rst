T18 to T20: the collapse of the top's repair at global route
=============================================================

What was seen
-------------

In runs T13, T14 and T17, the setup repair at the top's global route first
met the clock with margin and then, in its last step, ended 112 to 223 ps
short. Removing one clock buffer (T13, T14) was enough to set it off. The
runs below took T17's clock tree and its global-route stage apart, found
the cause, and laid the top again with the fix.

The repair's own table
----------------------

Run a0 repeated T17's global-route stage from T17's tree, and it repeated
T17 exactly. The rows of the setup repair reached +55.1 ps at the row before
the last, with 274 buffers added and 4,911 taken out. The row ``final`` then
showed 4,581 buffers added and -112.4 ps, and the end of the stage, after
hold repair and the incremental route, read -217.9 ps.

The 4,307 buffers of that last step are the router's crosstalk cures. Its
design repair at the start of the stage had put 30,328 buffers on 24,416
nets, named ``load_slew``, on every net into the lanes or along them
("nets into or over blocks that need sharper edges"), 12 to 35 um apart and
mostly BUFx2. The setup repair met the clock by taking such chains out of
the long links of the corridor, and its last step put them back on those
nets without timing them. No limit of the specification or of the sign-off
asks for these cures, and the sign-off's timing has no crosstalk term.

============================================  ==============  ===============
run a0 to a4: T17's tree, global route only   repair's final  end of stage
============================================  ==============  ===============
a0, as T17                                    -112.4 ps       -217.9 ps
a1, no last-gasp steps                        -105.2 ps       not read
a2, no buffer removal in the setup repair     +37.9 ps        -17.3 ps
a3, no crosstalk cures (152 design buffers)   +60.9 ps        +50.6 ps
a4, setup margin 0 in place of 40             -130.4 ps       not read
============================================  ==============  ===============

The paths
---------

The worst paths at the end of a0, with the place of each start and end
(x, y in um; the lanes stand north of y = 32.7, lane 0 from x = 135 and
lane 3 from x = 563):

=================================================  ===============  ===============  ======
path                                               start            end              cells
=================================================  ===============  ===============  ======
fill engine ``fill_data[247]`` to relay            (42.0, 39.7)     (541.7, 29.2)    52
register file to ``lane_cfg_data[127]`` (lane 3)   (140.4, 31.1)    (584.1, 30.0)    50
lane 3's ``sample_port.count`` to ``result_data``  (560.6, 25.9)    (127.0, 46.7)    34
``rst_n`` through the bypass to lane 3's reset     south edge       (611.9, 27.5)    62
pipeline stage 0
fill engine to lane 1's ``fill_data[238]`` pin     (16.7, 43.5)     (277.6, 32.7)    44
=================================================  ===============  ===============  ======

Each is a one-cycle link of 450 to 600 um whose cells between are the
``load_slew`` chain along the corridor. The registers sit where their
largest load draws them. The relay's 256 registers feed lanes 2 and 3's fill
pins (x 482 to 686) and went beside lane 3, 500 um from the fill engine,
although the RTL means it for the middle of the strip. Lane 3's
configuration register and its reset pipeline went beside lane 3's pins, and
the sample ports beside the output pins at the east edge.

Run a5 (as a3, with every endpoint's start and end listed) showed the same
for the walkers. The walkers stand in the corridor between the vertex reads
in the west region and their lanes. A walker's registers that take the
vertex data or the row tracker's band state were drawn west, and the rest
east, so that paths inside one walker ran up to 525 um (``state`` to
``u_axis_y.row_start``), and lane 3's band-open loop (``next_open`` at
x = 258, through the walker's logic at x = 500, back to ``next_sequence`` at
x = 192) crossed the corridor twice in one cycle. These were the paths of T13
and T14.

Which links end up with their cures taken out and put back depends on the
placement, which is why one clock buffer could tip the result.

Trials at placement
-------------------

Regions were tried first, to keep each walker together and the relay in the
middle. The router's regions are fences: other cells must stay out.

======  ==============================================  =====================================
run     regions                                         result
======  ==============================================  =====================================
v2, v3  a 90 um box per walker, the relay in 40 um      placement -1,058 ps (-984 ps at density
                                                        0.60): prefetchers and queues pushed
                                                        past x = 500
v4, v5  the relay alone, in 20 x 12 um                  global route stopped at 157% crowding
                                                        on the relay's 512 wires
v6      none, buffer removal off, trunk buffer removed  end of stage -147.1 ps, on lane 3's
                                                        band-open loop
v7      the relay alone, in 40 um over the corridor     global route stopped at 149% crowding
v8      walker and prefetcher of each lane, 70 um       placement -2,907 ps
v9      none, no crosstalk cures, trunk buffer removed  end of stage +59.1 ps
v10     as v9, density 0.60                             end of stage +75.7 ps
======  ==============================================  =====================================

The fix
-------

The flow now leaves the crosstalk cures out at the top's global route
(``tools/top_global_route.tcl``). Without them the stage's repair table has
no jump at its last row, and the design repair adds 148 buffers in place of
30,328. The trunk buffer that drove nothing is removed by the trunk script,
and every later step keeps to the barred list. Regions were left out, since
a fence in the corridor pushes the shared logic aside or crowds its wires.

The long links themselves remain: the corridor links of 450 to 600 um and
the walkers' band-open loops now meet the clock without cures, with the
margins below. The top is not buffered against crosstalk, which no check of
the sign-off covers.

Runs on lane L10
----------------

===  ========  ==========================  =============  ============  ========
run  density   trunk                       repair's       end of the    overflow
                                           final row      stage
===  ========  ==========================  =============  ============  ========
T18  0.55      west buffer removed         +36.8 ps       -11.7 ps      3
T19  0.60      west buffer removed         +64.7 ps       +33.1 ps      56
T20  0.65      west buffer removed         +35.7 ps       +19.3 ps      61
===  ========  ==========================  =============  ============  ========

T18 went on to GDS (setup +62.6 ps and hold +10.8 ps after the repair on
extracted wires). Its global route ended 11.7 ps short on one path inside the
fill engine (``skid_id[3]``, a path of logic within the west region), after
the hold repair and the incremental route, not on a corridor link; the setup
repair's rows showed no jump. T19 and T20 close at global route with the
buffer removed and the density changed both ways from T19's, so the result
no longer rests on one placement. The flow takes 0.60, T19's density.
