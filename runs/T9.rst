T9: top on L8, first whole sign-off
===================================

What was seen
-------------

The top ran on lane L8 with the flow's scan bound into the ring domain, a
repair margin of 20 ps before routing and a delay cell on the reset
synchronizer's input. The repair after the global route ended at +32.7 ps with
no end missing. The detailed route left no router violation. On the flow's own
extraction setup was +3.9 ps and hold +10.2 ps.

The whole sign-off (``signoff run signoff/grassquit_eis.toml -j 8 --record``)
failed on these items::

  fail constant_output: 20 constant outputs not listed under [[allow]] what = "constant_output": axi_arburst[0], axi_arburst[1], axi_arcache[0], axi_arcache[1], axi_arcache[2] and 15 more
  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": axi_rlast
  fail pending/reset/rst_n: nothing fails under the pending row grassquit_eis:crossings:reset/rst_n: remove the row
  fail setup/func/SS: -0.000886 ns (at least 0), u_lane3/fetch_plane to u_datapath.g_lane[3].u_fetch_queue.capture[18]$_DFFE_PP_/D; 1 of 23403 endpoints miss, by 0.000886 ns in all
  fail shorts: 4 shorts: _1804_ to _1805_ to _1806_ to _1807_, _1851_ to _1852_ to _1853_ to _1854_, _1710_ to _1711_ to _1712_ to _1713_, _1757_ to _1758_ to _1759_ to _1760_
  fail drop/VDD: 5.9117 % (at most 2), 41.4 mV at u_lane0 (202.26, 80.007)
  fail drop/VSS: 5.7223 % (at most 2), 40.1 mV at u_lane0 (202.26, 79.623)

Removal from ``rst_n`` passed in shift mode at every corner, and so did
clocks, electrical, routing and power.

Diagnosis
---------

The AXI address fields and RLAST are fixed or ignored by the interface, so
the configuration now lists them. The reset crossing that the pending list
held open no longer fails.

The setup miss lies on a link of 680 ps of wire from lane 3 to its fetch
queue near the middle of the strip, after the flow's own extraction had put
it 4 ps on the good side. The repair after the detailed route aims at no
setup margin, so the final slack sits near zero whatever margin the earlier
repairs kept (T10). The top now keeps 15 ps there, and 40 ps before routing.

The four shorts join bits 3 to 0 of each lane's ``sample_data``. Synthesis
drove the lane's six zero bits from one tie cell, so the lane's layout joins
its pins, which the top takes as four nets. Synthesis now gives each constant
output a tie cell of its own.

The IR drop came from the spread of each bump's current through the M9 and
M8 straps, 13 mA a bump with bumps of a net 80 um apart in a row. Straps at a
6 um pitch on M8 and M9 (T11) cost the fill bus to lane 1 87 ps at the global
route and were dropped. A bump array at a 20 um pitch with 8 um pads, on the
grid as it was, read 1.20% on the T10 layout
(``--only power,ir``), and the configuration now gives those points.
