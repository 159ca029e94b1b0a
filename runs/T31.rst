T31 to T46: buffers and hold cells at the top
=============================================

What was tried
--------------

T30, the top of release 1.2, had 7,469 buffers and 5,217 hold cells, 12,686
together. Of the hold cells 1,823 were on scan inputs, 829 on SRAM inputs and
740 on the ``axi_rdata`` inputs. The runs below add the gated SRAM clocks and
the scan chains regrouped by clock leaf, each on the lane of its time (see L13).

T31, on L13a with the SRAM gate as a leaf, lowers the hold margin before
routing from 15 to 5 ps. The regrouping cut the leaf crossings from 7,356 to
356 and removed 498 unloaded buffers, but the count rose to 14,181. The
crosstalk setup round after routing, which counts every coupling twice,
rebuffered the paths of 880 ends at once and put in 3,743 buffers. T32 also
turns off the placer's timing-driven netlist changes
(``global_placement -keep_resize_below_overflow 0``) and feeds the gate one
level up. Its round put in 2,822 buffers, but it reached the end of the global
route with 7,950 buffers against 6,913, and it was not kept.

T33 limits the round to the cells of the failing paths
(``tools/route_repair.tcl``), lowers the setup margin from 40 to 20 ps and
takes L13c with the gate one level up. The round added 5 buffers. Its hold
cells were 188 on scan inputs, 834 on SRAM inputs and 989 on input ports. The
registers were spread over 41.1 ps at the slow corner and 57.4 ps at the fast
one, because the taps ended up to one BUFx4 step (about 35 ps slow) apart. T34
is T33 with a setup margin of 40 ps at both levels, and its 11,367 cells show
that the setup margin does not drive the count. T35 takes L13 with the gate
two levels up and closes each tap's last gap with a BUFx2
(``flow/top/clock_balance.tcl``). The spread fell to 30.1 ps slow and 43.7 ps
fast, and the hold cells on SRAM inputs and input ports to 655 and 446.

T36 and T37 are T35 with the hold margin before routing at 0 and -15 ps. In
T37 the repairs after routing put about 1,500 hold cells back to meet the
couplings-free hold bound, which they keep at 10 ps. The hold cells are set by
that bound and not by the padding before routing. A timing run of T34 with the
plain extraction (factor 1) found 3,759 of its 4,188 hold cells with more than
40 ps of hold slack through them, in func and shift mode at FF and SS. They are
needed only at the couplings-free bound.

T38 keeps every gain of the round and runs it for more rounds. T39 sizes the
failing paths' cells first and then repairs the rest in full, with a margin of
40 ps. T40 is the same with a margin of 20 ps, and its full repair still put in
4,952 buffers, for a miss of 7.9 ps left by the sizing. T41 rebuilds and sizes
the rest without new buffers (``-skip_buffering``) and meets the round's 20 ps
with none added, but ``make xtalk`` failed one configuration link
(``lane_cfg_data[124]`` to lane 3, -24.2 ps) that the round had read with
111.8 ps: the round's quick extraction grounds the couplings of nets with
slack. T42 keeps the sizing-only round with a setup margin of 40 ps and fails
as well. T43 extracts every net exactly in the round, which then met the
bound, but the last repair routed again and a fill link
(``fill_row[2]`` to lane 1, 204 um) missed it by 38.2 ps. T44 runs both
crosstalk rounds once more after the last repair.

Buffers are the cells of a ``BUF*`` master in the final DEF, hold cells those
of an ``HB*`` master. Setup is the flow's final report at the slow corner,
overflow the global route's tracks over capacity, and crosstalk the result of
``make xtalk``. A blank cell is a figure not recorded for that run.

===  ==========================================  =======  ==========  ========  ========  ========  =========
run  change                                      buffers  hold cells  together  setup     overflow  crosstalk
===  ==========================================  =======  ==========  ========  ========  ========  =========
T30  release 1.2                                 7,469    5,217       12,686    +61.7 ps  539       PASS
T31  L13a, gate as a leaf, hold margin 5         8,767    5,414       14,181              2
T32  T31, no placer resizing, gate one level up  9,333    4,225       13,558
T33  L13c, round on failing cells, margin 20     7,369    3,897       11,266    +72.8 ps  14
T34  T33, setup margin 40                        7,179    4,188       11,367
T35  L13, gate two levels up, BUFx2 taps         7,029    4,249       11,278              15        FAIL
T36  T35, hold margin 0                          8,145    4,430       12,575
T37  T35, hold margin -15                        6,930    4,328       11,258
T38  T35, every gain kept, more rounds           7,029    4,249       11,278              15        FAIL
T39  sizing, then full repair, margin 40         10,090   5,487       15,577                        PASS
T40  sizing, then full repair, margin 20         9,991    5,551       15,542                        PASS
T41  sizing, then no new buffers                 7,048    4,258       11,306                        FAIL
T42  sizing only, setup margin 40                8,169    3,390       11,559                        FAIL
T43  T41, every net extracted exactly            7,286    4,194       11,480                        FAIL
T44  T43, both rounds again after the last one   7,287    4,193       11,480    +56.1 ps  15        PASS
T46  T44 on lane L14 (frozen outline)           7,491    3,184       10,675    +67.5 ps  3         PASS
===  ==========================================  =======  ==========  ========  ========  ========  =========

T30's crosstalk result is that of T29, from which it differs in one hold
buffer.

T35 at sign-off
---------------

The sign-off's slack, electrical, clocks and power checks of T35 pass, at
+63.4 ps setup and +12.5 ps hold. The clock skew is 57.0 ps against T30's
56.8 ps, and the top's own power 44.95 mW against T30's 62.4 mW. Flat timing
gives +48.1 ps setup and +12.2 ps hold. ``make xtalk`` fails on the links:

=========  =======================  ===================================================
view       links missing the bound  worst
=========  =======================  ===================================================
top alone  2                        -97.2 ps, ``u_fill_relay.out_data[53]`` to lane 3's
                                    ``fill_data[53]``, 236 um
flat       3                        -133.5 ps
=========  =======================  ===================================================

One of the three flat misses is a link out of lane 3, ``u_lane3/fetch_line[3]``
to the fetch queue (533 um), at -18.5 ps flat against +40.4 ps in the top
alone. The round that only sizes cells stopped 46.7 ps short on 150 ends. T39
adds a full repair after the sizing and passes, with the worst links at
+96.3 ps (top alone) and +58.6 ps (flat), but its round put in 4,941 buffers
and it was not kept.

What was chosen
---------------

The flow keeps T35's settings and T44's crosstalk rounds
(``tools/route_repair.tcl``). The SRAM gates are fed two levels up, the taps
are closed with a BUFx2, the hold margin before routing is 5 ps and the setup
margin 20 ps. T44's links meet the bound by +81.7 ps in the top alone and
+63.9 ps flat, and its couplings-free hold by +11.1 ps flat.

A release run from a clean checkout of commit b94b78c rebuilt L13 and T44
exactly (the same DEFs), but the lane's sign-off failed two checks: the
die-area goal (13,085 against 13,081 um2, see L14 in runs/L13.rst) and the
record, whose figures the new layouts had moved (power 35.1 against 46.0 mW,
cell area 4,577 against 4,799 um2). The run stopped there. T46 is T44's flow
on lane L14, whose core keeps its frozen width: 7,491 buffers and 3,184 hold
cells, 10,675 together, 16% under T30. Its links meet the crosstalk bound by
+78.4 ps in the top alone and +41.7 ps flat, and its couplings-free hold by
+12.5 ps flat. The flow's register spread is 41.4 ps at the slow corner and
50.6 ps at the fast one.

What was not settled
--------------------

The target of 8,880 buffers and hold cells at the top is missed by every run;
the best that meets every held check is T46's 10,675, 16% under T30's 12,686.
The hold cells follow the couplings-free hold bound, as T36, T37 and the
timing run of T34 show. Most buffers are link repeaters (about 2,400 on the
lanes' links), the scan-enable tree (about 420 to 660) and setup repair. The
register spread fell in T35, but the sign-off clock skew did not (57.0 ps
against 56.8 ps). The lane's rise in clock skew (L13) is not explained
either.
