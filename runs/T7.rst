T7: top on the new top RTL
==========================

What was seen
-------------

The top RTL had grown to 50,206 cells. The same layout steps as T6 gave 11
tracks over at global route, 3 router violations and, on the flow's own
extraction, setup -79.4 ps and hold +10.3 ps. Sign-off
(``--only slack,electrical,clocks``) read::

  fail setup/func/SS: -0.03213 ns (at least 0), u_datapath.u_fill_engine.fill_data[127]$_DFFE_PP_/QN to u_lane3/fill_data[127]; 7 of 22867 endpoints miss, by 0.1229 ns in all
  fail removal/shift/SS: -0.003498 ns (at least 0), rst_n to u_control.u_reset_sync.stage1$_DFF_PN0_/RESETN; 1 of 2 endpoints miss, by 0.003498 ns in all
  fail removal/shift/TT: -0.00894 ns (at least 0), rst_n to u_control.u_reset_sync.stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.009788 ns in all
  fail removal/shift/FF: -0.007411 ns (at least 0), rst_n to u_control.u_reset_sync.stage1$_DFF_PN0_/RESETN; 1 of 2 endpoints miss, by 0.007411 ns in all

Electrical passed, and so did clocks: the main clock reached the top's
registers at 479 ps on average at the slow corner, with 63 ps of skew, 33 ps of
port skew and 33 ps of slew at the typical corner.

Diagnosis
---------

Setup misses on the fill bus into lane 3, as in T4 and T6, now by 32 ps on 7
ends. The removal misses come from ``rst_n`` into the reset synchronizer's
two flops in shift mode. The input's early budget counts from the main
clock's mean arrival, 328 ps at the typical corner, and the synchronizer's
flops are clocked at 378 ps, near the late end of the register spread (58 ps at the slow corner
after routing, against 30 ps after the tree). The flow's hold repair does not
treat removal checks, so these need the synchronizer's flops nearer the mean,
or a delay cell on their reset input.
