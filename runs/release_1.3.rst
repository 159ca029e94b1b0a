Release 1.3
===========

The run
-------

Release 1.3 is commit 385dd97. Its figures come from one run of
``make release THREADS=12`` from a clean clone of that commit, with ``build``
a link to an empty folder and the locked limits beside the clone for the
sign-off's lock check. The run started at 03:43 UTC and ended at 05:10 UTC,
5,231 s (1 hour 27 minutes) of wall time on the 15 cores of the build machine.
It laid out both levels from the RTL of commit 0df3fd2 and gave the same
layouts as lane L14 and top T48 of ``runs/runs.rst``, stage for stage (the
same slacks, clock spreads and overflow in every stage's summary line); it
then ran the whole sign-off of each configuration with the release bars, the
project's own checks, the crosstalk bound, the kit-update ECO and the hand-off
views, and ended with exit status 0.

Release 1.3 recovers power and area: each SRAM's clock is gated by its enable
(the only RTL change since release 1.1, commit 0df3fd2), the memories' gates
are fed two tree levels above the register leaves, the scan chains are
regrouped by clock leaf, the lane's link inputs have a hold budget of 30 ps,
the crosstalk rounds after routing add no buffers, and the top's clock taps
are balanced at both corners (``runs/power.rst``, ``runs/L13.rst``,
``runs/T31.rst``). The bench is the same as release 1.2's.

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
``flat-timing``             func setup +52.1 ps (slow), hold +12.5 ps (fast);
                            inside the lanes +85.4 ps and +13.1 ps, across
                            the lane edges +129.0 ps and +29.9 ps
``vt-share``                SLVT lane 7.2%, top 10.6%
``link-table``              3,352 one-cycle links over 150 um, the longest
                            610.4 um (reset to lane 3's sample port); none
                            inside a walker
``xtalk``, ``xtalk-bad``    PASS: no hold path and no link misses the bound,
                            no setup miss listed; the check stops on a lane
                            parasitics file stripped of its couplings
``check-eco``               lane and top: 0 cells banned, added, resized or
                            moved; macros and pins where they froze
``check-routed-eco``        no barred cell and no cell that drives nothing
``handoff``                 all views of both levels in both configurations
                            built and read back in 157 s; read-back setup
                            within 0.6 ps of the sign-off's
==========================  ==================================================

The pictures in ``doc/images`` were drawn by ``make pictures`` from L14 and
T48 in the working build, whose final DEFs have the same SHA-256 sums as this
run's, so they stand for release 1.3. The power breakdown below was run again
on this run's sign-off folders and gave the same tables.

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is commit 66f84f5 (lane L12, top T30, ``runs/release_1.2.rst``).
Figures of release 1.3 come from the run above: slacks, skew, drop and power
from its sign-off reports, flat timing, the crosstalk bound (factor 2 for setup
at SS, factor 0 for hold at FF, both modes), the SLVT share and the links from
its project checks, the overflow from its global-route logs (tracks over the
adjusted capacity at the stage's end). Buffers and hold cells are the ``BUF*``
and ``HB*`` cells of each level's final DEF. Figures of release 1.2 come from
``runs/release_1.2.rst``, and its lane's buffer count from L12's final DEF.

=======================================  ==================  ==================
figure                                   release 1.2         release 1.3
=======================================  ==================  ==================
lane power                               46.0 mW             35.1 mW
block power (top, lanes included)        246.5 mW            185.5 mW
top's own cells and SRAMs                62.4 mW             45.0 mW
lane setup, SS                           +69.9 ps            +91.4 ps
lane hold, FF                            +12.2 ps            +12.7 ps
top setup, SS                            +84.3 ps            +62.5 ps
top hold, FF                             +11.2 ps            +11.0 ps
flat timing setup                        +70.1 ps            +52.1 ps
flat timing hold                         +12.4 ps            +12.5 ps
crosstalk bound, lane setup              +45.1 ps            +58.6 ps
crosstalk bound, lane hold               +5.3 ps             +13.1 ps
crosstalk bound, top setup               +65.2 ps            +51.8 ps
crosstalk bound, top hold                +5.1 ps             +12.2 ps
crosstalk bound, flat setup              +15.2 ps            +32.0 ps
crosstalk bound, flat hold               +1.2 ps (reset      +10.8 ps (reset
                                         removal, shift)     removal, shift)
crosstalk bound, links (flat)            +15.2 ps            +32.0 ps
global route overflow, lane              0                   0
global route overflow, top               539 (635)           2
lane clock skew                          17.7 ps             62.8 ps
top clock skew                           56.8 ps             42.4 ps
lane static drop, VDD                    0.85%               0.70%
top static drop, VDD and VSS             1.25%, 1.19%        0.96%, 0.91%
SLVT share, lane and top                 9.9%, 12.8%         7.2%, 10.6%
lane buffers, hold cells                 1,307, 4,928        1,483, 2,886
top buffers, hold cells                  7,469, 5,217        7,327, 3,143
top cells, sign-off size check           51,700              52,002
top standard cells placed                67,411              64,222
links over 150 um                        3,376               3,352
longest reset link                       610.0 um            610.4 um
mutants, release bars, lane              93.3%, 90%          93.3%, 90%
mutants, release bars, top               96.7%, 95%          96.7%, 95%
throughput, samples per kcycle           3,581               3,581
ECO lane setup, hold                     +63.9 ps, +12.4 ps  +88.0 ps, +12.8 ps
ECO top setup, hold                      +77.3 ps, +10.7 ps  +57.0 ps, +11.9 ps
ECO top power                            247.1 mW            186.1 mW
ECO cells changed                        none at either      none at either
                                         level               level
=======================================  ==================  ==================

Power and cells by group
------------------------

``make power-breakdown`` splits each level's sign-off power by function (how
cells are grouped: ``runs/power.rst``). Release 1.2's columns come from its
release run's sign-off outputs, release 1.3's from this run's; both levels of
both releases reconcile with their sign-off totals. Power in mW at the
workload, TT, func mode; cells and area without fillers, decaps and taps.

=====================  =======  =======  =======  =======
power, mW              lane     lane     top      top
                       1.2      1.3      1.2      1.3
=====================  =======  =======  =======  =======
clock tree             2.267    1.779    7.081    7.185
clock gates            0.112    0.178    0.001    0.016
register clock pins    3.012    2.951    12.493   12.489
registers              0.785    0.713    0.927    0.840
combinational logic    0.988    0.929    1.080    1.052
repair buffers         0.173    0.161    0.937    0.860
hold delay cells       0.088    0.072    0.198    0.177
corridor repeaters                       1.831    1.722
SRAMs, Liberty part    22.604   12.337   19.829   2.710
SRAMs, fixed part      16.000   16.000   18.000   18.000
lanes                                    184.117  140.484
total                  46.029   35.121   246.492  185.533
=====================  =======  =======  =======  =======

=====================  =================  =================  =================  =================
cells, area um2        lane 1.2           lane 1.3           top 1.2            top 1.3
=====================  =================  =================  =================  =================
clock tree             497, 87.48         512, 77.10         517, 131.98        463, 133.92
clock gates            93, 50.55          101, 38.19         2, 0.52            9, 2.67
registers              6,931, 2540.73     6,931, 2533.58     11,494, 4226.99    11,494, 4209.14
combinational logic    18,534, 1679.43    18,625, 1675.40    39,816, 3452.47    39,750, 3431.69
repair buffers         1,783, 144.90      1,859, 139.41      5,787, 544.99      5,048, 492.24
hold delay cells       4,928, 295.93      2,886, 173.95      5,217, 321.68      3,143, 195.81
corridor repeaters                                           4,578, 402.61      4,315, 377.65
SRAMs                  8, 5617.92         8, 5617.92         7, 7006.44         7, 7006.44
lanes                                                        4, 52,320.04       4, 52,320.04
total                  32,774, 10,416.9   30,922, 10,255.6   67,422, 68,407.7   64,233, 68,169.6
=====================  =================  =================  =================  =================

Leakage of the standard cells by threshold (R, L, SL): lane 0.003, 0.004,
0.020 mW in release 1.3; top 0.006, 0.012, 0.076 mW. The registers behind a
clock gate are 66.8% of the lane's and 1.9% of the top's, as in release 1.2.

What changed the figures
------------------------

* Power fell 24.7% (block), 23.7% in the lane and 28% in the top's own cells
  and SRAMs, almost all of it SRAM clock power: the banks clock only in the
  52% of cycles that access them, and the top's stores in under 1%.
* The top's hold cells fell from 5,217 to 3,143, mostly on scan inputs (the
  chains regrouped by clock leaf) and SRAM inputs (the gates fed two levels
  up); the lane's from 4,928 to 2,886 (the link inputs' 30 ps budget and the
  regrouped chains). The top's buffers stayed about where they were: most are
  link repeaters, the scan-enable tree and setup repair.
* The top's clock skew fell to 42.4 ps with the taps balanced at the slow and
  the fast corner at once (T48); balanced at the slow corner alone it had
  risen to 60.0 ps (T46).
* The top's setup margin fell from +84.3 to +62.5 ps and the flat one from
  +70.1 to +52.1 ps: the top repairs to a setup margin of 20 ps before routing
  (40 ps in release 1.2).
* The top's global route ends 2 tracks over instead of 539; the crosstalk
  rounds no longer rebuffer hundreds of paths at once.
* The lane's clock skew rose from 17.7 to 62.8 ps with its latest registers
  behind the miss queue's clock gates; the cause was not found
  (``runs/L13.rst``).

Release goals
-------------

====================================  ===================  ====================  ======
goal                                  target               release 1.3           result
====================================  ===================  ====================  ======
block power at the workload           at most 234.2 mW     185.5 mW              met
each level lower than release 1.2     lane 46.0, top own   lane 35.1, top own    met
                                      62.4 mW              45.0 mW
top buffers and hold cells            at most 8,880        10,470                missed
lane buffers and hold cells           fewer than L12's     4,369 against 6,235   met
                                      6,235
top clock skew                        below 56.8 ps        42.4 ps               met
sign-off with the release bars        all four             PASS in all four      met
crosstalk bound                       every hold path and  met                   met
                                      link
top global route                      no worse than 539    2 tracks              met
lane static drop                      within 1%            0.70%                 met
throughput                            2,986 per kcycle     3,581                 met
====================================  ===================  ====================  ======

The buffer and hold-cell goal was missed in every run of ``runs/T31.rst``
(T33 11,266, T35 11,278, T37 11,258, T44 11,480, T46 10,675, T48 10,470). The
hold cells follow the couplings-free hold bound, which the repair after
routing meets at 10 ps (T36 and T37 put about 1,500 back after routing when
the padding before it was taken away); most buffers are link repeaters (about
2,400), the scan-enable tree (420 to 660) and setup repair.

Not done in this release: clock gating of the top's registers (98% ungated,
12.5 mW on their clock pins) and a swap of the SLVT cells that setup no longer
needs (their leakage, 0.076 mW at the top, bounds the gain).

The README against the run
--------------------------

Each figure of the README's table, as the release run gave it.

==============================  ==========================  ===================
figure                          README                      release run
==============================  ==========================  ===================
lane setup, SS                  +91.4 ps                    +91.358 ps
top setup, SS                   +62.5 ps                    +62.543 ps
lane hold, FF                   +12.7 ps                    +12.666 ps
top hold, FF                    +11.0 ps                    +11.047 ps
flat timing setup, hold         +52.1 ps, +12.5 ps          +52.1, +12.5 ps
lane static drop, VDD           0.70%                       0.70229%
top static drop, VDD and VSS    0.96%, 0.91%                0.95529%, 0.90829%
lane clock skew                 62.8 ps                     62.772 ps
top clock skew                  42.4 ps                     42.360 ps
lane power                      35.1 mW                     35.121 mW
top power                       185.5 mW                    185.533 mW
SLVT share                      lane 7.2%, top 10.6%        7.2%, 10.6%
lane die area                   13,080 um2                  13,080 um2
top die area                    90,999 um2                  90,999 um2
cells (size check)              lane 25,751, top 52,002     25,751, 52,002
throughput                      3,581 samples per kcycle    3,581
lane mutants                    93.3% and 90%               93.333%, 90%
top mutants                     96.7% and 95%               96.667%, 95%
top coverage                    99.8% and 98.7%             99.753%, 98.661%
lane coverage                   100% and 100%               100%, 100%
ECO lane setup, hold            +88.0 ps, +12.8 ps          +88.010, +12.823 ps
ECO top setup, hold             +57.0 ps, +11.9 ps          +57.023, +11.853 ps
==============================  ==========================  ===================
