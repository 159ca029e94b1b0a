Kit-update ECO
==============

The kit update lands on the signed-off design as an ECO. The frozen RTL,
constraints and layout scripts stay as they are, so that ``make`` still
rebuilds the frozen databases. The ECO then works on copies of them under
``build/eco/``. The lane is repaired once, and the top places its views four
times.

The update
----------

The update changes three things in the kit.

=====================  =====================================================
change                 where the ECO takes it from
=====================  =====================================================
every xp33 drive of    ``dont_use.txt``, and Liberty files without these
the RVT, LVT and SLVT  cells, for each threshold at the SS, TT and FF corners
libraries is banned
AOI and OAI gates      the same files; the gates with three inputs in two or
with three inputs a    more branches (AOI33, AOI331, AOI332, AOI333 and their
branch are banned      OAI twins) exist only as xp33, so the first ban holds
                       them all
wire capacitance       ``setRC.tcl`` for the estimates and
rises 12% on M1 to M4  ``rcx_patterns.rules`` for extraction, both scaled
and 6% on M5 to M7     from the installed platform's files
=====================  =====================================================

``kit_update.py`` writes these files into ``build/eco/kit/`` and never
touches the installed kit. Each file says that it was generated and by what.
The sequential libraries hold no banned cell, so the installed ones serve.
The mixed estimates of ``set_wire_rc`` take the 12% of the lower layers,
where most signal and clock wire lies.

Running it
----------

Run the ECO from the project root once the frozen levels are routed and the
lane's views are written.

.. code-block:: sh

   make eco          # the lane, its views, then the top
   make eco-lane     # the lane alone
   make eco-top      # the top, on the lane's ECO views
   make check-eco    # bans, macros, pins and moved cells of both levels
   make check-eco-bad

Each level goes through the same steps, and each step reports as it runs.

#. Copy the frozen ``6_final.odb`` and its DEF into ``start/``.
#. Extract the copy with the updated rules, and time it in func and shift
   mode at the slow and fast corners, one mode and corner a session.
#. Run ``eco.tcl``. It replaces any banned cell by an allowed one of the same
   function, and repairs slew, capacitance, setup and hold only where the
   update broke them. The frozen cells are locked first, so that only new and
   resized cells move. It then routes the touched nets again, fills the rows
   and joins the new cells to the supplies.
#. Extract and time the result again. A negative slack fails the target.
#. Merge the GDS as the frozen flow does, and write the lane's views one
   corner a session with ``flow/abstract.tcl`` on the updated kit.
#. Compare the result with the start in ``check_eco.py``.

A banned cell whose function has no allowed twin of one cell, such as AOI33,
becomes its AO or OA gate and an inverter. The ECO stops if any banned
instance is left.

Set ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` (ps) on make's command line to
repair toward a margin. Both are 0 by default, so only misses are repaired.

Outputs
-------

==========================================  ==================================
file                                        contents
==========================================  ==================================
``build/eco/LEVEL/results/6_final.odb``     ECO database
``build/eco/LEVEL/results/6_final.def``     its DEF, as sign-off reads it
``build/eco/LEVEL/results/6_final.v``       its netlist
``build/eco/LEVEL/results/6_final_*.spef``  parasitics with the updated rules
``build/eco/LEVEL/final/LEVEL.gds``         merged GDS
``build/eco/eis_lane/views/``               lane LEF and Liberty at each
                                            corner
``build/eco/LEVEL/logs/``                   logs of every step
==========================================  ==================================

The check
---------

``check_eco.py`` reads the frozen DEF and the ECO's DEF and fails on any of
these.

* An instance of a banned cell.
* A macro or lane that moved, turned or changed its master.
* A pin whose shape, layer or place changed, or a changed die area.
* More than 5% of the frozen standard cells moved, leaving out the banned
  cells that the ECO replaced.
* A removed cell that was not banned.

Fill, decap and tap cells are left out of the counts. ``make check-eco-bad``
spoils the ECO lane with ``tests/cases/eco_bad/spoil.tcl`` and passes only
when the check fails on each fault.

Sign-off
--------

``signoff/eis_lane_eco.toml`` and ``signoff/grassquit_eis_eco.toml`` include
the same locked limits as the frozen configurations and mirror their
settings. Their corners read the updated Liberty, so a banned instance has no
cell to link, and the updated extraction rules, so timing sees the raised
capacitance. Their ``[frozen]`` tables start from the frozen routed DEF and
keep the ports, logic, clock tree, placement, pins, pin order and outline.
A repair that moves a frozen cell must list it under ``except`` with a
reason.
