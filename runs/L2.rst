L2: lane routed, first sign-off of slack and clocks
===================================================

What was seen
-------------

The lane routed with no router violations. The project's clock report then
read hold at -24.1 ps at the fast corner and -30.7 at the slow one, on the
memories' data inputs. Sign-off read +8.6 ps on the same layout. The report's
extraction had not reached the timer: its insertion delay, 197 ps, was the
estimate without wires.

Sign-off (``--only slack,electrical,clocks``):

========== ===== ==================================================================
check      state  figures
========== ===== ==================================================================
slack      pass   setup +37.7 ps (slow), hold +8.6 ps (fast)
clocks     pass   latency 276 ps, skew 20.8 ps, port skew 10.1 ps, slew 25.9 ps
electrical fail   ``scan_out[1]``, ``[3]``, ``[5]``, ``[7]`` meet logic with no buffer
========== ===== ==================================================================

Diagnosis and fix
-----------------

The scan stitch hangs each chain's last flop on its port, past the buffer that
placement gave the port. On the odd chains that flop also drives logic. The
clock-tree step now puts a buffer on each output port whose net has other
loads (``flow/cts_setup.tcl``).

The clock report and the views now write the extraction to SPEF and read it
back, so that the timer sees it. With that the report read setup +30.8 ps and
hold +8.8 ps, within 7 ps and 0.2 ps of sign-off.
