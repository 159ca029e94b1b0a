L13 and L14: the lane with gated SRAM clocks
============================================

What was tried
--------------

The power breakdown of release 1.2 (Power by function, release 1.2 run,
section SRAM accesses) showed every bank of the lane drawing its whole clock
energy on each edge, whatever ``ce_in`` was, and 10.3 mW of the lane's 46.03
mW went to edges with ``ce_in`` low. Each SRAM wrapper now clocks its macro
through a clock gate enabled by ``ce``. The gate sits in each memory's clock
path, and three places in the tree were tried for it.

L12 had 1,307 buffers and 4,928 hold cells in each lane. Of the hold cells
2,801 were on scan inputs, 1,033 on link inputs into flops and 559 on SRAM
inputs. Two more changes are in every run below. After the clock tree each
scan chain is regrouped by clock leaf, with its last flop kept in place
(``flow/scan_order.tcl``). The link inputs have a hold budget of 30 ps
(``constraints/eis_lane.sdc``), because a timing run of the T30 netlist met
hold on the top's links at the lanes' pins with 64 ps or more to spare (func
mode, fast corner).

L13a places the gate as a leaf beside its SRAM, fed like the nearest register
leaf, with no setup margin. The regrouping cut the chains' leaf crossings from
5,525 to 1,011, and the hold cells fell to 885 on scan inputs and 617 on link
inputs. The SRAM inputs took 670, more than L12's 559. The whole lane layout
took 68 s at 8 threads.

L13b feeds the gate one tree level above the leaves, which clocks the memories
earlier, and the SRAM inputs took 341 hold cells. Its worst path ends at the
enable of the request clock gate ``u_cache.u_request_gate``, whose setup time
is 130 ps at the slow corner. L13a and L13b ended only 26.9 and 27.6 ps past
the clock, while the crosstalk bound counts every coupling of the lane's side
twice. L13c is L13b with a setup margin of 30 ps before and after routing. L13
feeds the gate two levels above the leaves, with the same margins.

Buffers are the cells of a ``BUF*`` master in the final DEF, hold cells those
of an ``HB*`` master. Setup is the flow's final report at the slow corner, and
overflow is the global route's count of tracks over capacity.

=====  ======================================  =======  ==========  ========  ========  ========
run    change                                  buffers  hold cells  together  setup     overflow
=====  ======================================  =======  ==========  ========  ========  ========
L12    release 1.2                             1,307    4,928       6,235               0
L13a   gate as a leaf, no setup margin         1,470    2,889       4,359     +26.9 ps  4
L13b   gate one level up, no setup margin      1,518    2,300       3,818     +27.6 ps  7
L13c   gate one level up, margins 30 ps        1,388    2,217       3,605     +50.7 ps  0
L13    gate two levels up, margins 30 ps       1,505    1,607       3,112     +48.1 ps  0
=====  ======================================  =======  ==========  ========  ========  ========

What was chosen
---------------

L13 is the lane's candidate (``flow/sram_clocks.tcl`` feeds the gate two
levels up, ``flow/lane/config.mk`` sets the margins). It has half of L12's
buffers and hold cells together, and the flow ends at +48.1 ps setup and
+12.4 ps hold. At the slow corner the memories are clocked 134.7 to 187.9 ps
after the clock pin and the registers 189.9 to 234.1 ps (mean 208.0 ps).

The sign-off's slack, electrical, clocks and power checks
(``signoff run`` with ``--only slack,electrical,clocks,power``) pass:

==================  ==========  ==========
figure              L12         L13
==================  ==========  ==========
setup               +69.9 ps    +56.9 ps
hold                +12.2 ps    +9.2 ps
clock skew          17.7 ps     42.0 ps
power               46.03 mW    35.14 mW
==================  ==========  ==========

The lane draws 10.89 mW less. L13 has 198 more buffers than L12, most of them
in the gated clock branches (372 against 292) and in the scan-enable tree (221
against 101).

What was not settled
--------------------

The clock skew rose from 17.7 to 42.0 ps, and the cause was not found. The
latest registers sit behind the tag store's clock gates
(``u_cache.u_tag_store.g_line[*]``). The sign-off setup and hold of L13 are
13.0 ps and 3.0 ps below L12's. This record has no split of L13's own hold
cells by input.

The runs used ``make route-lane`` and ``make lane-abstract``. The top's runs
on these lanes are recorded in T31.

L14: the frozen outline
-----------------------

The first release run of these settings (commit b94b78c) failed the lane's
die-area goal, 13,085 um2 against 13,081 um2. The clock gates had grown the
synthesized area enough to widen the lane's core by one site (133.542 um
against the frozen 133.488 um), and the top grew with the lane. The outline
script now holds the lane's core at its frozen width, and L14 is L13's flow on
that outline.

=====  ===========================  =======  ==========  ========  ========  ========  =============
run    change                       buffers  hold cells  together  setup     overflow  spread (slow)
=====  ===========================  =======  ==========  ========  ========  ========  =============
L13    core 133.542 um wide         1,505    1,607       3,112     +48.1 ps  0         44.2 ps
L14    frozen core, 133.488 um      1,483    2,886       4,369     +80.1 ps  0         69.2 ps
=====  ===========================  =======  ==========  ========  ========  ========  =============

One site less moved the clock tree far more than the cells: the registers'
arrivals at the slow corner spread over 69.2 ps (L12 21.4 ps, L13 44.2 ps),
the latest behind the miss queue's clock gates, and the extra skew took about
1,300 more hold cells than L13. The tree builder's skew bound of 25 ps does
not hold the gated branches. L14 is the lane of the next release run.

