T6: top on the lane with bounded leaves, first sign-off
=======================================================

What was seen
-------------

The top routed with 36 tracks over at global route and 3 router violations
left. Sign-off (``--only slack,electrical,clocks``):

========== ===== ==================================================================
check      state  figures
========== ===== ==================================================================
clocks     pass   16 of 16 items: a tree on each clock, slew, port skew
electrical pass   13 of 13 items
slack      fail   setup -217 ps at the slow corner, 425 of 22,795 ends; hold +9.7 ps
========== ===== ==================================================================

The worst path is the one of T4::

  fail setup/func/SS: -0.21702 ns (at least 0), u_datapath.u_fill_engine.fill_data[104]$_DFFE_PP_/QN to u_lane3/fill_data[104]

The main clock reached the top's registers at 525 ps on average at the slow
corner, spread over 51 ps, and at 303 ps at the fast one.

Diagnosis
---------

As in T4, the fill bus runs 540 um from the fill engine in the west region to
lane 3 in one cycle, and its repeated wire takes some 1.6 ps/um against the
0.8 of the lane's budget. The clock tree is not at fault: the launch and
capture clocks are within the balance's step. Setup closes only with a
pipeline stage on the bus or a fill engine nearer the middle of the corridor.
