T1: top trunk with register groups
==================================

Setup
-----

A trunk of BUFx16f repeaters, 70 um apart, ran both ways along the corridor
from a root above the clock port. Each lane had a tap under its clock pin, and
the other loads, clock gates included, were grouped by their nearest trunk
node, with a tap each. The tree builder built the groups' trees below their
taps (``-clk_nets``), and the taps were then delayed, a BUFx4 at a time, toward
the latest one, a lane counting its pin's arrival plus the insertion delay of
its slow view.

What was seen
-------------

Each trunk hop cost 47 to 52 ps at the slow corner, so the far groups came
200 ps after the near ones and took up to 11 delay buffers. The registers
behind the two clock gates in the register file came 180 ps after the rest::

  arrival (ps)   registers
  100 to 150     751  (ring clock)
  550 to 600     9,273
  750 to 800     218  (behind the register file's clock gates)

Setup failed by 154 ps on paths from the gated registers.

Fix
---

Clock gates get a tap of their own, timed by the mean of their registers, and
their trees are built separately. Lanes and registers take separate trunks:
the register trunk's root takes the common delay that brings its taps to the
lanes, so that each tap needs a trim of one or two buffers at most (T2). The
repeaters went 90 um apart, three hops each way.
