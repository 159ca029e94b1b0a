Lane sign-off
=============

These lines come from the whole sign-off of lane L9, run again on the
current testbench as ``signoff run signoff/eis_lane.toml -j 6 --record``. It
took 12 minutes of wall time.

Verdict
-------

::

  SIGNOFF PASS eis_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Checks
------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 11 s
  PASS  grid         7 of 7 items passed, 13 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  equiv        6 of 6 items passed, 55 s
  PASS  crossings    2 of 2 items passed, 65 s
  PASS  lvs          7 of 7 items passed, 67 s
  PASS  parasitics   3 of 3 items passed, 95 s
  PASS  electrical   13 of 13 items passed, 95 s
  PASS  slack        36 of 36 items passed, 95 s
  PASS  corners      11 of 11 items passed, 95 s
  PASS  macros       7 of 7 items passed, 200 s
  PASS  routing      6 of 6 items passed, 305 s
  PASS  exceptions   3 of 3 items passed, 334 s
  PASS  clocks       10 of 10 items passed, 335 s
  PASS  constrained  19 of 19 items passed, 335 s
  PASS  sdc          20 of 20 items passed, 335 s
  PASS  rtl          6 of 6 items passed, 347 s
  PASS  power        3 of 3 items passed, 364 s
  PASS  bench        14 of 14 items passed, 380 s
  PASS  coverage     3 of 3 items passed, 413 s
  PASS  ir           2 of 2 items passed, 422 s
  PASS  drc          3 of 3 items passed, 507 s
  PASS  gatesim      22 of 22 items passed, 589 s
  PASS  mutants      2 of 2 items passed, 722 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

Main items
----------

::

  pass slack setup/func/SS: 0.047929 ns (at least 0), u_filter.u_filter_horizontal.low_product[3][0][1]$_DFF_P_/QN to u_filter.u_filter_horizontal.low_sum[3][15]$_DFF_P_/D
  pass slack hold/func/FF: 0.011114 ns (at least 0), u_cache.u_miss_queue.g_entry[0].payload[55]$_DFF_P_/QN to u_cache.u_miss_queue.g_entry[4].payload[55]$_DFF_P_/SI
  pass ir drop/VDD: 0.40286 % (at most 1), 2.82 mV at clkbuf_3_0__f_clk (45.684, 28.89)
  pass ir drop/VSS: 0.38757 % (at most 1), 2.71 mV at clkbuf_3_0__f_clk (45.684, 29.16)
  pass mutants all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent); see /var/cache/grassquit-eis/build/signoff/eis_lane/mutants/mutants.csv
  pass mutants control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent); see /var/cache/grassquit-eis/build/signoff/eis_lane/mutants/mutants.csv
  pass power total: 45.76 mW on the run test=workload, mode func, corner TT
  pass size cells: 25725 cells (at most 84000), buffers and ties aside; 56000 planned
