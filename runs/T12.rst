T12: top on L9, whole sign-off
==============================

What was seen
-------------

The top ran on lane L9, whose constant outputs have a tie cell each, with a
setup margin of 40 ps before routing and 15 ps in the repair after the
detailed route. The detailed route left no router violation. On the flow's
own extraction setup was +15.4 ps at the slow corner and hold +10.2 ps at the
fast one. The bumps stood at a 20 um pitch with 8 um pads, 123 for VDD and
122 for VSS, on the M9 straps as in T10.

The whole sign-off took 33 minutes and passed 28 checks, drc, lvs, routing,
mutants and levels among them, with setup +32.3 ps and hold +9.9 ps over every
mode and corner, removal included. Only the IR drop failed::

  fail drop/VDD: 3.4249 % (at most 2), 24 mV at u_lane1 (344.868, 80.007)
  fail drop/VSS: 3.4824 % (at most 2), 24.4 mV at u_lane0 (202.26, 79.623)

Diagnosis
---------

The voltage files of the analysis hold one node for each lane, on M1 at the
lane's centre, and it carries the lane's whole 45.8 mW. The four worst nodes
of each net are these four. Every other node of the top's grid stays within
8.2 mV (1.17%) on VDD and 8.4 mV (1.20%) on VSS. The lane itself draws its
current over its 18 M6 pin shapes, and its own run read 0.40% inside it.
The two items stand on the pending list as the analysis's model of a
hardened block, with these figures.
