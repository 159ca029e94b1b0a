Crosstalk bound of the routed levels (L11 and T26, then L12 and T27 to T29)
==========================================================================

The check
---------

``make xtalk`` times the routed lane alone, the top alone (lanes from their
timing views) and the flat top (both netlists, the lane's parasitics read into
each of the four copies as flat timing does) from the flow's extracted
parasitics, in func and shift mode, each in sessions of its own:

* setup at SS with every coupling capacitance counted twice
  (``read_spef -coupling_reduction_factor 2``), the bound for neighbours that
  switch the other way;
* hold at FF with the couplings left out (factor 0), the bound for neighbours
  that switch the same way;
* both again at factor 1, so that the loss shows.

It reports the worst slack and the failing endpoints by path group, and
separately for the links of the link table (the top's one-cycle
register-to-register paths over 150 um). It fails when a hold path or a link
misses the bound. Setup misses elsewhere are listed, not judged. Each session
first counts the two-node capacitances of every parasitics file that it reads
and stops on a file without any. ``make xtalk-bad`` strips them from a copy of
the lane's file and shows the check stopping:

.. code-block:: text

   xtalk-bad: 406274 coupling lines removed
   Couplings: eis_lane_slow.spef: 35010 nets, 0 two-node and 346398 grounded capacitances, 0.0 pF coupled of 40.3 pF
   Failed: .../build/eis_lane/xtalk/bad/eis_lane_slow.spef has no coupling capacitance, so no crosstalk can be bounded with it

At factor 1 the flat top gives exactly flat timing's figures, and the top's
links time to the link table's own slacks within 0.15 ps. Coupling is 45% of
the top's wire capacitance and 29% of the lane's.

Release 1.1 against the bound
-----------------------------

On L11 and T26 (the 24 sessions took 60 s at 4 threads) hold met the bound
everywhere, with 2.6 ps in the lane and 3.0 ps in the top, but the corridor's
links did not:

=====  =================  =========  =========  =========
level  group              factor 1   bound      failing
=====  =================  =========  =========  =========
lane   func setup         +16.5 ps   -27.4 ps   10
top    func setup         +63.8 ps   -99.1 ps   82
flat   func setup         +16.5 ps   -99.1 ps   151
top    links, 3,369       +111.0 ps  -99.1 ps   96
flat   links, 3,369       +110.4 ps  -99.1 ps   125
=====  =================  =========  =========  =========

Each missing link is a repeated route of 480 to 610 um under the lanes, cut
into segments of 60 to 120 um of which 55 to 70% of the capacitance is
coupling. Most of that length runs east-west on M6 and M4 beside another bus
of the corridor. The worst, lane 3's walker credits to ``lane_busy[3]`` (567
um, 422 of them on M6), lost 263 ps: its data path grew from 579 to 786 ps.
148 of the 221 failing link paths of both levels belong to lane 3, at the far
end of the corridor. In the lane the worst misses were paths of about 20 stages
into the clock-gate enables of the coordinate input, with modest coupling.

The fix
-------

The repair after routing was given two rounds ahead of its usual one
(``tools/route_repair.tcl``, set in ``flow/top/config.mk``). Each extracts
with a copy of the kit's rules whose coupling column is scaled
(``scripts/coupling_rules.py``, written into the build at the route step):

* setup with couplings times 2, repaired to 20 ps, which covers the lane's
  side of a link;
* hold with couplings times 0, repaired to 10 ps.

In T27, which had the first round only, the repair read -201.7 ps at the bound
and reached +24.4 ps in six rounds, mostly by upsizing the links' repeaters
(756 cells resized in its first sizing pass). Every link then met the bound,
but flat timing's shift-mode hold at factor 0 missed by 5.3 ps on
``scan_in[37]``, where the top alone read +3.3 ps. T28 added the hold round,
which did not move that path. The round reached +10.5 ps on its own view,
where the top alone in shift mode read +3.3 ps and flat timing -5.3 ps: the
port budgets follow a clock reference that each view picks from its own
sinks, and shift mode's holds the scan inputs tighter than the flow's. T29 gives the flow 20 ps more hold on the main scan
inputs (``constraints/grassquit_eis.sdc``, flow mode only). Its repairs read
-240.8 ps at the bound before the first round and +20.7 ps after it, -0.8 ps
hold without couplings before the second and +10.2 ps after it, and ended at
+61.7 ps setup and +12.4 ps hold at factor 1.

Release 1.2 against the bound
-----------------------------

``make xtalk`` on L12 and T29 passes, with no listed miss either:

=====  ==================  =========  =========  =========
level  group               factor 1   bound      failing
=====  ==================  =========  =========  =========
lane   func setup          +68.8 ps   +45.1 ps   0
lane   hold                +12.5 ps   +5.3 ps    0
top    func setup          +70.1 ps   +65.2 ps   0
top    hold                +12.4 ps   +5.1 ps    0
flat   func setup          +70.1 ps   +15.2 ps   0
flat   hold, clk           +12.4 ps   +5.0 ps    0
flat   hold, reset         +28.5 ps   +1.2 ps    0
top    links, 3,376        +179.2 ps  +65.3 ps   0
flat   links, 3,376        +180.4 ps  +15.2 ps   0
=====  ==================  =========  =========  =========

The worst link at the bound is the relay's fill data into lane 3
(``out_data[242]`` to the lane's ``in_data[242]``), +15.2 ps against +205.6 ps
at factor 1. The thinnest hold at the bound is the removal check of ``rst_n``
into the reset synchronizer in shift mode, +1.2 ps, where ``rst_n`` is timed
as a scan input.

=================================  ==============  ==============
figure                             L11 and T26     L12 and T29
=================================  ==============  ==============
links missing the setup bound      125 (flat)      0
worst link at the bound            -99.1 ps        +15.2 ps
worst hold at the bound            +2.6 ps         +1.2 ps
setup misses elsewhere (flat)      151             0
=================================  ==============  ==============

What the bound leaves out
-------------------------

The bound applies factor 2 (or 0) to every coupling at once, with no timing
windows and no alignment of aggressors, on data and clock paths alike, so it
is a bound and not an estimate of the noise in silicon. It covers delay only:
glitches on quiet nets are not analysed. The links are timed in func mode only,
where the link table defines them, and shift mode is judged by path group.
The figures of each net quoted above (length by layer, aggressors) come from
one reading of the DEF and the parasitics, not from the make target.
