L1: lane clock tree, memories on register leaves
================================================

Setup
-----

The tree was built with clock wires priced on M5, a skew bound of 25 ps and
the memories' clock pins taken off before the build. After the build each
memory pin was hung on the nearest ungated leaf that drives registers. Hold was
repaired at the fast corner with a margin of 20 ps.

What was seen
-------------

The memories came out later than the registers they talk to, by 37 ps at the
slow corner (placement estimate)::

  group        pins      min     mean      max   spread
  registers    5917    300.7    309.2    342.4     41.7
  memories        8    329.1    346.4    374.0     44.9

A memory clock pin loads a leaf as much as about fifty register pins do
(25 fF), and one memory sat 35 um from its leaf. The late memory clocks and the
margin gave 4,334 hold ends and 4,341 hold buffers, most of them on scan inputs
and memory inputs (worst hold before repair -54.5 ps at a bank's ``addr_in[2]``).

Fix
---

Each memory now gets a leaf of its own: a copy of the nearest register leaf's
buffer, fed from the same net and placed 2 um off the memory's clock pin
(``flow/sram_clocks.tcl``). The hold margin went from 20 to 10 ps, which leaves
the 4 to 6 ps that flat timing loses against the block's own.

Result (L2, same stage): memories at 329 ps mean against registers at 309,
hold buffers 1,810 instead of 4,341, setup +21.0 ps and hold +10.0 ps.
