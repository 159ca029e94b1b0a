T4: top detailed route
======================

What was seen
-------------

The global route overflowed 66 tracks before repair and 79 after it. The
repair still found 3,621 long wires and added 29,615 buffers. Setup failed by
238 ps, on the fill bus from the fill engine in the west region to lane 3::

  542.35 ^ u_datapath.u_fill_engine.fill_data[84]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
  611.94 v _2929_/Y (INVx6_ASAP7_75t_SL)
 1499.15 v u_lane3/fill_data[84] (eis_lane)
 1297.44 ^ u_lane3/clk (eis_lane)
 1260.81   data required time

The 540 um from the fill engine to lane 3 took 887 ps of repeated wire, where
the lane's budget counts 0.8 ps/um and 550 ps in all outside the lane. The
clocks were balanced: the launch register at 542 ps, lane 3's pin at 297 ps
plus its own 215.

The detailed route left 3 violations after 4 rounds. The hook after it was
missing (it had moved during the run), so the step stopped before the repair
on extracted wires.

Diagnosis
---------

The fill bus cannot meet one cycle over that distance in the corridor as it
is: it needs a pipeline stage at about the middle of the corridor, or the fill
engine nearer the middle. This is a change of the RTL or the floorplan, not of
the layout steps.
