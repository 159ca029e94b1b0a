T8: top with the fill relay and spaced stores
=============================================

What was seen
-------------

The top RTL now relays the fill bus to lanes 2 and 3 through a register at
mid-strip. The two stores of each column stood 1.08 um apart instead of
flush. The run routed with no router violation left, against 3 in every run
up to T7, and the fill bus no longer appeared among the worst paths.

Setup still missed by 127.9 ps at the slow corner on the flow's own
extraction. The repair tables after the global route named only the ring
node's 800 scan flops::

  [INFO LPN-0116] The worst path runs from scan_en to u_control.u_ring_node.u_request_queue.entries\[154\]$_DFFE_PP_/SE, with slack -98.003.

After the detailed route the worst path ran 550 um across the die, from the
register file's ``cfg_data`` in the west region to ``lane_cfg_data`` at
lane 3, through 20 buffers.

Diagnosis
---------

The three router violations of T4 to T7 were M4 spacing faults at the seam
between the two stores of a column, each on the pin side of the lower store.
Four rows between the stores cure them.

In the flow's own mode, the crossing bound of one main cycle also caught
``scan_en`` and ``scan_mode`` on their way to the ring domain's flops, so
their 800 scan enables missed by about 100 ps. Sign-off times them only in
shift mode, where the bound is a shift cycle. The repair works by the worst
end, and with that miss over 4% of the period it left every other path at
its first estimate, the configuration bus among them. The flow's constraints
now give those two inputs a shift cycle into the ring domain in the flow's
mode alone, and the top's repair before routing aims 20 ps past the clock.
