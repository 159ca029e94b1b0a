ECO sign-off
============

These lines come from the whole sign-off of both ECO configurations, run as
``signoff run signoff/eis_lane_eco.toml --record`` and
``signoff run signoff/grassquit_eis_eco.toml --record`` on the ECO of lane L9
and top T17. They took 10 and 24 minutes of wall time.

Verdicts
--------

::

  SIGNOFF PASS eis_lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS grassquit_eis_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Top checks
----------

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 49 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  bench        15 of 15 items passed, 136 s
  PASS  design       14 of 14 items passed, 146 s
  PASS  crossings    11 of 11 items passed, 157 s
  PASS  equiv        6 of 6 items passed, 174 s
  PASS  macros       15 of 15 items passed, 174 s
  PASS  parasitics   3 of 3 items passed, 221 s
  PASS  electrical   13 of 13 items passed, 222 s
  PASS  slack        45 of 45 items passed, 227 s
  PASS  corners      17 of 17 items passed, 232 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  frozen       6 of 6 items passed, 284 s
  PASS  rtl          6 of 6 items passed, 302 s
  PASS  gatesim      22 of 22 items passed, 464 s
  PASS  power        4 of 4 items passed, 560 s
  PASS  lvs          7 of 7 items passed, 606 s
  PASS  routing      6 of 6 items passed, 697 s
  PASS  ir           2 of 2 items passed, 777 s
  PASS  exceptions   3 of 3 items passed, 828 s
  PASS  clocks       16 of 16 items passed, 828 s
  PASS  constrained  19 of 19 items passed, 828 s
  PASS  sdc          21 of 21 items passed, 829 s
  PASS  mutants      2 of 2 items passed, 1120 s
  PASS  drc          3 of 3 items passed, 1404 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
