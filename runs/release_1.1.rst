Release 1.1
===========

The run
-------

Release 1.1 is commit 608e52a. Its figures come from one run of
``make release THREADS=12`` from a clean clone of that commit, with ``build``
a link to an empty folder and the locked limits beside the clone for the
sign-off's lock check. The run started at 04:04 UTC and ended at 05:39 UTC,
5,685 s (1 hour 35 minutes) of wall time on the 15 cores of the build machine.
It laid out both levels from the RTL frozen at commit 8abdfa7 (lane L11 and
top T26, the same layouts as those of ``runs/runs.rst``, which the recorded
figures of ``runs/signoff.csv`` come from), ran the whole sign-off of each
configuration with the release bars, the project's own checks, the
kit-update ECO and the hand-off views, and ended with exit status 0.

Verdicts
--------

::

  SIGNOFF PASS eis_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS grassquit_eis: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS eis_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS grassquit_eis_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks in the same run:

==========================  ==================================================
check                       result
==========================  ==================================================
``xcheck``                  no control output unknown in 2,000 cycles after
                            reset
``check-floorplan``         lane 29 and top 62 targets pass, the places of the
                            relay, walkers and shared units among them
``check-routed``            no barred cell and no cell that drives nothing,
                            both levels, func and shift mode
``scan-shift-lane``,        8 lane chains and all 48 chains of the top shift
``scan-shift-top``          through the routed netlists
``flat-timing``             func setup +16.5 ps (slow, inside a lane), hold
                            +6.3 ps (fast); across the lane edges +110.4 ps
                            and +41.4 ps
``vt-share``                SLVT lane 7.3%, top 11.3%
``check-eco``               lane 129 cells resized, 14 of them moved (0.04%);
                            top unchanged; none banned
``check-routed-eco``        no barred cell and no cell that drives nothing
``handoff``                 all views of both levels in both configurations
                            built and read back in 148 s
==========================  ==================================================

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is commit c273845 (lane L10, top T19, ``runs/release_1.0.rst``).
Figures of release 1.1 come from the run above, the link lengths from
``make link-table`` on the routed T26 (``runs/links_T26.rst``) and T19
(``runs/links_T19.rst``), and the overflow from the flow's global route.

=======================================  ==============  ==============
figure                                   release 1.0     release 1.1
=======================================  ==============  ==============
lane setup, SS                           +52.8 ps        +32.9 ps
lane hold, FF                            +12.2 ps        +10.5 ps
top setup, SS                            +64.2 ps        +76.6 ps
top hold, FF                             +9.5 ps         +6.7 ps
flat timing setup                        +45.2 ps        +16.5 ps
flat timing hold                         +4.0 ps         +6.3 ps
top cells, sign-off size check           50,332          52,072
top standard cells placed                64,845          66,663
top buffers, delay cells                 7,371, 5,249    8,793, 4,962
lane power                               45.8 mW         45.7 mW
top power                                245.5 mW        245.0 mW
lane static drop                         0.35%           0.88%
top static drop                          1.12%           1.24%
global route overflow, lane              3               0
global route overflow, top               56              1,089
links over 150 um                        137,596         3,369
longest fill link                        517.2 um        308.1 um
longest tile request link                260.0 um        549.1 um
longest configuration link               419.5 um        499.6 um
longest reset link                       475.3 um        609.3 um
longest status link                      535.3 um        581.5 um
longest sample link                      285.7 um        549.5 um
longest vertex read link                 340.1 um        488.5 um
longest band state link                  270.2 um        502.7 um
longest link inside a walker             392.3 um        none over 150 um
longest link inside a shared unit        405.3 um        186.4 um
coordinate and hint links                none over 150   none over 150
throughput                               3,598           3,581
=======================================  ==============  ==============

The lane lost 20 ps of setup slack and gained 0.53 points of static drop with
the grid that cleared its global route (``runs/L11.rst``), and the top's hold
slack at sign-off fell by 2.8 ps, while its flat hold rose by 2.3 ps.

In release 1.0 a walker's registers spread over up to 380 um and most long
paths ran inside the walkers and the fill engine, where logic lies between the
registers. In release 1.1 every link over 300 um is a single register stage
between the own region and lane 3's end of the corridor, or between a lane
and the sample ports at the east end, and the walkers, fill engine and
register file each stand in one place. The links to lane 3 are longer than
before because the walker that they feed now stands under lane 3, not
halfway along the corridor, and the sample links because the sample ports
now stand beside their pins (``runs/T21.rst``).

The README against the run
--------------------------

Each figure of the README's table, as the release run gave it.

==============================  ==========================  ===============
figure                          README                      release run
==============================  ==========================  ===============
lane setup, SS                  +32.9 ps                    +32.917 ps
top setup, SS                   +76.6 ps                    +76.610 ps
lane hold, FF                   +10.5 ps                    +10.505 ps
top hold, FF                    +6.7 ps                     +6.744 ps
flat timing setup, hold         +16.5 ps, +6.3 ps           +16.5, +6.3 ps
lane static drop, VDD           0.88%                       0.87886%
top static drop, VDD and VSS    1.24%, 1.18%                1.2416%, 1.1804%
lane clock skew                 33.4 ps                     33.413 ps
top clock skew                  56.9 ps                     56.852 ps
lane power                      45.7 mW                     45.65 mW
top power                       245.0 mW                    244.97 mW
SLVT share                      lane 7.3%, top 11.3%        7.3%, 11.3%
lane die area                   13,080 um2                  13,080 um2
top die area                    90,999 um2                  90,999 um2
cells (size check)              lane 25,725, top 52,072     25,725, 52,072
throughput                      3,581 samples per kcycle    3,581
lane mutants                    90% and 90%                 90%, 90%
top mutants                     93.3% and 95%               93.333%, 95%
top coverage                    99.8% and 98.7%             99.753%, 98.661%
lane coverage                   100% and 100%               100%, 100%
ECO lane setup, hold            +38.5 ps, +11.0 ps          +38.499, +11.018 ps
ECO top setup, hold             +68.5 ps, +6.8 ps           +68.478, +6.777 ps
==============================  ==========================  ===============
