T13 to T17: top power grid for the lanes' current
==================================================

What was seen
-------------

Run T12 failed only the static IR drop: 3.42% on VDD and 3.48% on VSS
against the top's 2%, at the single node where the analysis draws each
lane's 45.8 mW. The branch currents of that analysis showed how the current
reaches that node. It enters each of the lane's M6 pin shapes at the lane's
centre, runs along the M6 pin to the nearest M7 strap of its net, and climbs
that one strap to the M8 straps at a 20 um pitch. The M6 run grew with the
distance from the lane's centre to the nearest strap (0.04 um at lane 3,
4.4 um at lane 1), and lane 1 dropped the most.

Grid experiments
----------------

Each grid was built on the T12 floorplan and analyzed with the bumps of the
sign-off configuration, first with the lanes and memories alone, and then on
T12's routed top with its grid swapped and the instance powers of T12's
sign-off. Both gave the same worst figures.

=============================================  ========  ========
grid                                           VDD       VSS
=============================================  ========  ========
T12: M8 straps at 20 um                        3.42%     3.48%
M8 straps at 4.8 um                            2.42%     2.48%
M7 strap pair over each lane's centre alone    3.23%     2.96%
M8 at 5.2 um and the M7 pair (T13 and T16)     1.18%     1.20%
=============================================  ========  ========

M8 carries no signals, so its straps now stand at a 5.2 um pitch (1.6 um
wide, 1.0 um apart, as pdngen asks of long straps). The lane grid adds one
VDD and one VSS strap on M7, 1.088 um wide, 0.816 um either side of the
lane's centre, joined to the lane's M6 pins and to M8. They close 34 of the
M7 tracks over each lane, which the top uses little there.

Runs
----

T13 laid the top with this grid and with the clock trunk's last west buffer,
which drives nothing, removed. The repair at global route then reached
+35 ps, and its last step inserted about 4,400 buffers and ended at
-223 ps (360 endpoints), on paths of lane 3's walker that run 270 um along
the corridor. T14 repeated T13 with T12's grid and also missed (-112.7 ps).
T15, T12's grid with the trunk as before, repeated T12 exactly at global route
(same track demand, +63.1 ps), so the flow repeats and the grid was not the
cause. T16, the new grid with the trunk as before, reached +79.1 ps at global
route and went on to GDS.

===  ==========================  ==============  ========  ========
run  grid, trunk                 global route    overflow  routed
===  ==========================  ==============  ========  ========
T13  new, last buffer removed    -223.0 ps       27        stopped
T14  T12, last buffer removed    -112.7 ps       17        stopped
T15  T12, as T12                 +63.1 ps        10        stopped
T16  new, as T12                 +79.1 ps        21        +17.7 ps
===  ==========================  ==============  ========  ========

The trunk's west end buffer stays. Removing it moved the lane clocks by a
few picoseconds, and two of two runs then missed at global route. Why that
step reacts so strongly was not found. The buffer is listed as a weakness.

T16 routed with no router violation. On the flow's own extraction setup was
+17.7 ps at the slow corner and hold +10.2 ps at the fast one. The flat timing
of T16 with lane L9 passed in both modes at both corners, with setup +40.9 ps
(inside the lanes) and hold +10.3 ps.

T16's sign-off failed on its new straps. The deck allows M7 at most 640 nm
wide (``M7.W.2``, 6 markers), and a macro grid's straps replace the top's over
the macro, so T16 fed each lane's M6 pins from one strap pair alone. The
sign-off of T16 also ran on a lane GDS that had been written again (same
cells, new date), so it read no lane power and its IR figures (0.76% and
0.68%) did not count the lanes.

T17 gives each lane the top's straps at 10.8 um again, from the lane grid,
and three 0.544 um pairs at its centre in place of the wide pair. The grid
experiment read 1.12% and 1.08%. At global route the repair's last step again
added about 4,500 buffers and ended at -112 ps, which passing
``-skip_last_gasp`` to that repair did not change (the same result to the
picosecond). The repair on extracted wires after the detailed route closed it:
+18.9 ps setup and +10.4 ps hold on the flow's extraction, no router
violation.

The whole sign-off of T17 on lane L9 gives SIGNOFF PASS, 29 checks::

  pass slack setup/func/SS: 0.020561 ns, u_datapath.u_fill_engine.fill_data[77] to u_lane1/fill_data[77]
  pass slack hold/func/FF: 0.009325 ns
  pass ir drop/VDD: 1.1183 % (at most 2), 7.83 mV at u_lane0 (202.26, 80.007)
  pass ir drop/VSS: 1.0786 % (at most 2), 7.55 mV at u_lane3 (629.988, 79.623)

The flat timing of T17 with L9 passes in both modes at both corners (func SS
setup +18.9 ps, func FF hold +1.2 ps). The hold figure is lower than
sign-off's because the flat session's mean clock arrival includes the lanes'
registers, which moves the input budgets (``runs/flat_timing.rst``).

The cause of the collapsing last step at global route was not found. The
post-route repair absorbed it in T17, but a clean rebuild after any change to
the top's placement may land on either side.
