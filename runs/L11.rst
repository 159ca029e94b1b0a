L11: the lane's last three tracks
=================================

What was seen
-------------

L10's global route ended three tracks over its adjusted capacity, one track
on each of three horizontal edges at x = 27.4 um, y 4 to 7 um, in the
filter's strip under the inner west bank column (runs/L10.rst). The
congestion report of L10:

.. code-block:: text

   (27.36, 4.56) - (27.93, 5.13)   capacity:18 usage:19
   (27.36, 5.13) - (27.93, 5.70)   capacity:17 usage:18
   (27.36, 6.84) - (27.93, 7.41)   capacity:16 usage:17

Why
---

Two things meet there. The strip under the west banks is nearly full: its
horizontal use is 83 to 86% at x 13 to 36 um, against 63 to 75% under the open
middle, because its wires cannot rise through the banks. And an M5 power
pair straddles a routing-cell edge at x = 27.93 um: the VSS strap (27.780 to
27.900) and the VDD strap (27.972 to 28.092) lie on either side of it, and the
router charges the M2 to M5 via stacks of both straps to that one edge. A
capacity probe read 8.5 free tracks in that column against 9.4 to 10.0 in its
neighbours, and the other straddling pairs showed the same dip (x 38.6 and
103.6 um). Moving the M5 offset alone (trial t1) moved the overflow to the new
straddling pairs at x 22.2 and 103.2 um, which confirmed the cause.

Trials
------

Each trial ran from the floorplan to the end of the global route on L10's
netlist.

=====  ==============================================  =========  ============
trial  change                                          overflow   setup at
                                                                  global route
=====  ==============================================  =========  ============
t0     L10 as it is                                    3          +24.0 ps
t1     M5 offset 0.5 um                                10         +20.2 ps
t2     M5 pitch 5.7 um, offset 0.3 um                  2          +49.4 ps
t3     M5 pitch 5.7 um, each pair inside one cell      2          +31.4 ps
t4     sample pins held to x 45 to 95 um               63         +17.2 ps
t6     t3 and the placer's congestion target 0.9       3          +18.7 ps
t7     M6 straps out of the strip only                 1          +23.7 ps
t8     t3 and t7                                       0          +14.8 ps
t9     t2 and t7                                       0          +16.8 ps
t10    M5 pitch 5.13 um and t7                         2          +11.2 ps
=====  ==============================================  =========  ============

A partial placement blockage of 65% under the west strip (t5) stopped at
detailed placement, with taps under the blockage.

The fix
-------

``flow/lane/pdn.tcl`` now sets the M5 pairs at a pitch of 5.7 um, ten routing
cells, with each pair in the middle of one cell, and starts the M6 straps at
y = 11.7 um, in the halo row under the banks. The two M6 pairs that stood in
the strip each took a row of M6 tracks there. The strip's rails reach the M6
grid through the M5 straps, at most 12 um away. The lane's M6 supply pins
below y = 11.7 um are gone, so the top needs new lane views.

L11 is t8 run by the flow: the global route ends with no overflow, and the
detailed route with no violation.

=======================  ===============  ===============
figure                   L10              L11
=======================  ===============  ===============
global route overflow    3                0
setup at global route    +24.0 ps         +14.8 ps
setup, flow's end        +45.3 ps         +16.5 ps
hold, flow's end         +12.3 ps         +11.3 ps
router violations        0                0
=======================  ===============  ===============

The whole sign-off of L11 (the recording run of release 1.1) passes, and
shows what the fix cost:

=======================  ===============  ===============
sign-off figure          L10              L11
=======================  ===============  ===============
setup slack, SS          +52.8 ps         +32.9 ps
hold slack, FF           +12.2 ps         +10.5 ps
static drop              0.35%            0.88%
clock skew               29.1 ps          33.4 ps
power                    45.8 mW          45.7 mW
=======================  ===============  ===============

The drop rose because the filter strip's cells now reach the M6 grid through
the M5 straps alone, up to 12 um. It stays within the lane's 1% share of the
3% limit, with 0.12 points to spare.

What was not settled
--------------------

The lane's worst path at the flow's end is now inside the cache (the
coordinate input to the request gate's clock gate), not in the strip. Three
more placement seeds on each floorplan gave overflows of 13, 2 and 27 with
L10's grid and 1, 1 and 17 with L11's, and setup of +17.9 to +25.9 ps against
+32.5 to +53.7 ps. The fix lowers the overflow and raises the slack on
average, but with the fourth seed 17 tracks still overflowed under the inner
east bank (x 108 to 115 um), so that demand is not solved for every
placement. The flow's own seed is fixed, so its runs repeat.
