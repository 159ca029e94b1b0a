Release 1.2
===========

The run
-------

Release 1.2 is commit 66f84f5. Its figures come from one run of
``make release THREADS=12`` from a clean clone of that commit, with ``build``
a link to an empty folder and the locked limits beside the clone for the
sign-off's lock check. The run started at 15:48 UTC and ended at 17:08 UTC,
4,807 s (1 hour 20 minutes) of wall time on the 15 cores of the build machine. It laid out both
levels from the RTL frozen at commit 8abdfa7 and gave the same layouts as
lane L12 and top T30 of ``runs/runs.rst``, stage for stage (the same slacks,
overflow and router counts in every stage's summary line); it then ran the
whole sign-off of each configuration with the release bars, the project's own
checks, the crosstalk bound, the kit-update ECO and the hand-off views, and
ended with exit status 0.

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
``flat-timing``             func setup +70.1 ps (slow), hold +12.4 ps (fast);
                            inside the lanes +78.8 ps and +12.5 ps, across
                            the lane edges +180.4 ps and +39.1 ps
``vt-share``                SLVT lane 9.9%, top 12.8%
``link-table``              3,376 one-cycle links over 150 um, the longest
                            610.0 um (reset to lane 3's sample port); none
                            inside a walker
``xtalk``, ``xtalk-bad``    PASS: no hold path and no link misses the bound,
                            no setup miss listed; the check stops on a lane
                            parasitics file stripped of its couplings
``check-eco``               lane and top: 0 cells banned, added, resized or
                            moved; macros and pins where they froze
``check-routed-eco``        no barred cell and no cell that drives nothing
``handoff``                 all views of both levels in both configurations
                            built and read back in 152 s; read-back setup
                            within 1 ps of the sign-off's
==========================  ==================================================

The pictures in ``doc/images`` were drawn from L12 and T29. ``make pictures``
on L12 and T30 (the working build, the same layouts as the release run's) drew
them again byte for byte, so they stand for release 1.2.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is commit 608e52a (lane L11, top T26, ``runs/release_1.1.rst``).
Figures of release 1.2 come from the run above; the overflow and tightest
cell from its global-route logs (tracks over the adjusted capacity at the
stage's end, the first pass's in brackets); the crosstalk bound from its
``make xtalk`` (factor 2 for setup at SS, factor 0 for hold at FF, both
modes). Figures of release 1.1 come from ``runs/release_1.1.rst``, its
crosstalk bound from ``runs/xtalk.rst`` (``make xtalk`` on L11 and T26), the
top's tightest cell from ``runs/T27.rst`` (T26 rebuilt), and the lane's
tightest cell from L11 rebuilt to its global route from commit 608e52a at 4
threads (0 tracks over, as in release 1.1's run), since release 1.1's run
kept no such line. Buffers and delay cells of release 1.2 are the ``BUFx``
and ``HBx`` cells of the routed top netlist.

=======================================  ==================  ==================
figure                                   release 1.1         release 1.2
=======================================  ==================  ==================
global route overflow, lane              0                   0
tightest cell, lane                      103% at             106% at
                                         (65.0, 59.3) um     (69.5, 58.1) um
global route overflow, top               1,089 (1,397)       539 (635)
tightest cell, top                       124% at             131% at
                                         (337.4, 4.6) um     (196.1, 25.1) um
lane setup, SS                           +32.9 ps            +69.9 ps
lane hold, FF                            +10.5 ps            +12.2 ps
top setup, SS                            +76.6 ps            +84.3 ps
top hold, FF                             +6.7 ps             +11.2 ps
flat timing setup                        +16.5 ps            +70.1 ps
flat timing hold                         +6.3 ps             +12.4 ps
crosstalk bound, lane setup              -27.4 ps, 10 fail   +45.1 ps
crosstalk bound, lane hold               +2.6 ps             +5.3 ps
crosstalk bound, top setup               -99.1 ps, 82 fail   +65.2 ps
crosstalk bound, top hold                +3.0 ps             +5.1 ps
crosstalk bound, flat setup              -99.1 ps, 151 fail  +15.2 ps
crosstalk bound, flat hold               met                 +1.2 ps (reset
                                                             removal, shift)
crosstalk bound, links (flat)            -99.1 ps, 125 fail  +15.2 ps
top cells, sign-off size check           52,072              51,700
top standard cells placed                66,663              67,411
top buffers, delay cells                 8,793, 4,962        7,469, 5,217
lane power                               45.7 mW             46.0 mW
top power, lanes included                245.0 mW            246.5 mW
lane static drop                         0.88%               0.85%
top static drop, VDD and VSS             1.24%, 1.18%        1.25%, 1.19%
lane clock skew                          33.4 ps             17.7 ps
top clock skew                           56.9 ps             56.8 ps
SLVT share, lane and top                 7.3%, 11.3%         9.9%, 12.8%
links over 150 um                        3,369               3,376
longest fill link                        308.1 um            303.2 um
longest tile request link                549.1 um            549.8 um
longest configuration link               499.6 um            498.0 um
longest reset link                       609.3 um            610.0 um
longest status link                      581.5 um            585.8 um
longest sample link                      549.5 um            563.3 um
longest vertex read link                 488.5 um            488.6 um
longest band state link                  502.7 um            505.5 um
mutants, release bars, lane              90%, 90%            93.3%, 90%
mutants, release bars, top               93.3%, 95%          96.7%, 95%
throughput, samples per kcycle           3,581               3,581
ECO lane setup, hold                     +38.5 ps, +11.0 ps  +63.9 ps, +12.4 ps
ECO top setup, hold                      +68.5 ps, +6.8 ps   +77.3 ps, +10.7 ps
ECO cells changed                        lane 129 resized,   none at either
                                         14 moved; top none  level
=======================================  ==================  ==================

What changed the figures:

* The top's overflow halved with the M5 pairs held inside one routing cell
  (``runs/T27.rst``). It is not zero: the walkers, prefetchers and links of
  each lane fill 40 to 64% of the corridor's rows under that lane's pins,
  and the tightest cell moved there, under lane 0's pins, where it is 7
  points fuller than T26's was. The detailed route ends with no violation.
* The lane gained 37 ps of setup with the soft blockage under its outer east
  banks and its clock pin held mid-edge (``runs/L12.rst``), and its skew
  halved.
* Every crosstalk miss of release 1.1 is gone: the repair after routing now
  repairs setup with couplings doubled and hold without them
  (``runs/xtalk.rst``), which added SLVT cells (lane 9.9%, top 12.8%), and the
  flow gives the main scan inputs 20 ps more hold.
* The ECO changes nothing on either level: under the updated kit the frozen
  layouts keep their timing, slews and capacitances (lane +63.5 ps, top +42.3
  ps setup by the ECO's own timing), and no banned cell is placed.
* The lane's mutant figure at the release bars counts the top bench only,
  through the lanes in place (a bench of the lane's own ports counts only
  outside a release). There lane mutants 15, 19, 98 and 101 survive; the lane
  bench's ``victims`` run catches 15, 19 and 98, and 101 is equivalent
  (``doc/design_review.rst``, rows M4 to M8). At the top 21 and 91 survive
  (rows M2 and M3).

The README against the run
--------------------------

Each figure of the README's table, as the release run gave it.

==============================  ==========================  ===============
figure                          README                      release run
==============================  ==========================  ===============
lane setup, SS                  +69.9 ps                    +69.868 ps
top setup, SS                   +84.3 ps                    +84.258 ps
lane hold, FF                   +12.2 ps                    +12.153 ps
top hold, FF                    +11.2 ps                    +11.249 ps
flat timing setup, hold         +70.1 ps, +12.4 ps          +70.1, +12.4 ps
lane static drop, VDD           0.85%                       0.84957%
top static drop, VDD and VSS    1.25%, 1.19%                1.2519%, 1.1903%
lane clock skew                 17.7 ps                     17.708 ps
top clock skew                  56.8 ps                     56.848 ps
lane power                      46.0 mW                     46.03 mW
top power                       246.5 mW                    246.49 mW
SLVT share                      lane 9.9%, top 12.8%        9.9%, 12.8%
lane die area                   13,080 um2                  13,080 um2
top die area                    90,999 um2                  90,999 um2
cells (size check)              lane 25,725, top 51,700     25,725, 51,700
throughput                      3,581 samples per kcycle    3,581
lane mutants                    93.3% and 90%               93.333%, 90%
top mutants                     96.7% and 95%               96.667%, 95%
top coverage                    99.8% and 98.7%             99.753%, 98.661%
lane coverage                   100% and 100%               100%, 100%
ECO lane setup, hold            +63.9 ps, +12.4 ps                   +63.882, +12.437 ps
ECO top setup, hold             +77.3 ps, +10.7 ps                    +77.291, +10.749 ps
==============================  ==========================  ===============
