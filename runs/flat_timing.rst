Flat timing of the top with its lanes
=====================================

This record times the routed top ``grassquit_eis`` with its four lanes as
their routed netlist, not as the lane's timing view. It read the routed
databases of run T12 on lane L9, whose flow files are those of commit
3541e22, and it ran in the tree of commit ec1dc1e. The top's routed netlist
has the SHA-256 prefix 752f0203c168 and the lane's 1807e51c832c.

How it was run
--------------

You run the four sessions with ``make flat-timing``, and the check of a bad
input with ``make flat-timing-bad``. Each session reads the cell and memory
Liberty of one corner, both routed netlists, the top's parasitics once and
the lane's parasitics once for each of ``u_lane0`` to ``u_lane3``, and the
top's SDC in one mode. It then counts the drivers without parasitics, times
the design with propagated clocks and reports the slacks. The reports are in
``build/grassquit_eis/flat/``.

A session took about 6 s on 4 threads, and the four took 12 s of wall time,
two at a time. The bad input took 6.5 s.

Results
-------

Every session passed. No endpoint fails, so each total negative slack is 0.

All slacks are in ps. The inside figures take paths that start and end in one
lane, and the crossing figures take paths through a lane's pins.

=====  ======  ========  ======  =============  ============  =============  ============
mode   corner  setup     hold    inside setup   inside hold   across setup   across hold
=====  ======  ========  ======  =============  ============  =============  ============
func   SS      +16.3     +19.8   +40.9          +33.5         +16.3          +115.1
func   FF      +289.3    +3.2    +454.3         +12.2         +411.5         +42.0
shift  SS      +3846.8   +19.8   +9040.9        +33.5         +4014.2        +115.1
shift  FF      +4415.9   +3.2    +9454.3        +12.2         +4934.0        +42.0
=====  ======  ========  ======  =============  ============  =============  ============

The four lanes give the same inside figures to 0.1 ps. The worst paths of
func mode are these.

======  =====  =======  ===========================================================
corner  side   slack    path
======  =====  =======  ===========================================================
SS      setup  +16.3    ``u_datapath.u_fill_engine.fill_data[73]`` to
                        ``u_lane1/u_cache.u_fill_write.in_data[73]``
SS      setup  +17.9    ``u_lane0/u_filter.u_output_buffer.sample_last`` to
                        ``u_datapath.g_lane[0].u_sample_port.sample_last``
SS      hold   +19.8    ``u_datapath.g_lane[1].u_fetch_queue.entries[77]`` to the
                        scan input of ``u_walker.u_axis_y.left_delta[5]``
FF      setup  +289.3   ``axi_rvalid`` to ``u_datapath.u_fill_engine.port_data[68]``
FF      hold   +3.2     ``sample_ready[2]`` to
                        ``u_datapath.g_lane[2].u_sample_port.lane_credit``
======  =====  =======  ===========================================================

Shift mode has the same hold paths. Its worst setup paths run from
``ring_in_valid`` into the ring node's request queue, and across the lanes'
edges from ``u_lane3`` to ``scan_out[28]``.

Comparison with sign-off
------------------------

The top's sign-off read setup +32.3 ps and hold +9.9 ps, and the lane's own
sign-off read setup +47.9 ps and hold +11.1 ps. To find where the
differences come from, the same timer also ran scratch sessions in func
mode. The first timed each level alone on the flow's parasitics, the top
with the lane's timing views. The second timed the top alone on sign-off's
own parasitics, and the third repeated the flat session on them.

==========================  =========  =========  ===========  =========
figure                      flat,      alone,     flat,        sign-off
                            flow's     flow's     sign-off's
                            wires      wires      wires
==========================  =========  =========  ===========  =========
top setup, SS               +16.3      +15.4      +32.0        +32.3
top hold, SS                +19.8      +19.8      +21.3        +21.3
top hold, FF                +3.2       +7.5       +8.3         +9.9
lane setup inside, SS       +40.9      +40.9      +48.0        +47.9
lane hold inside, FF        +12.2      +12.2      +11.1        +11.1
==========================  =========  =========  ===========  =========

Three effects explain the table.

The parasitics make the largest difference. Sign-off extracts the routed
layouts again with its own via resistances, and the timer reproduces its
figures to 0.1 ps on those parasitics. On the flow's parasitics the worst
setup path loses 16 ps at the top and 7 ps in the lane. The flow's own
report of run T12 shows the same +15.4 ps at the top.

The port budgets move in flat timing. The SDC counts every port delay from
the mean clock arrival of the registers. Flat timing sees the lanes'
registers too, whose clocks arrive earlier than the top's, so the mean falls
from 513.1 to 503.4 ps at SS and from 296.2 to 291.9 ps at FF. Each input
on ``clk`` then arrives that much earlier, and its hold paths lose as much. The hold of ``sample_ready[2]`` goes from +7.5 to
+3.2 ps at FF, and this is the worst flat hold. The change shifts the budget
agreed with the outside and not the silicon, and sign-off keeps the lane's
view, so you can read the port figures from sign-off.

The lane's timing view agrees with flat timing. On the worst path into a lane
the view reads 0.6 ps more slack than the flat netlist on the flow's
parasitics, and 0.4 ps more on sign-off's. Inside the lanes flat timing and
the lane alone agree to 0.1 ps. Hold inside a lane is not worse in flat
timing here. Each inside path starts and ends on the lane's own clock tree,
whose branches all lie inside the lane, so the top's tree above the lane's
clock pin cancels out of it.

Parasitic annotation
--------------------

Of the 857 drivers without parasitics, none has a load. They are 768 unused
read outputs of the lanes' memories (24 bits of each of the 32 banks), 88
unused carry outputs of full adders, and the clock trunk buffer
``clock_lane_trunk_west_3``, a BUFx16f at the end of the west lane trunk whose
output drives nothing. Unless it is kept to balance the trunk's load, that
buffer can go. All 391 inputs of the lane
have a net in the lane's parasitics. Sign-off's own parasitics of the top have
no net for the input ``axi_rlast``, so the flat session on them failed its
annotation check while its slacks passed.

Bad input
---------

``make flat-timing-bad`` runs func mode at SS with the SDC of
``tests/cases/flat_bad``, which adds 300 ps to the setup uncertainty, and
with that folder's lane parasitics, which hold one net. The session failed,
as it must, on each fault::

  Failed: 140588 drivers with loads lack parasitics, such as u_lane0/_1428_/Y
  Failed: 391 lane inputs have no wires in the lane's parasitics, such as scan_in[0]
  Failed: setup slack -332.0 ps, 9109 failing endpoints
  Failed: hold slack -19.3 ps, 19 failing endpoints

Run T17
-------

The same four sessions ran on the routed top of run T17 (the power grid that
closed the IR drop) over lane L9, on the flow's extraction. Every session
passed.

=====  ======  ========  ======  =============  ============  =============  ============
mode   corner  setup     hold    inside setup   inside hold   across setup   across hold
=====  ======  ========  ======  =============  ============  =============  ============
func   SS      +18.9     +7.7    +40.9          +33.5         +20.8          +113.2
func   FF      +266.7    +1.2    +454.3         +12.2         +376.7         +41.9
shift  SS      +3836.3   +7.7    +9040.9        +33.5         +3918.8        +113.2
shift  FF      +4402.1   +1.2    +9454.3        +12.2         +4911.8        +41.9
=====  ======  ========  ======  =============  ============  =============  ============

The worst hold, +1.2 ps at FF, runs from the input ``sample_ready[1]`` to
``u_datapath.g_lane[1].u_sample_port.sample_data[1]``. As in T12, the flat
session's mean clock arrival includes the lanes' earlier registers, which
lowers the port budgets' hold by a few picoseconds. The top's sign-off read
+9.3 ps of hold on its own extraction with the lanes as views. Inside the
lanes the figures equal the lane's own.
