L5: lane tree of LVT buffers
============================

Setup
-----

The lane's insertion delay decides the top's, and each picosecond of it
carries the derates twice on the links to the top. The tree was built of LVT
buffers in place of RVT ones. The RTL had changed since L4 (outline 127.06 um
wide).

What was seen
-------------

Insertion fell from 298 to 194 ps at the slow corner and from 158 to 114 at
the fast one, and the top's insertion with it from 596 to 482 ps. Setup and
hold held (+35.0 and +12.7 ps), and sign-off passed slack and electrical.
Sign-off failed clocks::

  fail slew/func/TT: 89.565 ps (at most 60), u_filter.u_filter_horizontal.low_product[3][0][11]$_DFF_P_/CLK; 2 of 5953 pins over

The leaf ``clkbuf_leaf_103_clk`` drives 24 registers with 33.8 fF. Its route
went round the crowded filter area (the global route had 2,533 tracks over,
against 119 in L4), and the slew at its far pins reached 112 ps at the slow
corner. The register spread grew from 24 to 74 ps.

Fix
---

After the detailed route the clock trees are now evened out on extracted wires
with a slew aim of 50 ps, ahead of the timing repair (``tools/route_repair.tcl``).
The result is in the next row of the table.
