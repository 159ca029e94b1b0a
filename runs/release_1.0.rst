Release 1.0
===========

The run
-------

Release 1.0 is commit c273845. Its figures come from one run of
``make release THREADS=8`` from a clean clone of that commit, with ``build``
a link to an empty folder and the locked limits beside the clone for the
sign-off's lock check. The run started at 18:35 UTC and ended at 20:30 UTC,
6,913 s (1 hour 55 minutes) of wall time on the 15 cores of the build machine. It laid out both
levels from the RTL frozen at commit 3541e22 (lane L10 and top T19, the same
layouts as those of ``runs/runs.rst``, which the recorded figures of
``runs/signoff.csv`` come from), ran the whole sign-off of each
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
``check-floorplan``         lane 29 and top 54 targets pass
``check-routed``            no barred cell and no cell that drives nothing,
                            both levels, func and shift mode
``scan-shift-lane``,        8 lane chains and all 48 chains of the top shift
``scan-shift-top``          through the routed netlists
``flat-timing``             func setup +45.2 ps (slow), hold +4.0 ps (fast)
``vt-share``                SLVT lane 7.6%, top 16.3%
``check-eco``               lane unchanged; top 3 cells added, 3 resized, none
                            moved or banned
``check-routed-eco``        no barred cell and no cell that drives nothing
``handoff``                 all views of both levels in both configurations
                            built and read back in 253 s; read-back setup
                            lane +53.5 ps and top +63.5 ps against sign-off's
                            +52.8 and +64.2 ps (frozen), lane +47.3 and top
                            +62.2 ps against +48.0 and +63.0 ps (ECO)
==========================  ==================================================

The README against the run
--------------------------

Each figure of the README's table, as the release run gave it.

==============================  ==========================  ===============
figure                          README                      release run
==============================  ==========================  ===============
lane setup, SS                  +52.8 ps                    +52.802 ps
top setup, SS                   +64.2 ps                    +64.196 ps
lane hold, FF                   +12.2 ps                    +12.159 ps
top hold, FF                    +9.5 ps                     +9.474 ps
flat timing setup, hold         +45.2 ps, +4.0 ps           +45.2, +4.0 ps
lane static drop, VDD           0.35%                       0.35471%
top static drop, VDD and VSS    1.12%, 1.08%                1.1183%, 1.0783%
lane clock skew                 29.1 ps                     29.089 ps
top clock skew                  53.1 ps                     53.136 ps
lane power                      45.8 mW                     45.76 mW
top power                       245.5 mW                    245.5 mW
SLVT share                      lane 7.6%, top 16.3%        7.6%, 16.3%
lane die area                   13,080 um2                  13,080 um2
top die area                    90,999 um2                  90,999 um2
cells (size check)              lane 25,725, top 50,332     25,725, 50,332
throughput                      3,598 samples per kcycle    3,598
lane mutants                    90% and 90%                 90%, 90%
top mutants                     93.3% and 95%               93.333%, 95%
top coverage                    99.7% and 98.8%             99.745%, 98.776%
lane coverage                   100% and 100%               100%, 100%
ECO lane setup, hold            +48.0 ps, +12.4 ps          +48.027, +12.427 ps
ECO top setup, hold             +63.0 ps, +9.6 ps           +62.959, +9.643 ps
==============================  ==========================  ===============

Figures of the README that this run does not make come from the probed bench
(``make bench-probes``: demand misses per segment, refetches, hit latency at
the top), which CI runs.

Excerpts of the four sign-off reports of this run are in
``runs/signoff_lane.rst``, ``runs/signoff_top.rst``,
``runs/signoff_eco_lane.rst`` and ``runs/signoff_eco_top.rst``.
