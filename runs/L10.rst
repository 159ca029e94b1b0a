L10: the lane's congestion
==========================

What was seen
-------------

L9's global route overflowed 792 tracks before repair and 401 after it, and
its detailed route was run on that. 747 of the 792 were on M6, all
horizontal. The congestion report of L9, summed over 10 um squares (x to the
right, y upwards, in um; the banks stand from y = 12.7 to 96.7):

.. code-block:: text

      90   0   0  31  82  36   0   0   0   0   3   4   0   0   0
      80   0   0  34  55  22   0   0   0   0   0   8   0   0   0
      70   0   0  37  96  43   0   0   0   0   0   0   0   0   0
      60   0   0  24  98  28   0   0   2   0   0  23   0   0   0
      50   0   0  19  31  20   0   6   1   0   2  34   2   0   0
      40   0   0  19   1   2   0   0   1   0   0  12   4   0   0
      30   0   0   5   1   0   0   0   0   0   0   0   0   0   0
      20   0   0   0   0   0   0   0   0   0   0   1   0   0   0
      10   0   0   0   0   0   0   0   0   0   0   3   0   0   0
       0   0   0   0   2   0   0   0   0   0   0   0   0   0   0
            0  10  20  30  40  50  60  70  80  90 100 110 120 130

The overflow lies between the bank columns, over the west channel (x 17 to
27) and the inner west column (x 27 to 44), and less over the east ones. It
is neither at the south pin edge nor around the filter.

Why
---

The banks block M1 to M4, so a wire that crosses a bank column runs on M6,
the only horizontal layer left, which also carries the lane's straps. In
L9 both columns of each side faced one shared channel: the outer column's
pins and the inner column's pins both opened into it, and every wire
between them and the logic in the middle crossed the inner column on M6.
The placer also filled the 10 um channels with logic (the miss queue in the
west one, x 20), whose wires to the middle crossed the same column.

Trials
------

Each trial ran from L9's netlist to the end of the global route.

=====  ========================================================  ============  ===========
run    floorplan                                                 overflow,     setup at
                                                                 first route   global route
                                                                 and final
=====  ========================================================  ============  ===========
l10    inner columns face the middle, channels 10 um             768, 749      +14.5 ps
l12    as l10, soft blockages over the channels                  419, 348      +24.2 ps
l13    as l12, channels 5 um                                     13, 7         +20.2 ps
l14    channels 5 um, no blockage                                86, 70        +13.1 ps
l19    channels 4 um, blockages, a fifth of each layer in hand   54, 46        +29.9 ps
l17    channels 5 um, blockages, a fifth of each layer in hand   3, 3          +24.0 ps
=====  ========================================================  ============  ===========

With the inner columns facing the middle, only the outer columns' wires
cross an inner column. In l10 the logic that the placer put into the east
channel (the hint and coordinate inputs, x 110) moved the overflow there;
the soft blockages keep logic out of the channels and let repair place
buffers in them. A channel now serves only its outer column's pins, and 5 um
holds them. What was left in l13 lay in the filter's strip at the south edge,
one track over on seven edges beside an M5 strap. Keeping a fifth of each
layer in hand, not the platform's quarter, left three of them (l17); a
quarter less in hand (0.15), more rounds of the global router (100 in place
of 30) and 4 um channels did not clear them.

Result
------

L10 is l17 run by the flow: 3 tracks over, on three edges one track each at
x = 27.4 um, y 4 to 7 um, before the detailed route, which ended with no
violation (setup +45.3 ps, hold +12.3 ps by the flow's extraction). The
lane's overflow fell from 792 to 3, and the detailed route of the ECO reuses
the same room. The last three tracks are not cleared.
