T31 to T48: buffers, hold cells and clock skew at the top
=========================================================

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
T46  T44 on lane L14 (frozen outline)            7,491    3,184       10,675    +67.5 ps  3         PASS
T47  T46, taps balanced at both corners          8,593    3,669       12,262    +67.9 ps  1         PASS
T48  T47, lanes at the slow corner               7,327    3,143       10,470    +52.1 ps  2         PASS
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

T48 replaces T46: the same flow with the taps balanced at both corners (next
section), 10,470 buffers and hold cells and a sign-off clock skew of 42.4 ps.

T47 and T48: the taps balanced at both corners
----------------------------------------------

T46's sign-off clock skew was 60.0 ps (56.8 ps in T30), at the fast corner;
at the slow one it was 45.5 ps. Its sign-off timing tables (func mode,
``sink`` rows of each corner's ``sta.tsv``) put every register under one of the
seven register taps, and the taps' mean arrivals follow their distance from
the root of the register trunk:

=============  ==============  ===========  ===========
tap            trunk stages    SS mean ps   FF mean ps
=============  ==============  ===========  ===========
clock_tap_344  0 (root)        485.5        261.5
clock_tap_434  1               496.9        275.8
clock_tap_254  1               497.8        279.8
clock_tap_524  2               511.9        295.5
clock_tap_164  2               521.4        306.9
clock_tap_74   3               507.1        308.1
clock_tap_614  3               524.8        315.9
=============  ==============  ===========  ===========

Within a tap the registers spread 6 to 9 ps, so the skew is the spread between
taps. The balance step (``flow/top/clock_balance.tcl``) timed the taps at the
slow corner alone, on placement estimates, where they ended 19 ps apart
(511.9 to 530.9 ps). The same estimate at the fast corner, read from T46's
clock-tree database with a probe run, put them 35 ps apart (278.7 to
313.7 ps), the root tap first. The taps near the root are balanced mostly by
delay buffers and the far ones mostly by trunk wire, and a buffer's delay
shrinks more from the slow corner to the fast one than a wire's: one BUFx4 RVT
on a tap input added 33.3 ps slow and 17.2 ps fast (0.52), a BUFx4 LVT 24.5
and 14.4 ps (0.59), a BUFx2 LVT 21.3 and 11.8 ps (0.55), and the first trunk
stage west of the root, a BUFx16f LVT and 90 um of wire, 50.0 and 31.6 ps
(0.63). Sign-off reads the routed trunk about 8 ps a stage slower again than
the estimate. The route repair's ``repair_clock_tree`` saw a skew of 123.8 ps
on the main clock in T46, lane pins included, and took its round back as
worse.

T47 times each tap at both corners (each corner's arrival read on its own,
since with both loaded a pin's arrival property gives the slow one). Every
tap takes, one at a time, the buffer among BUFx4 RVT, BUFx4 LVT and BUFx2 LVT
that brings it nearest the latest tap of each corner, in the corner where it
lies furthest, and stops when none brings it nearer. The register spread of
the flow's clock report after the tree went from 24.4 ps slow and 38.1 ps fast
(T46) to 32.9 and 19.3 ps, and the sign-off clock skew to 42.3 ps (35.8 ps SS,
35.8 ps TT, 42.3 ps FF). But the lanes' taps, judged at both corners too,
came up to 33 ps earlier at the slow corner than in T46 (lane 3: 498.1
against 531.3 ps estimated), and the top's links
into the lanes lost setup: the global-route repair began at -82.2 ps against
-68.3 ps and was taken back whole (``The repair is taken back``), so the
repairs after routing put in 393 buffers and 496 hold cells more. T47 ended
with 8,593 buffers and 3,669 hold cells (12,262), and its flow report read
+3.3 ps of hold at the fast corner. Its whole sign-off passed (setup +74.7 ps,
hold +8.4 ps, 185.58 mW) and ``make xtalk`` passed.

T48 judges the lanes' taps at the slow corner alone, where their links' setup
binds, against the latest tap there, and the register and gate taps at both
corners against the latest register or gate tap of each corner. The register
taps came out as in T47 and the lanes within 8.2 ps of the slow target. The
global-route repair kept its result (1,146 buffers removed, 1,489 put in), and
T48 ended with 7,327 buffers and 3,143 hold cells, 10,470 together, 205 fewer
than T46. Its global route ended 2 tracks over, its detailed route with no
violation. The flow's register spread is 34.8 ps slow and 36.6 ps fast (41.4
and 50.6 ps in T46). Flat timing gives +52.1 ps setup and +12.5 ps hold, and
``make xtalk`` passes with the links at +69.1 ps in the top alone and
+32.0 ps flat and the couplings-free hold at +12.2 ps flat.

The whole sign-off of T48 (``signoff run signoff/grassquit_eis.toml --record``,
without the release bars, on lane L14) passes: clock skew 42.4 ps (24.0 ps SS,
32.6 ps TT, 42.4 ps FF, read from its ``sink`` rows), setup +62.5 ps, hold
+11.0 ps, 185.53 mW, static drop 0.96%, cell area 8,843.1 um2, no router
violation. The skew target, below 56.8 ps, is met by 14.4 ps.

What was not settled
--------------------

The target of 8,880 buffers and hold cells at the top is missed by every run;
the best that meets every held check is T48's 10,470, 17% under T30's 12,686.
The hold cells follow the couplings-free hold bound, as T36, T37 and the
timing run of T34 show. Most buffers are link repeaters (about 2,400 on the
lanes' links), the scan-enable tree (about 420 to 660) and setup repair. The
register spread fell in T35, but the sign-off clock skew did not (57.0 ps
against 56.8 ps); the balance at both corners of T47 and T48 brought it to
42.4 ps. The lane's rise in clock skew (L13) is not explained either; the
lane's tree is the tree builder's, not this balance step.
