Top sign-off
============

These lines come from the whole sign-off of the top of run T12 on lane L9,
run as ``signoff run signoff/grassquit_eis.toml -j 8 --record``. It took 33
minutes of wall time. The pending list was empty when the run started, so
the IR items count as failed here. They now stand on the pending list.

Verdict
-------

::

  SIGNOFF FAIL grassquit_eis (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Checks
------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  crossings    11 of 11 items passed, 113 s
  PASS  design       14 of 14 items passed, 114 s
  PASS  electrical   13 of 13 items passed, 239 s
  PASS  parasitics   3 of 3 items passed, 239 s
  PASS  slack        45 of 45 items passed, 243 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  corners      11 of 11 items passed, 252 s
  PASS  bench        15 of 15 items passed, 252 s
  PASS  rtl          6 of 6 items passed, 309 s
  PASS  macros       15 of 15 items passed, 336 s
  PASS  coverage     3 of 3 items passed, 443 s
  PASS  lvs          7 of 7 items passed, 551 s
  PASS  routing      6 of 6 items passed, 758 s
  PASS  clocks       16 of 16 items passed, 860 s
  PASS  exceptions   3 of 3 items passed, 860 s
  PASS  constrained  19 of 19 items passed, 860 s
  PASS  sdc          21 of 21 items passed, 860 s
  PASS  power        4 of 4 items passed, 868 s
  PASS  gatesim      22 of 22 items passed, 942 s
  FAIL  ir           0 of 2 items passed, 1050 s
  PASS  mutants      2 of 2 items passed, 1831 s
  PASS  drc          3 of 3 items passed, 1993 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Failing items
-------------

::

  fail drop/VDD: 3.4249 % (at most 2), 24 mV at u_lane1 (344.868, 80.007)
  fail drop/VSS: 3.4824 % (at most 2), 24.4 mV at u_lane0 (202.26, 79.623)

The analysis holds each lane as one node on M1 at its centre, with the
lane's whole 45.8 mW. Every other node of the top's grid stays within 8.2 mV
(1.17%) on VDD and 8.4 mV (1.20%) on VSS.

Key figures
-----------

=======================  ==============================================
figure                   value
=======================  ==============================================
cells                    50,426 synthesized at the top, 153,213 in all
die                      697.788 x 130.410 um
setup slack              +32.3 ps
hold slack               +9.9 ps
clock skew               63.5 ps
power                    246.1 mW, the four lanes included
static IR drop           3.48% at the lanes' centre nodes
router violations        0
DRC violations           0
mutants caught           93.3% of all, 95.0% in control logic
bumps                    123 VDD and 122 VSS on M9, 20 um pitch, 8 um pads
=======================  ==============================================
