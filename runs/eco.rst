ECO: the kit update on both levels
==================================

Setup
-----

The kit update bans every xp33 drive in the three thresholds, bans the AOI
and OAI gates with three inputs in two or more branches, and raises wire
capacitance by 12% on M1 to M4 and by 6% on M5 to M7. ``make eco`` writes the
updated kit, repairs the frozen lane (L9), writes its views one corner a
session, then repairs the frozen top (T17) on those views. The top's ECO took
about 10 minutes on six threads. The whole sign-off then ran on both ECO
configurations.

The first form of the ECO locked every frozen cell through its repair, so the
repair could only add buffers, and it judged setup on estimated wires. On T17
it ended at -19.4 ps, and with a 50 ps margin at -27.6 ps, since the estimates
read the corridor's long nets up to 39 ps better than the extraction after
the reroute. The ECO now locks cells only around legalization, and a second
repair on the updated kit's extraction follows the detailed route, with the
logic kept in its form and the clock tree's cells locked.

Slack
-----

Slack is in ps. The first two columns are the ECO's own timing of the frozen
layout under the old and the updated kit, the third its timing after the
ECO, and the last the whole sign-off of the ECO configuration.

=====  =====  ======  ================  ================  ================  ================
level  mode   corner  frozen, old kit   frozen, updated   after the ECO     ECO sign-off
=====  =====  ======  ================  ================  ================  ================
lane   func   SS      sign-off +47.9    +36.7 / +33.8     +36.7 / +33.8     +44.6 / +31.5
lane   func   FF      sign-off +11.1    +218.3 / +9.8     +218.3 / +9.8     +215.9 / +11.3
top    func   SS      sign-off +20.6    -24.4 / +22.5     +16.3 / +22.4     +38.5 / +24.7
top    func   FF      sign-off +9.3     +269.9 / +10.6    +268.0 / +10.6    +274.9 / +9.4
=====  =====  ======  ================  ================  ================  ================

The lane lost a few picoseconds and met every check, so its ECO changed
nothing. The top missed setup in func mode at the slow corner on 131 ends,
the worst on the fill bus into ``u_fill_relay``.

Cells
-----

=====  ========  =====  =======  ======  =======  ========  ======
level  standard  added  resized  moved   removed  replaced  banned
       cells                                                left
=====  ========  =====  =======  ======  =======  ========  ======
lane   33,602    0      0        0       0        0         0
top    93,360    93     2,127    1,045   0        1         0
=====  ========  =====  =======  ======  =======  ========  ======

The figures are those of ``make check-eco``. The top moved 1.12% of its
standard cells beyond those it replaced, against the limit of 5%. The one
replaced cell is ``u_control.u_register_file._3473_``, an OAI22xp33 that the
frozen top's repair after the detailed route had placed although the flow
bars xp33; the ECO swapped it for OAI22xp5. The kit bans 90 cells, 30 in
each threshold, and the AOI and OAI gates with three inputs in two or more
branches are all xp33 drives.

Sign-off's frozen check first failed on the top in three ways: the logic of
23 registers behind the banned cell (the updated Liberty lacks it, so the
start could not be read there), one clock buffer moved by a site, and 1,008
moved cells. The banned cells now come in a Liberty of their own as the ECO
corners' extra Liberty, the clock tree's cells are locked through the routed
repair, and the top ECO's ``[frozen]`` table leaves placement to the 5% check
of ``make check-eco``.

Checks
------

=====================  ====================================================
check                  result
=====================  ====================================================
``check-eco-lane``     pass: no banned instance, 8 banks and 448 pins as
                       frozen, no cell moved
``check-eco-top``      pass: no banned instance, 7 memories, 4 lanes and
                       641 pins as frozen, 1.12% of cells moved
``check-eco-bad``      the check fails, as it must, on a bank moved by 2 um,
                       a planted NAND2xp33, a pin moved by 1 um and 8.33% of
                       the cells shifted by a site
sign-off, lane ECO     SIGNOFF PASS, 28 checks; IR 0.41%
sign-off, top ECO      SIGNOFF PASS, 30 checks; IR 1.12%, 247 mW
=====================  ====================================================

On L10 and T19 (release 1.0)
----------------------------

The same ECO on the layouts of release 1.0 changes far less. Under the
updated kit the frozen lane meets setup (+34.1 ps at the slow corner by the
flow's own extraction) and hold, with no slew or capacitance miss, so the
lane is kept as it is. The frozen top holds no barred cell, since the repair
after the detailed route now keeps to the flow's barred list, and meets
timing under the updated kit (+38.4 ps, hold +10.7 ps) but for four slew
misses, which the ECO mends with three added buffers and three resized cells
on eight rerouted nets.

=====  ========  =====  =======  =====  =======  ========  ======
level  standard  added  resized  moved  removed  replaced  banned
       cells                                                left
=====  ========  =====  =======  =====  =======  ========  ======
lane   33,002    0      0        0      0        0         0
top    64,845    3      3        0      0        0         0
=====  ========  =====  =======  =====  =======  ========  ======

The whole sign-off of both ECO configurations passed (lane setup +48.0 ps,
hold +12.4 ps, IR 0.35%; top setup +63.0 ps, hold +9.6 ps, IR 1.12%,
246.2 mW), and again with the release bars in the run of
``runs/release_1.0.rst``.

On L11 and T26 (release 1.1)
----------------------------

Under the updated kit the lane of release 1.1 needs repair: the flow's own
extraction read +28.5 ps setup and +11.7 ps hold after the ECO, which upsized
129 cells. Legalization shifted 14 of them, all upsized, by at most 1.1 um.
The frozen check of the lane's ECO configuration lists those 14 under
``except``, with the reason, since the specification allows the ECO to move
5% of the cells. The top meets timing under the updated kit with no change
(+53.8 ps setup, +12.8 ps hold by the flow's extraction).

=====  ========  =====  =======  =====  =======  ========  ======
level  standard  added  resized  moved  removed  replaced  banned
       cells                                                left
=====  ========  =====  =======  =====  =======  ========  ======
lane   33,007    0      129      14     0        0         0
top    66,663    0      0        0      0        0         0
=====  ========  =====  =======  =====  =======  ========  ======

The whole sign-off of the lane's ECO configuration passed before the release
(setup +38.5 ps, hold +11.0 ps), and both ECO configurations passed again with
the release bars in the run of ``runs/release_1.1.rst``.

On L12 and T30 (release 1.2)
----------------------------

Under the updated kit neither level of release 1.2 needs repair. In the run of
``runs/release_1.2.rst`` the ECO's own timing of the frozen lane with the
updated kit read +63.5 ps setup and +12.6 ps hold (func mode, slow and fast
corners), and of the top +42.3 ps and +5.3 ps, with no slew or capacitance
miss and no banned cell placed, so ``eco.tcl`` changed nothing. The frozen
checks of both ECO configurations pass with no ``except`` entry.

=====  ========  =====  =======  =====  =======  ========  ======
level  standard  added  resized  moved  removed  replaced  banned
       cells                                                left
=====  ========  =====  =======  =====  =======  ========  ======
lane   32,766    0      0        0      0        0         0
top    67,411    0      0        0      0        0         0
=====  ========  =====  =======  =====  =======  ========  ======

Both ECO configurations passed their whole sign-off with the release bars in
that run: lane setup +63.9 ps and hold +12.4 ps, top +77.3 ps and +10.7 ps.
