Top sign-off
============

These lines come from the whole sign-off of the top of run T17 on lane L9,
run as ``signoff run signoff/grassquit_eis.toml -j 10 --record``. It took 25
minutes of wall time, and the pending list was empty.

Verdict
-------

::

  SIGNOFF PASS grassquit_eis: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Checks
------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 29 s
  PASS  placement    4 of 4 items passed, 32 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  crossings    11 of 11 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 138 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  rtl          6 of 6 items passed, 140 s
  PASS  bench        15 of 15 items passed, 219 s
  PASS  parasitics   3 of 3 items passed, 237 s
  PASS  electrical   13 of 13 items passed, 247 s
  PASS  slack        45 of 45 items passed, 248 s
  PASS  corners      11 of 11 items passed, 249 s
  PASS  macros       15 of 15 items passed, 293 s
  PASS  lvs          7 of 7 items passed, 446 s
  PASS  power        4 of 4 items passed, 468 s
  PASS  ir           2 of 2 items passed, 610 s
  PASS  routing      6 of 6 items passed, 731 s
  PASS  gatesim      22 of 22 items passed, 762 s
  PASS  exceptions   3 of 3 items passed, 774 s
  PASS  constrained  19 of 19 items passed, 775 s
  PASS  clocks       16 of 16 items passed, 775 s
  PASS  sdc          21 of 21 items passed, 775 s
  PASS  mutants      2 of 2 items passed, 1304 s
  PASS  drc          3 of 3 items passed, 1508 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Main items
----------

::

  pass slack setup/func/SS: 0.020561 ns (at least 0), u_datapath.u_fill_engine.fill_data[77]$_DFFE_PP_/QN to u_lane1/fill_data[77]
  pass slack hold/func/FF: 0.009325 ns (at least 0), u_datapath.g_lane[0].u_prefetcher.first_tile_x[1]$_DFFE_PP_/QN to u_datapath.g_lane[0].u_prefetcher.first_tile_x[8]$_DFFE_PP
  pass slack removal/shift/FF: 0.061238 ns (at least 0), rst_n to u_control.u_reset_sync.stage1$_DFF_PN0_/RESETN
  pass ir drop/VDD: 1.1183 % (at most 2), 7.83 mV at u_lane0 (202.26, 80.007)
  pass ir drop/VSS: 1.0786 % (at most 2), 7.55 mV at u_lane3 (629.988, 79.623)
  pass mutants all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside); see /var/cache/grassquit-eis/build/signoff/grassquit_eis/mutants/mu
  pass mutants control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent); see /var/cache/grassquit-eis/build/signoff/grassquit_eis/mutants/mutants.csv
  pass power total: 246.2 mW on the run test=workload, mode func, corner TT
  pass size cells: 50313 cells (at most 51000), buffers and ties aside; 34000 planned
  pass drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  pass drc gds/cells: 0 cells differ between the GDS and the database
  pass drc deck: ran 258 rules; markers in /var/cache/grassquit-eis/build/signoff/grassquit_eis/drc/violations.txt
