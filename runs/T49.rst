T49 and T50: clock gates on the top's registers
===============================================

Why
---

The power breakdown of T48 (runs/power.rst) put the top's register clock pins
at 12.5 mW and its clock tree at 7.2 mW, the largest groups of the top's own
45.0 mW, with 218 of its 11,494 registers (1.9%) behind a clock gate. 9,031 of
the registers were written with an enable (the synthesized netlist names them
``$_DFFE_``/``$_SDFFE_``), which synthesis turned into a multiplexer before
each flop, so every register's clock pin switched on every cycle, new data or
not.

What was changed
----------------

* Synthesis turns the enables of sets of 32 register bits and more into
  clock gates (ICGx1, ``tools/synth.tcl``, for the top alone; the lane keeps
  its gates in the RTL). A gate and its tap draw about as much as 15 register
  clock pins (T48: 15.5 uW a tree cell, 1.1 uW a clock pin), so smaller sets
  keep their multiplexers. Registers behind a gate in the RTL get none.
* Synthesis ties the gates' test enables low. The scan swap
  (``flow/scan_swap.tcl``) joins each of them to ``scan_en``, as the RTL's
  gates are, so that gated registers shift; it stops on a test enable that is
  neither ``scan_en`` nor tied low.
* The clock trunk (``flow/top/clock_trunk.tcl``) gives each gate a tap as
  before, but stands the tap at the gate's trunk node and makes it a BUFx4
  LVT that drives the one wire to the gate (next section).
* Gates on the ring clock take no tap; their gated nets now get trees of
  their own (T50).

T49: every set of 32 bits and more
----------------------------------

Synthesis (``make synth-top``) gave
45,212 cells against 52,155, with 104 inferred gates on 85 enables; 6,232 of
the 11,494 registers were behind a gate (54.2%). The enable multiplexers went
(6,075 fewer logic cells after routing).

The first clock tree stood each gate's tap (BUFx12f) at the gate, as for the
nine RTL gates before. Its register spread was 192.1 ps at the slow corner
(flow report after the tree): taps ``clock_tap_614``, ``clock_tap_74`` and
seven gate taps had taken no delay buffer and stayed 35 to 105 ps early. A
run of the balance step that printed each trial showed why: on those taps a
delay buffer made the tap earlier (``clock_tap_614`` 477.7 ps slow with no
buffer, 467.4 ps with a BUFx4 RVT). The trunk's end nodes fed up to 24 gate
taps, each over its own wire of up to 45 um to the gate, and their slow edge
made a buffer's sharper output gain more than its delay. With the gate taps
at their nodes, each driving its gate over one wire, the spread was 37.2 ps
slow and 35.9 ps fast (T48: 32.9 and 19.3 ps), and the balance put in 519
delay buffers (T48: 43), since every tap is now balanced to the latest gated
tap, which carries the gate's delay and its tree.

T49 routed with no router violation. Its whole top sign-off
(``signoff run signoff/grassquit_eis.toml``, not recorded: the lane's run was
a copy from another folder, so ``levels`` and ``record`` failed) gave setup
+60.1 ps, hold +12.1 ps, clock skew 47.3 ps, cell area 8,814.0 um2 (T48
8,843.1), wire 837,179 um (864,756), and 39.19 mW for the top's own cells and
SRAMs against 45.03 mW in T48 (5.84 mW, 13% less; the lanes are unchanged).
``clocks`` failed on slew: 249 registers behind the ring clock's gates
reached 71.1 ps against 60 ps at TT, since those gates got no tree.

Its cost is in hold cells: 9,578 against 3,143, with 7,914 buffers (7,327).
The global-route repair met hold after 479 buffers (worst +4.4 ps) and went
on to 3,628 to bring other ends up to its 5 ps margin. With the
multiplexers gone, thousands of register-to-register paths lost about 15 ps
and fell under the hold margins; the skew between gated trees adds to it. The
power breakdown (``make power-breakdown`` on this run) gave the gates'
enabled fractions: most are below 0.02, but the walker's coordinate and clamp
registers and its axis positions are enabled in 90% of the cycles, and the
dividers' working registers in 49%. They save almost nothing and took about
1,600 hold cells.

T50: sets enabled in 49% of the cycles or more left ungated
-----------------------------------------------------------

T50 lists those registers as exceptions to synthesis's gating
(``tools/tools.mk``) and builds trees behind the ring clock's gates. 96
gates (87 inferred) held 5,552 registers. It ended with 8,118 buffers and
7,232 hold cells, and its whole sign-off (recorded, then superseded by T51)
passed 28 checks: setup +74.9 ps, hold +9.9 ps, 179.42 mW. But its clock skew
was 99.9 ps, on the ring clock: with trees behind the ring clock's gates,
the ring node's registers spread from 63.0 to 162.9 ps at the slow corner
(T48: 3.6 ps at the fast corner), and the main clock's registers spread
60.6 ps at the fast corner. The ring clock runs at 100 MHz, so its gates save
a tenth of what a main-clock gate saves.

T51: the ring node left ungated
-------------------------------

T51 adds the ring node to the exceptions. Synthesis gave 46,827 cells and 72
inferred gates, 81 with the RTL's nine, on 4,511 registers (39.2%). The
balance put in 394 delay buffers. The global-route repair met hold at 115
ends and then padded others to its margin, 3,450 hold cells in all at that
stage; the stage ended 131 tracks over (T48: 2), and the detailed route with
no violation.

Its whole sign-off passes 28 checks (``signoff run
signoff/grassquit_eis.toml --record``, lane L14, whose own sign-off was run
again on the same layout first). Its recorded figures are not kept in
``runs/signoff.csv``, which holds T48's, since the repository builds T48
(see the last section). The kit-update ECO (``make eco``) changes no
cell at either level, and both ECO configurations' whole sign-offs pass
(lane ECO: setup +88.0 ps, hold +12.8 ps, 35.18 mW; top ECO: setup +72.5 ps,
hold +12.8 ps, 180.12 mW).

T51's placed top fails the project's floorplan check (``make check-floorplan``,
62 items, seen in a CI run of the branch):

.. code-block:: text

   FAIL: u_datapath.u_fill_engine: 5684 cells west of lane 0 (x 135.0); not so: 1,
         such as ['u_datapath.u_fill_engine.fill_row[1]$_DFFE_PP_']

The register stood at x 129.4 um after detailed placement and at 139.9 um
after the placement repair (``3_6_place_repair_timing.odb``), whose
legalization moved it out of the own region. The anchor hook holds the
shared units' registers only through global placement. T49 and T50 were not
checked for it.

A hook after the placement repair (``flow/top/place_hold.tcl``) now moves
any shared-unit register that ends east of 1 um short of lane 0 back to 4 um
short of it, and legalizes again only if one moved. With the gates on, it
moved 4 registers and the placed top passes all 62 floorplan items (``make
place-top check-floorplan``, run T52, placement only); with them off it moves
none, and the placed top equals T48's byte for byte.

=============================  ================  ================  ================
figure                         T48               T49               T51
=============================  ================  ================  ================
registers behind a gate        218 (1.9%)        6,232 (54.2%)     4,511 (39.2%)
synthesized cells              52,155            45,212            46,827
top power, own cells and       45.05 mW          39.19 mW          39.06 mW
SRAMs
block power                    185.53 mW         n/r               179.54 mW
register clock pins            12.49 mW          n/r               7.80 mW
clock tree and gates           7.20 mW           n/r               5.69 mW
buffers                        7,327             7,914             8,168
hold cells                     3,143             9,578             7,836
cell area                      8,843.1 um2       8,814.0 um2       8,932.3 um2
SLVT share, ``make vt-share``  10.6%             12.9%             24.9%
setup, sign-off                +62.5 ps          +60.1 ps          +73.2 ps
hold, sign-off                 +11.0 ps          +12.1 ps          +12.6 ps
clock skew, sign-off           42.4 ps           47.3 ps           55.4 ps
global route, end of stage     2 tracks          237 tracks        131 tracks
=============================  ================  ================  ================

T49's block power was not recorded, since its lane run was a copy; its top
figure is its own cells and SRAMs from the same sign-off run. T50's SLVT share
was 21.0%.

The clock gates save 6.0 mW at the block (3.2%), 13% of the top's own power,
for a cell area 1.0% larger. The costs are in the top's margins:

* Hold cells. Each gated register's enable multiplexer is gone, so its
  short paths are about 15 ps shorter and more of them fall under the hold
  margins of the repairs (5 ps before routing, 10 ps after).
* SLVT. The gate is clocked ahead of its tree, so a path into a gate's
  enable has about one tree's delay less than a path into a register. The
  repair after the tree swapped 23,260 cells' thresholds in T51 against
  4,612 in T48, and the SLVT share rose to 24.9%, against the
  specification's limit of 25%. Synthesis gave only 4.6% SLVT.
* Skew. The routed gate trees land up to 40 ps later than the balance's
  placement estimate put them (T50, lane 0's walker gates under the tightest
  corridor area), so the skew of 55.4 ps meets the release 1.3 goal of
  56.8 ps by 1.4 ps.

Flat timing, the crosstalk bound and the scan shift of all 48 top chains
passed on T50 (``make flat-timing``: +66.0 ps setup, +12.2 ps hold; ``make
xtalk`` PASS); they were not run again on T51, which the next release run
repeats.

What was not done
-----------------

The clock gates are switched off in the repository
(``SYNTH_CLOCK_GATE_MIN_BITS_grassquit_eis`` empty in ``tools/tools.mk``,
``CLOCK_GATE_TAPS_AT_NODES`` 0 in ``flow/top/config.mk``), which rebuilds
T48 exactly (the synthesized netlist was compared byte for byte). Before they
can be switched on, a whole layout and sign-off with the placement hold (T52
stopped after placement) has to be made, and the SLVT share needs room. No
release was made of T51: release 1.3 stays commit 385dd97, with T48. The
top's equivalence with the project's checker was not run (it gave no answer
at this size before); the sign-off's equivalence and RTL checks pass. The
SLVT cells on enable paths were not traced path by path, and the gates'
enables were not timed against a clock taken lower in their trees.
