Lane sign-off
=============

These lines come from the whole sign-off of the lane of run L9, run as
``signoff run signoff/eis_lane.toml -j 8 --record``. It took 11 minutes of
wall time. The first whole run of L8 failed only on the lane's six constant
sample bits, which the configuration now lists, and on the record, which a
run with ``--record`` wrote.

Verdict
-------

::

  SIGNOFF PASS eis_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Checks
------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 15 s
  PASS  grid         7 of 7 items passed, 17 s
  PASS  macros       7 of 7 items passed, 26 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  equiv        6 of 6 items passed, 52 s
  PASS  electrical   13 of 13 items passed, 69 s
  PASS  parasitics   3 of 3 items passed, 69 s
  PASS  slack        36 of 36 items passed, 73 s
  PASS  corners      11 of 11 items passed, 73 s
  PASS  crossings    2 of 2 items passed, 80 s
  PASS  lvs          7 of 7 items passed, 97 s
  PASS  rtl          6 of 6 items passed, 195 s
  PASS  routing      6 of 6 items passed, 206 s
  PASS  exceptions   3 of 3 items passed, 230 s
  PASS  clocks       10 of 10 items passed, 231 s
  PASS  constrained  19 of 19 items passed, 231 s
  PASS  sdc          20 of 20 items passed, 231 s
  PASS  coverage     3 of 3 items passed, 362 s
  PASS  bench        14 of 14 items passed, 382 s
  PASS  power        3 of 3 items passed, 393 s
  PASS  ir           2 of 2 items passed, 456 s
  PASS  drc          3 of 3 items passed, 541 s
  PASS  gatesim      22 of 22 items passed, 562 s
  PASS  mutants      2 of 2 items passed, 664 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared

Key figures
-----------

=======================  ===================================
figure                   value
=======================  ===================================
cells                    25,739 synthesized, 6,931 registers
die                      134.568 x 97.200 um
utilization              82.0%
setup slack, SS          +47.9 ps (func)
hold slack, FF           +11.1 ps (func)
clock skew               39.6 ps
power                    45.76 mW, 38.60 mW of it in the banks
static IR drop           0.40% (2.82 mV), fed over the M6 pins
router violations        0
mutants caught           86.7% of all, 90.0% in control logic
=======================  ===================================
