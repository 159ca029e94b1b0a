B1: first full-design bench run
===============================

The first build of the whole design with the top bench ran ten runs in
Verilator. Six passed. Four failed, and every failure came from the RTL.

* ``frames``, ``edges`` and ``pacing`` failed on wrong samples from the first
  band that reused a vertex-row slot. Matching each failing band against every
  pair of vertex rows in the reference model showed that the band had used a
  stale row at the bottom, for example frame 1's row 0 on top and frame 0's
  row 0 below (lane 1, 18,543 ns, 8e40 against 09c0).
* ``main_reset`` failed when the main reset fell 27 to 45 cycles after a ring
  read of ID was sent: the answer was OK with data 00000000.

The row tracker raised ``band_go`` for a slot whose next slot held any valid
row. It now needs that slot to hold row j + 1 of the same frame, and the
walker opens a band only on the row index it expects. The main side's ring
response register had a reset, so a read that finished just before a main
reset was answered with the reset value; it now keeps its value, as a held
crossing register should.

A later run showed ``pacing`` still failing, with lane 3 walking past the end
of its only frame into a slot holding an older row of that frame: the walker's
row check fixed it.

========================  ============  ============
run                       before        after
========================  ============  ============
passing runs              6 of 10       10 of 10
workload samples/kcycle   2697          2697
========================  ============  ============
