B2: workload throughput
=======================

The workload run (8K geometry, a stabilizing homography, AXI latency of 200 to
400 cycles with responses out of ID order) gave 2,697 samples per kcycle
against the specification's 2,986, with 131 demand misses in 722 tiles
fetched (18%).

Monitors bound into a scratch copy counted each lane's issue slot in every
cycle of the window. The queue head waited on a pending line for 19 to 26% of
cycles in every lane. The log of hints, fetches and segment starts gave five
causes.

* A coordinate re-stamped a shared-column tile that a hint had stamped for the
  next segment, so the tile later read as dead and a hint evicted it just
  before the next segment needed it.
* Hints for segment k + 2 reached the tag stage while it still worked on k,
  so their stamps read as dead on arrival.
* At the change of plane, the next segment's rows were paced by the current
  walk's rows of the other plane, so they were sent only at the last row.
* A band's first segment was never hinted and started cold.
* Fill rows that reached the lane with gaps blocked window reads for two
  cycles each, about 25 cycles a tile against the budget of 17.

Each cause was fixed in the RTL, and the specification took the refined rules
(a next-segment stamp is kept, such hints wait, the other plane's rows are
hinted at once, a segment that began unhinted gets its tiles at once, and the
second half of a fill row is written with the next row).

==========================  =======================  =======================
lane 0 share of window      before                   after
==========================  =======================  =======================
issuing                     67.0%                    90.2%
blocked by fill writes      7.5%                     8.7%
head waits for a pending    24.9%                    0%
line
==========================  =======================  =======================

======================  ==============  ==============
figure                  before          after
======================  ==============  ==============
samples per kcycle      2697            3578
demand misses           131 of 722      4 of 654
======================  ==============  ==============

Fill-write blocking, 9 to 10% a lane, is now the largest loss. It is what the
specification's 17 cycles a tile allow.
