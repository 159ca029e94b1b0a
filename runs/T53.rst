T53 and T54: the top with the frame-drain and ring-node mends
=============================================================

Both runs lay out the top from the mended RTL of ``runs/B5.rst`` on lane L14,
whose RTL and layout are unchanged (its flow summary is L14's line for line:
setup +80.1 ps, hold +8.9 ps). The flow and its settings are those of
release 1.3's T48, with the top's clock gates off.

T53
---

T53 (RTL of commit d40ea9d) closed every check: sign-off setup +85.5 ps and
hold +12.2 ps, power 186.33 mW, and the whole sign-off passed except its
record, whose figures had moved. Its SLVT share, though, rose to 24.7% against
the limit of 25% (T48: 10.6%). The rise came in the crosstalk rounds after
routing, where setup is timed with couplings doubled::

  RCX-0911 Round 1 kept: setup slack -50.653, total -1058.612
  0 | ... | -50.653 | -77201.9 | 2603 | u_datapath.g_lane[2].u_fetch_queue.frame_count[5]$_SDFF_PP0_/D
  RSZ-0051 Resized 12014 instances: 4207 up, 0 up match, 488 down, 7319 VT

The new frame counters of each fetch queue took ``fetch_valid`` and
``fetch_frame`` straight from the lane link, so an adder followed the link's
long wire from the lane's pin. The lane's ``sample_last`` and hint credit
met new logic in the same way.

T54
---

T54 (commit 717b89d) counts from the fetch queue's capture register, which
itself counts as holding its request, and registers the lane's sample and
hint-credit outputs before ``eis_lane_frames`` uses them. A frame is then held
one cycle longer, which the bench does not see (the credits of
``buffer_reuse`` free at the same cycles). The crosstalk rounds made 95, 594,
655 and 4 threshold swaps, and the SLVT share is back at 10.5%.

=========================  ======================  ======================  ======================
figure                     T48 (release 1.3)       T53                     T54
=========================  ======================  ======================  ======================
flow setup (slow), hold    see ``runs.rst``        +68.0 ps, +12.2 ps      +68.2 ps, +12.9 ps
(fast), after routing
sign-off setup, hold       +62.5 ps, +11.0 ps      +85.5 ps, +12.2 ps      +81.4 ps, +12.5 ps
sign-off power             185.53 mW               186.33 mW               185.81 mW
cell area, sign-off        8,843.1 um2             9,083.3 um2             8,955.0 um2
SLVT share, top            10.6%                   24.7%                   10.5%
global route, top          2 tracks over           2 tracks over           2 tracks over
detailed route             0 violations            0 violations            0 violations
=========================  ======================  ======================  ======================

T53's whole sign-off of the top and the project's own checks were run, and
the chain stopped at the lane's ECO sign-off because T54 replaced it. On T54
the whole sign-off passes for the lane, the top and both ECO configurations
(``runs/signoff_lane.rst``, ``runs/signoff_top.rst``,
``runs/signoff_eco_lane.rst``, ``runs/signoff_eco_top.rst``), and so do the
floorplan (lane 29 and top 62 items), routed-layout, scan shift (8 and 48
chains), four-state reset, flat timing (+80.2 ps, +12.9 ps), SLVT, link table
(3,440 links over 150 um) and crosstalk checks. The kit-update ECO changed no
cell at either level.

The power breakdown of T54 (``make power-breakdown``) reconciles with the
sign-off's 185.814 mW. By its groups the top has 479 clock tree cells, 5,092
repair buffers and inverters, 3,530 hold cells and 4,244 corridor repeaters
(T48: 463, 5,048, 3,143 and 4,315).
