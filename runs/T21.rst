T21 to T24: the corridor laid out by its data flow
==================================================

What was seen
-------------

Release 1.0's top (T19) met the clock, but its corridor units were spread
along the strip (runs/T18.rst). Lane 3's walker covered x = 184 to 562 um and
its prefetcher x = 259 to 641 um, the fill engine reached x = 453 um and the
register file x = 539 um, and the fill relay stood at x = 459 um, over lane 2.
The placer draws each register to its largest load. A walker's registers that
take the vertex reads or the row tracker's state went west, the rest east,
and lane 3's band-open loop and its vertex read handshake crossed the corridor
twice in one cycle.

The link table (``make link-table``) of the routed T19 lists 137,596
one-cycle paths whose ends lie more than 150 um apart (worst path from each
start pin to each end, Manhattan distance between the pins, the flow's slow
extraction):

=====================  =======  ============  ==========
group                  paths    longest (um)  its slack
=====================  =======  ============  ==========
fill                   950      517.2         +295.3 ps
tile requests          87       260.0         +132.8 ps
configuration          215      419.5         +148.8 ps
reset                  596      475.3         +260.2 ps
status                 59       535.3         +149.9 ps
samples                162      285.7         +223.3 ps
vertex reads           28,176   340.1         +222.9 ps
band state             4        270.2         +293.5 ps
inside a walker        2,597    392.3         +179.7 ps
inside a shared unit   104,723  405.3         +240.5 ps
other                  27       212.6         +409.2 ps
=====================  =======  ============  ==========

The fix
-------

The RTL change (the specification's section Walker links, frozen at commit
8abdfa7) makes each link between a walker and the shared units a single
register stage with no logic at either end: vertex reads go through one
request slot a client with a returned credit, the read data and the frame and
row state are registered at the lane, and band completions and lane status
are captured beside the shared units. A walker, its prefetcher and its link
then have no one-cycle path to the west, and the placer keeps them together
under their lane. The top bench passes all 12 runs with two new probed
checks. Each was seen to fail on a planted fault: the check that no read
meets a held request slot failed on every run when the link ignored its
credit, and the check that a walker opens a band only on rows that the
tracker still holds failed at 3,286 ns, 70 ns before the AXI model's first
complaint, when the link's copy of the band starts was held high.

The placement hook ``flow/top/place_anchors.tcl`` places the link registers
by query before global placement (the specification's section Placement of
the link registers) and frees them after it.

Trials on lane L10
------------------

Each trial ran the top's placement, and some the clock tree and global route,
on L10's views.

======  =======================================================  ===========  ===========================================
trial   hook                                                     placement    result
======  =======================================================  ===========  ===========================================
a       every shared register on a net with a lane side held     +44.4 ps     a fault of the hook: it followed the reset
        at the region's edge (5,172)                                          and scan enable nets; not kept
b       link registers only (444 at the edge)                    +32.4 ps     walkers together, but the fill engine to
                                                                              x 274, register file 269, arbiter 384 um
c       as b, shared registers east of the edge pulled into a    +37.0 ps     global route stopped: 27,000 tracks over,
        40 um band                                                            in the own region's south
d       as b, shared units fenced into the own region for a      +46.2 ps     every shared cell west of lane 0; one
        first placement, their registers held                                 walker register left at x 292
T21     as d, captures at the edge, relay at x 319 to 379 um     +35.0 ps     1,063 tracks over at global route, 135% at
                                                                              (333, 6) over lane 1's fill pins
T21     relay moved east of lane 1's fill pins (x 362 to 402)    +35.0 ps     626 over, end of global route +12.0 ps;
                                                                              detailed route stuck at 330 to 386
                                                                              violations after 12 rounds, stopped
t21a    as T21, density 0.50                                     +39.2 ps     566 over
t21b    as T21, density 0.42                                     +30.3 ps     843 over
======  =======================================================  ===========  ===========================================

In T21 the nets over the crowded cells (x 180 to 215 and 325 to 350 um) were
mostly the walkers' own: 1,349 of 3,620 inside a walker, 193 of its link and
122 of its prefetcher. Lowering the density did not spread the walkers. The
fill bus was not among them.

The crosstalk cures, again (T22)
--------------------------------

T22 repeated T21's global route from T21's clock tree with the router's
crosstalk cures at their default. The design repair put 29,584 buffers on
24,581 nets. The setup repair started at -754.5 ps, took 5,138 of the cures
out and reached -31.8 ps in its last row before ``final``, where the cures
came back untimed: 4,282 buffers and -212.8 ps. The stage ended at -278.9 ps
(TNS -24,187 ps), with 1,283 tracks over at its worst point, against +12.0 ps
and 626 over without the cures.

The repair's rows before ``final`` count against its 40 ps margin.

====================================  =================  =================
T21's tree, global route              cures left out     cures at default
====================================  =================  =================
design repair buffers                 92                 29,584
setup repair, first row               -85.1 ps           -754.5 ps
setup repair, last row before final   -24.2 ps           -31.8 ps
setup repair, final row               +14.5 ps           -212.8 ps
end of the stage                      +12.0 ps           -278.9 ps
overflow                              626                1,283 at most
====================================  =================  =================

The links in place did not change the mechanism of runs/T18.rst: the repair
still meets the clock only by taking cures out of the corridor's links, and
its last step puts them back. The cures therefore stay out
(``tools/top_global_route.tcl``). A second placement was not tried, since the
first did not close at the stage.

On lane L11 (T23 to T26)
------------------------

T23 is T21's flow on lane L11 (runs/L11.rst), whose M6 straps no longer
stand in the filter strip. Its global route ended 1,061 tracks over (1,380
before repair, the tightest cell 126% at (335, 2) um, over lane 1's fill pins)
and -21.0 ps at the stage's end, yet the detailed route reached no violation
in four rounds, where T21's had stopped improving at 330. Why the lane's grid
made that difference was not settled. The flow ended at +48.3 ps setup and
+4.1 ps hold, the same at 6 and at 8 threads, and T23's whole sign-off
passed (setup +61.5 ps, hold +7.3 ps). Flat timing failed it, though: hold
-0.7 ps on four AXI data inputs into the fill engine's port registers,
which the top's own sign-off read 8 ps better.

=====  ================================================  =====================================
run    change                                            result
=====  ================================================  =====================================
T24    the repair on extracted wires keeps 20 ps of      727 hold buffers, then both rounds
       hold, not 10                                      undone: the worst end did not move
T25    the repairs before routing keep 15 ps of hold,    flat hold +10.0 ps, but flat setup
       the one after it 10                               -14.8 ps at ``sample_valid[0]``: lane
                                                         0's sample port stood mid-strip,
                                                         320 um from its pins
T26    T25, and the sample port registers placed at the  flat timing passes; the release's
       east end beside the sample pins                   layout
=====  ================================================  =====================================

The sample port's output register has only what the 400 ps output budget
leaves, so it belongs beside the pins, as the specification's floorplan
says. The lane's link into it is a plain one-cycle link of up to 550 um.

=================================  ==============  ==============
figure                             T19 (1.0)       T26 (1.1)
=================================  ==============  ==============
placement, after repair            +49.1 ps        -45.4 ps
global route overflow              56              1,089
end of global route                +33.1 ps        +59.8 ps
flow's end, setup                  +41.2 ps        +57.6 ps
flow's end, hold                   +10.4 ps        +11.9 ps
router violations                  0               0
=================================  ==============  ==============

The placement figure of T26 is the estimate before the clock tree, with the
sample ports held at the east end; the tree's repair ends at +45.0 ps.

The placed T26 passes the floorplan check: the relay's registers are centred
at x = 378.6 um, each lane's walker, prefetcher and link registers span 71 to
94 um under their lane (lane 3 from x = 564.2 to 635.4 um), and every cell of
the fill engine, register file and row tracker lies west of lane 0.

The link table of the routed T26 lists 3,369 paths over 150 um, against
137,596 in T19. Both tables, written by ``scripts/link_table.py`` from the
links that ``make link-table`` found, are ``runs/links_T19.rst`` and
``runs/links_T26.rst``; the CSV of every path stays in the build.

=====================  ======  ============  ==========  ==========================================
group                  paths   longest (um)  its slack   why it is not shorter
=====================  ======  ============  ==========  ==========================================
fill                   807     308.1         +197.1 ps   the relay to lane 3's fill pins, the
                                                         relay standing at mid-strip
coordinates            0
hints                  0
tile requests          162     549.1         +186.4 ps   lane 3's fetch credit from its queue,
                                                         which stands at the fill engine
configuration          323     499.6         +185.9 ps   the walk enable and frame registers to
                                                         lane 3's link, one register for four lanes
reset                  695     609.3         +260.6 ps   the top's reset register to lane 3's
                                                         sample port, one reset for the whole top
status                 59      581.5         +187.9 ps   lane 3's sample port, at the east end by
                                                         the output pins, to its status capture
samples                485     549.5         +125.3 ps   lane 0's sample pins to its port at the
                                                         east end, beside the output pins
vertex reads           363     488.5         +345.3 ps   the vertex store's read register to lane
                                                         3's link
band state             273     502.7         +183.3 ps   lane 3's band completion to its capture
                                                         beside the row tracker
inside a walker        0
inside a shared unit   201     186.4         +458.5 ps
other                  1       150.1         +485.4 ps
=====================  ======  ============  ==========  ==========================================

Every link over 300 um that remains is a single register-to-register stage
between the own region and lane 3's end of the corridor, or between a lane
and the sample ports at the east end, with at least 125 ps of slack. A
shorter one would need another register stage, which the coordinate and
sample links cannot take and the others do not need. The group "inside a
walker" counts a lane's walker, prefetcher and link together.
