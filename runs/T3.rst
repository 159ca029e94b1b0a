T3: top global route at the platform's capacity
===============================================

Setup
-----

Trunk, taps and trees of LVT buffers, on the lane of L5. After the tree the
main clock's registers arrived at 482 ps on average, spread over 31 ps, and
setup failed only on ``scan_en`` into the ring clock's registers, a
``set_max_delay`` path that neither sign-off mode times (``scan_en`` is held in
both).

What was seen
-------------

The global route, with the platform's cut of a quarter on each layer,
overflowed 4,400 tracks before repair and 9,000 after it. The crowding lies in
the corridor under the lanes, on the east-west layers::

  Layer   Usage   Overflow
  M2      41.6%   1,013
  M4      53.5%   1,927
  M6      49.0%   1,469
  M7       7.3%       0

The repair then found 3,760 long wires and added 34,543 buffers, and setup
failed by 481 ps on the fill bus into lane 3. The vertex stores' memories had
been hung on leaves of the ring clock, the nearest ones, so that their paths
counted as crossings.

Fix
---

The memories now join leaves of the clock that drove them before the tree
(``flow/cts_setup.tcl``, ``flow/sram_clocks.tcl``). The global route keeps a
tenth of each layer in hand (``flow/top/global_route.tcl``): on the same
database the overflow before repair fell from 4,924 to 53 tracks and the worst
slack before repair from -142 to -94 ps.
