ECO: the kit update on both levels
==================================

Setup
-----

The kit update bans every xp33 drive in the three thresholds, bans the AOI
and OAI gates with three inputs in two or more branches, and raises wire
capacitance by 12% on M1 to M4 and by 6% on M5 to M7. The ECO ran on the
frozen lane and top as routed under ``build/`` with ``make eco``, which writes
the updated kit, repairs the lane, writes its views, then repairs the top on
those views. It took 1 min 56 s on four threads, from an empty
``build/eco/``.

Sign-off then ran on the ECO configurations with ``--only timing,frozen``.
To read the frozen layouts under the updated kit, a scratch copy of each ECO
configuration pointed its files at the frozen DEF and GDS and ran
``--only slack``.

Slack
-----

Slack is in ps from sign-off. The first column is the frozen sign-off on the
installed kit, the second the frozen layout under the updated kit, and the
third the ECO layout under the updated kit. The top's last two columns time
the lanes by their ECO views.

=====  =====  ======  ================  ================  ================
level  mode   corner  frozen kit        updated kit       after the ECO
                      setup / hold      setup / hold      setup / hold
=====  =====  ======  ================  ================  ================
lane   func   SS      +47.9 / +30.5     +44.6 / +31.5     +44.6 / +31.5
lane   func   TT      +172.0 / +19.8    +167.3 / +19.9    +167.3 / +19.9
lane   func   FF      +219.8 / +11.1    +215.9 / +11.3    +215.9 / +11.3
lane   shift  SS      +4123.8 / +30.5   +4115.8 / +31.5   +4115.8 / +31.5
lane   shift  TT      +4222.0 / +19.8   +4217.3 / +19.9   +4217.3 / +19.9
lane   shift  FF      +4269.8 / +11.1   +4265.9 / +11.3   +4265.9 / +11.3
top    func   SS      +32.3 / +21.3     -5.7 / +24.2      +12.8 / +24.2
top    func   TT      +216.8 / +16.8    +215.8 / +16.8    +215.8 / +16.8
top    func   FF      +290.9 / +9.9     +289.8 / +10.5    +289.8 / +10.5
top    shift  SS      +3865.4 / +21.3   +3845.0 / +24.2   +3845.0 / +24.2
top    shift  TT      +4225.9 / +16.8   +4212.4 / +16.8   +4212.4 / +16.8
top    shift  FF      +4423.6 / +9.9    +4414.5 / +10.5   +4414.5 / +10.5
=====  =====  ======  ================  ================  ================

The lane lost 3 to 5 ps of setup and still met every check, so its ECO
changed nothing. The top missed setup at the slow corner in func mode on
three ends, the worst from ``u_datapath.u_fill_engine.fill_data[231]`` to
``u_fill_relay.out_data[231]``, by 8 ps in all.

The ECO's own timing, one mode and corner a session on its own extraction,
read setup 8 ps lower than sign-off at the lane (+36.7 ps) and 23 ps lower at
the top (-28.7 ps before, +4.9 ps after). It repairs on that reading, so it
errs toward more repair.

Cells
-----

=====  ========  =====  =======  =====  =======  ========  ======
level  standard  added  resized  moved  removed  replaced  banned
       cells                                                left
=====  ========  =====  =======  =====  =======  ========  ======
lane   33,602    0      0        0      0        0         0
top    89,529    142    0        0      0        0         0
=====  ========  =====  =======  =====  =======  ========  ======

The top's 142 cells are the setup repair's buffers: 35 BUFx6f, 23 BUFx3,
15 BUFx12f and 2 BUFx5 in SLVT, 20 BUFx3 and one BUFx6f in RVT, and 46 HB1xp67
in RVT and SLVT. The frozen cells were locked, so legalization moved none of
them, against the limit of 5%. The ECO rerouted the 250 nets of the new
buffers. Sign-off's frozen check counts 1,514 nets whose wires differ, since
the detailed route reshapes neighbours too, and passes every kept item:
ports, logic, clock tree, placement, pins, pin order and outline.

Neither frozen netlist holds a banned cell. The kit bans 90 cells, 30 in each
threshold, and the 8 AOI and OAI gates of each threshold with three inputs in
two branches are all xp33 drives. To try the replacement, a scratch copy of
the lane had three NAND2xp5 swapped for NAND2xp33 and one AO332x1 for
AOI332xp33. The ECO put NAND2xp5 back and turned the AOI332 into AO332x1 and
an inverter, rerouted 19 nets with no router violation, and the layout check
passed.

Checks
------

=====================  ====================================================
check                  result
=====================  ====================================================
``check-eco-lane``     pass: no banned instance, 8 banks and 448 pins as
                       frozen, no cell moved
``check-eco-top``      pass: no banned instance, 7 memories, 4 lanes and
                       641 pins as frozen, no cell moved
``check-eco-bad``      the check fails, as it must, on a bank moved by 2 um,
                       a planted NAND2xp33, a pin moved by 1 um and 8.33% of
                       the cells shifted by a site
sign-off, lane ECO     logic, timing, layout and decks pass: frozen, size,
                       structure, crossings, equiv, rtl, the timing group,
                       placement, macros, grid, routing, power, ir (0.41%),
                       drc and lvs; antenna is not applicable on ASAP7
sign-off, top ECO      logic and timing pass, and so do placement, grid,
                       routing and macros; levels fails until a whole run of
                       the lane's ECO configuration has judged its GDS
=====================  ====================================================

Open
----

The whole sign-off of the two ECO configurations has not been run, and their
figures have no row in ``runs/signoff.csv`` yet. Run the lane's first, so
that the top's levels check finds it. The top's function group, power, ir,
drc and lvs were not run on the ECO top. Its static drop fails as it does on
the frozen top.
