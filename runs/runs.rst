Layout runs
===========

Each row is one run of the clock tree and later stages. Slack is in ps at the
slow corner for setup and at the fast corner for hold, from the flow's own
extraction after routing, or from its placement estimate where the run stopped
earlier. Overflow is the global route's count of tracks over the adjusted
capacity after repair. The router's count is that of the detailed route's last
round. A run that decided something has a record of its own, named by its id.
A figure marked n/r was not recorded for that run.

====  =====  ==============  =======  =========  =======  ========  =====  =========  ==============================================
run   level  stage reached   WNS      TNS        hold     overflow  DRC    area um2   notes
====  =====  ==============  =======  =========  =======  ========  =====  =========  ==============================================
L1    lane   clock tree      +6.0     0          +19.9    n/a       n/a    n/a        memories on register leaves, hold margin 20;
                                                                                       see L1.rst
L2    lane   final, GDS      +30.8    0          +8.8     103       0      9,997      own leaf for each memory, margin 10;
                                                                                       see L2.rst
L3    lane   final, views    +44.6    0          +13.2    83        0      n/a        repair on extracted wires after routing
L4    lane   final, views    +21.8    0          +13.2    119       0      n/a        port buffers on four scan outputs, new RTL
L5    lane   final, views    +35.0    0          +12.7    2,533     0      9,939      LVT tree; 90 ps slew on a routed leaf;
                                                                                       see L5.rst
L6    lane   final, views    +40.9    0          +11.5    2,533     0      9,998      routed trees evened out; slew still 76 ps;
                                                                                       see L6.rst
L7    lane   final, views    +11.0    0          +11.8    2,977     0      10,034     leaves of 16 registers within 40 um;
                                                                                       sign-off slack, electrical, clocks pass
T1    top    clock tree      -154.4   -107,245   -4.0     n/a       n/a    n/a        one trunk, clock gates inside the groups;
                                                                                       see T1.rst
T2    top    clock tree      -216.3   -160,573   +10.1    n/a       n/a    n/a        two trunks, taps for the clock gates
T3    top    global route    -481.1   -228,922   +2.1     9,023     n/a    68,170     LVT trunk and trees; see T3.rst
T4    top    detailed route  -238.4   -100,202   +7.3     79        3      67,663     memory clocks by port, capacity 0.10;
                                                                                       see T4.rst
T5    top    final, GDS      -181.8   -90,879    +10.1    6         3      67,597     on L6; fill bus to lane 3 as in T4
T6    top    final, GDS      -217.9   -85,348    +10.2    36        3      67,768     on L7; sign-off: clocks and electrical pass,
                                                                                       setup -217 ps on the fill bus; see T6.rst
T7    top    final, GDS      -79.4    -51,362    +10.3    11        3      67,135     on L7, new top RTL (50,206 cells);
                                                                                       sign-off setup -32 ps; see T7.rst
T8    top    final, GDS      -127.9   -528       +10.4    15        0      67,489     on L7 rebuilt; fill relay, spaced stores;
                                                                                       the ring's scan enables held repair; see T8.rst
L8    lane   final, views    +36.2    0          +11.9    2,058     0      10,539     miss queue of 16 (25,740 cells); whole
                                                                                       sign-off passes
T9    top    final, GDS      +3.9     0          +10.2    20        0      70,583     on L8; flow's scan bound, 20 ps margin,
                                                                                       reset delay; see T9.rst
L9    lane   final, views    +40.9    0          +9.6     792       0      10,525     a tie cell for each constant output; whole
                                                                                       sign-off passes
T10   top    final, GDS      +6.0     0          +10.2    10        0      70,252     on L9; 40 ps margin before routing, none after;
                                                                                       IR drop 1.20% with 20 um bumps
T11   top    global route    -87.5    -13,465    +10.1    11        n/a    n/a        M8 and M9 straps at 6 um; fill bus to lane 1
                                                                                       slower; stopped, grid put back
T12   top    final, GDS      +15.4    0          +10.2    10        0      70,249     on L9; 15 ps margin after routing, 20 um
                                                                                       bumps; whole sign-off; see T12.rst
T13   top    global route    -223.0   -22,897    n/a      27        n/a    n/a        M8 at 5.2 um, M7 pair over each lane,
                                                                                       trunk end buffer removed; see T16.rst
T14   top    global route    -112.7   -11,123    n/a      17        n/a    n/a        T12 grid, trunk end buffer removed;
                                                                                       see T16.rst
T15   top    global route    +63.1    0          n/a      10        n/a    n/a        T12 repeated; same as T12 at global route
T16   top    final, GDS      +17.7    0          +10.2    21        0      70,180     T13 grid, trunk as T12; sign-off fails
                                                                                       M7 strap width; see T16.rst
T17   top    final, GDS      +18.9    0          +10.4    10        0      70,476     top straps over lanes again, three 0.544
                                                                                       um pairs at each centre; SIGNOFF PASS
L10   lane   final, views    +45.2    0          +8.9     3         0      10,483     every bank column's pins face the middle,
                                                                                       5 um channels blocked; see L10.rst
T18   top    final, GDS      +62.6    0          +10.8    3         0      n/a        on L10; no crosstalk cures, trunk's west
                                                                                       buffer removed; global route -11.7; see T18.rst
T19   top    final, GDS      +41.2    0          +10.4    56        0      68,218     T18 at density 0.60; global route +33.1;
                                                                                       see T18.rst
T20   top    global route    +19.3    0          n/a      61        n/a    n/a        T18 at density 0.65; see T18.rst
L11   lane   final, views    +16.5    0          +11.3    0         0      10,463     M5 pairs inside one routing cell, no M6 in
                                                                                       the filter strip; see L11.rst
T21   top    detailed route  n/a      n/a        n/a      626       330+   n/a        walker links (RTL of 1.1), link registers
                                                                                       placed by query, on L10; global route +12.0;
                                                                                       router stopped after 12 rounds; see T21.rst
T22   top    global route    -278.9   -24,187    n/a      1,283     n/a    n/a        T21's tree with the router's crosstalk
                                                                                       cures; see T21.rst
T23   top    final, GDS      +48.3    0          +4.1     1,061     0      68,483     T21's flow on L11; global route -21.0;
                                                                                       sign-off passes, flat hold -0.7; see T21.rst
T24   top    final, GDS      +48.3    0          +4.1     1,061     0      68,483     routed hold margin 20: both rounds undone
T25   top    final, GDS      +45.5    0          +8.4     580       0      n/a        hold margin 15 before routing; flat setup
                                                                                       -14.8 at lane 0's sample port
T26   top    final, GDS      +57.6    0          +11.9    1,089     0      68,543     sample ports at the east end; release 1.1;
                                                                                       see T21.rst
L12   lane   final, views    +70.7    0          +12.5    0         0      10,487     soft blockage under the outer east banks,
                                                                                       clock pin held; seeds 2 to 4 route; see L12.rst
t1-q  top    global route    n/a      n/a        n/a      7 to      n/a    n/a        22 grid and walker spreading trials on T26's
                                                          2,194                        netlist; see T27.rst
T27   top    final, GDS      +72.1    0          +10.5    607       0      68,582     M5 pairs in one cell, L12, setup repaired at
                                                                                       the crosstalk bound; see T27.rst, xtalk.rst
T28   top    final, GDS      +72.1    0          +12.6    607       0      68,583     T27 and hold repaired without couplings;
                                                                                       flat hold at the bound -5.3; see xtalk.rst
T29   top    final, GDS      +61.7    0          +12.4    539       0      68,623     T28 and 20 ps more hold on the scan inputs;
                                                                                       make xtalk passes
T30   top    final, GDS      +61.7    0          +12.4    539       0      68,623     T29 with a 310 ps slew limit in the last
                                                                                       repair (1 cell changed); release 1.2
L13a  lane   final, GDS      +26.9    0          +12.4    4         0      n/r        gated SRAM clocks, gate as a leaf, scan
                                                                                       chains by clock leaf; see L13.rst
L13b  lane   final, GDS      +27.6    0          +12.6    7         0      n/r        gate one level above the leaves
L13c  lane   final, GDS      +50.7    0          +12.1    0         0      n/r        L13b with 30 ps setup margins
L13   lane   final, views    +48.1    0          +12.4    0         0      n/r        gate two levels up; one site too wide
T31   top    final, GDS      +70.5    0          +12.9    2         0      n/r        on L13a; 14,181 buffers and hold cells;
                                                                                       see T31.rst
T32   top    final, GDS      +35.9    0          +13.1    8         0      n/r        no placer resizing; 13,558
T33   top    final, GDS      +72.8    0          +12.6    14        0      n/r        crosstalk round on failing cells; 11,266
T34   top    final, GDS      +78.7    0          n/r      7         0      n/r        T33 with setup margin 40; 11,367
T35   top    final, GDS      +47.6    0          +13.1    15        0      n/r        on L13, finer tap balance; 11,278;
                                                                                       crosstalk bound missed
T36   top    final, GDS      +39.0    0          +13.1    n/r       0      n/r        hold margin 0 before routing; 12,575
T37   top    final, GDS      +50.3    0          +13.1    23        0      n/r        hold margin -15; 11,258
T39   top    final, GDS      n/r      0          n/r      15        0      n/r        full crosstalk repair, margin 40; 15,577
T40   top    final, GDS      n/r      0          n/r      15        0      n/r        the same at 20 ps; 15,542
T41   top    final, GDS      n/r      0          n/r      15        0      n/r        round without new buffers; 11,306;
                                                                                       one link misses the bound
T43   top    final, GDS      n/r      0          n/r      15        0      n/r        round extracted exactly; 11,480; one
                                                                                       link misses after the last repair
T44   top    final, GDS      +56.1    0          +13.0    15        0      n/r        both rounds again at the end; 11,480;
                                                                                       first release run of 1.3 stopped
L14   lane   final, views    +80.1    0          +8.9     0         0      n/r        L13 on the frozen outline; see L13.rst
T46   top    final, GDS      +67.5    0          +12.5    3         0      n/r        T44 on L14; 10,675; see T31.rst
T47   top    final, GDS      +67.9    0          +3.3     1         0      n/r        taps balanced at both corners; skew
                                                                                       42.3 ps; 12,262; see T31.rst
T48   top    final, GDS      +52.1    0          +12.5    2         0      n/r        T47 with lanes at the slow corner;
                                                                                       10,470; release 1.3 with L14 (rebuilt
                                                                                       exactly); see T31.rst
T49   top    final, GDS      +46.1    0          +12.3    237       0      8,814      clock gates from synthesis on 6,232
                                                                                       registers; 17,492; see T49.rst
T50   top    final, GDS      +37.7    0          +12.2    179       0      8,810      gates enabled 49% or more left out;
                                                                                       ring clock skew 99.9 ps; see T49.rst
T51   top    final, GDS      +71.9    0          +12.8    131       0      8,932      ring node left ungated; 179.54 mW;
                                                                                       16,004; SLVT 24.9%; see T49.rst
T52   top    placement       +38.0    n/r        n/r      n/a       n/a    n/r        T51 with shared registers held west
                                                                                       after the repair; floorplan check
                                                                                       passes; see T49.rst
T53   top    final, GDS      +68.0    0          +12.2    2         0      9,083      frame-drain and ring-node mends on
                                                                                       L14; SLVT 24.7% from counters behind
                                                                                       the fetch link; see T53.rst
T54   top    final, GDS      +68.2    0          +12.9    2         0      8,955      counters behind the capture register;
                                                                                       SLVT 10.5%; all four sign-offs pass;
                                                                                       see T53.rst
L15   lane   final, views    +66.3    0          +12.3    1         0      4,645      frame-end hint mend; lane 1's fill pins
                                                                                       14 um further east; see B6.rst
T55   top    final, GDS      +12.9    0          +12.5    1         0      9,000      frame-end hint mend on L15; sign-off
                                                                                       passes; relay centred 46 um from
                                                                                       mid-strip; see B6.rst
T56   top    final, GDS      +45.2    0          +13.2    n/r       0      n/r        relay band 20 um; one walker inverter
                                                                                       stretches lane 1's group to 140.5 um
T57   top    final, GDS      +80.2    0          +12.7    2         0      8,934      stray walker cells moved under their
                                                                                       lane; floorplan check passes; see B6.rst
====  =====  ==============  =======  =========  =======  ========  =====  =========  ==============================================

Bench and model runs
--------------------

These runs changed the RTL or the specification. Each has a record.

===  ================================  ==================================================
run  what ran                          outcome
===  ================================  ==================================================
B1   first whole-design bench          6 of 10 runs passed; stale vertex rows and a ring
                                       answer lost in a main reset fixed; see B1.rst
B2   workload with monitors            2,697 to 3,578 samples per kcycle after five
                                       prefetch and fill fixes; see B2.rst
B3   lane bench and message model      live-line deadlock and late hints of an ended
                                       frame fixed; see B3.rst
B4   one-band frames in a row          walker reopened the frame before last; fixed by
                                       the keyframe sequence; see B4.rst
B5   ring bursts under a full ring     queued requests performed after a main reset, and
     and buffer reuse on KF_CREDIT     a frame's last slot freed before its last reads;
                                       both mended in the top's RTL; see B5.rst
B6   hints waiting at a frame's end,   hints of a frame allocated lines after its last
     top and lane benches              coordinate, from the prefetcher and from the
                                       lane's tag match; mended in both; see B6.rst
===  ================================  ==================================================
