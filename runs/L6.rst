L6: lane with the routed trees evened out
=========================================

Setup
-----

As L5, with the routed clock trees evened out on extracted wires after the
detailed route, aiming at 50 ps of slew, ahead of the repair of setup and hold.

What was seen
-------------

The evening out cut the register spread from 80 to 45 ps and the worst clock
slew at the slow corner from 112 to 86 ps in two rounds. A third round made
nothing better and was undone. Sign-off still failed clocks on the same two
registers::

  fail slew/func/TT: 75.898 ps (at most 60), u_filter.u_filter_horizontal.low_product[3][0][11]$_DFF_P_/CLK; 2 of 5953 pins over

Slack passed (setup +48.8 ps, hold +8.9 ps) and so did electrical.

Fix
---

The tree builder now keeps each leaf to 16 registers within 40 um, so that a
leaf that the router takes round a crowded place has less wire to drive. On the
same RTL (L7) the worst clock slew at the typical corner fell from 80 to
36 ps by the project's own reading, at 15 ps more insertion delay. Sign-off
then passed clocks (slew 34.6 ps, skew 33.5 ps, port skew 13.7 ps), slack
(setup +16.7 ps, hold +11.7 ps) and electrical.
