Grassquit-EIS integration notes
===============================

Grassquit-EIS is one hard block of 697.788 x 130.410 um. It reads source
frames from memory through the NoC, takes its settings and keyframes from the
register ring, and sends the warped frame to the write DMA. Inside it, the
lane partition ``eis_lane`` is placed four times under the top
``grassquit_eis``. These notes are for you if you take the block into the
chip. They say what you receive, how to rebuild it, which view serves which
step, and what the chip must provide and tie around it. The ports and
registers are specified in the Grassquit-EIS interface description, and the
design in the Grassquit-EIS specification.

Each figure names the run that made it. Lane L14 and top T48 are the layouts
of release 1.3, signed off from the RTL of commit 0df3fd2 (release 1.1's RTL
with each SRAM's clock gated by its enable), and their ECO configurations are
built from them. Release 1.2 (lane L12, top T30, RTL frozen at commit
8abdfa7), release 1.1 (lane L11, top T26, the same RTL) and release 1.0 (lane
L10, top T19, RTL of commit 3541e22) are superseded. The runs are recorded in
``runs/``.

The head mends three data faults of release 1.3's RTL (the project's
README). Its lane L15 and top T57 are laid out with the same floorplan, pin
rules, grid and flow, except that the top's fill relay stands in a 20 um band
and stray walker cells are moved back under their lane, so the notes below
hold for them, and the figures named L14 and T48 are release 1.3's. The
head's own sign-off figures are in the README and ``runs/B6.rst``.

What you receive
----------------

``make handoff`` collects the views of both levels in both configurations.
It writes each level of each configuration into its own folder,
``build/handoff/<config>/<level>/``, where the configuration is ``frozen`` or
``eco`` and the level is ``eis_lane`` or ``grassquit_eis``.

=============================  ===============================================
file                           contents
=============================  ===============================================
``<level>.gds``                the layout. The top's GDS holds the lane's
                               layout, so it stands alone.
``<level>.lef``                the abstract, with the outline, the pins and
                               the blockages
``<level>_slow.lib``           timing model at the slow corner
``<level>_typical.lib``        timing model at the typical corner
``<level>_fast.lib``           timing model at the fast corner
``<level>.v``                  netlist without supplies
``<level>.pg.v``               netlist with ``VDD`` and ``VSS`` on every cell
``<level>_<corner>.spef``      parasitics, one file for each extraction
                               corner that sign-off uses
``<level>_func.sdc``           constraints of the functional mode
``<level>_shift.sdc``          constraints of the scan shift mode
``<level>.odb``                the routed database
``signoff/``                   the verdict and report of the level's whole
                               sign-off run
``MANIFEST.rst``               each file with its sha256 and the run it came
                               from
=============================  ===============================================

Each timing model is written in a session of its own corner. The two SDC
files are written from a timing session of the routed level, so every
budget in them is a plain number and they need no script of the project.

To rebuild everything from a clean checkout, make ``build`` a link to a
folder outside the checkout and run the two targets below. ``make signoff``
lays out both levels, runs every sign-off and then the ECO and the sign-off
of its configuration. The tools that you need are listed in the repository's
README.

.. code-block:: sh

   make signoff    # both levels to GDS, every sign-off, then the ECO and its sign-off
   make handoff    # the views of both configurations into build/handoff/

Which view serves which step
----------------------------

Take the top, ``grassquit_eis``, into the chip. Its netlists instantiate
``eis_lane`` four times, so simulation and LVS need the lane's netlist too.

====================  =========================================================
step                  views
====================  =========================================================
floorplanning         ``grassquit_eis.lef`` for the outline and pins, and the
                      supply feed plan below
placement and         ``grassquit_eis.lef``, whose blockages cover every layer
routing               that the block uses
timing at the chip    ``grassquit_eis_slow.lib``, ``_typical.lib`` and
                      ``_fast.lib``. For flat timing, the netlists
                      ``grassquit_eis.v`` and ``eis_lane.v``, their SPEF of
                      the same corner and the two SDC files.
power grid            ``grassquit_eis.lef`` for the M9 supply pins, or
                      ``grassquit_eis.odb`` for the whole grid, with the feed
                      plan below
LVS                   ``grassquit_eis.gds`` with ``grassquit_eis.pg.v`` and
                      ``eis_lane.pg.v``
DRC                   ``grassquit_eis.gds``
simulation            ``grassquit_eis.v`` and ``eis_lane.v`` with the kit's
                      cell models and the SRAM models in ``rtl/macros/``, or
                      the RTL in ``rtl/``
====================  =========================================================

Configurations
--------------

The block comes in two configurations. The frozen one is the design as it
was signed off on the installed kit. The ECO one is the same design repaired
for the kit update, which bans every xp33 drive and the AOI and OAI gates with
three inputs in two or more branches, and raises wire capacitance by 12% on M1
to M4 and by 6% on M5 to M7. The ECO keeps the outline, the pins, the macros
and the clock tree of the frozen layout, so you can swap one configuration
for the other without touching the chip's floorplan. Use the ECO
configuration if your chip is built with the updated kit, and the frozen one
only with the installed kit.

===============================  ========================  ========================
figure                           frozen                    ECO
===============================  ========================  ========================
layouts                          lane L14, top T48         ECO of L14 and of T48
sign-off verdict                 PASS at both levels       PASS at both levels
setup slack, SS, func            lane +91.4 ps,            lane +88.0 ps,
                                 top +62.5 ps              top +57.0 ps
hold slack, FF, func             lane +12.7 ps,            lane +12.8 ps,
                                 top +11.0 ps              top +11.9 ps
static drop, worst rail          lane 0.70%, top 0.96%     lane 0.71%, top 0.96%
power at the workload, TT        185.5 mW                  186.1 mW
cells that the update bans       none                      none
cells changed by the ECO                                   none at either level
===============================  ========================  ========================

The figures come from the whole sign-off of each configuration in the run of
release 1.3 (``runs/release_1.3.rst``) and, for the changed cells, from
``make check-eco``. The power is the top's, lanes included. Under the updated
kit the frozen layouts already keep their timing, slews and capacitances, so
the ECO configurations hold the frozen cells; they are signed off against the
updated kit's views and wire capacitance.

Outline, pins and layers
------------------------

The block fills a strip of about 5:1 between the temporal noise-reduction
block on the north and the output scaler on the south. Its own logic and
seven SRAMs stand at the west end, the four lanes in a row east of them, and
a corridor of about 32 um along the south edge under the lanes carries the
top's east-west wiring. Each lane's walker stands in the corridor under its
lane, and the fill relay at mid-strip. The outline is frozen, and the lanes
stand where every run since the first placed them.

============  ===================================================
item          size
============  ===================================================
top die       697.788 x 130.410 um, at most 91,000 um2
top core      696.708 x 129.330 um
lane die      134.568 x 97.200 um
lanes         lane 0 at x = 134.976 um, the others about 8 um
              apart, all at y = 32.670 um
============  ===================================================

The block has 641 signal pins (runs T19, T26 and T30), grouped by edge to match the data
flow. The pins on the west and east edges are on M4, and those on the north
and south edges are on M5.

===================================  ======  =====================================
interface                            edge    place and neighbour
===================================  ======  =====================================
AXI4 read port                       west    NoC
sample streams                       east    in the corridor, below the lanes,
                                             toward the write DMA
register ring, ring clock and reset  north   over the west region, ring
                                             neighbours
scan ports                           north   over the west region, test access
``clk`` and ``rst_n``                south   within 5 um of the middle, clock
                                             and reset distribution
===================================  ======  =====================================

The block uses every metal layer from M1 to M9 over its whole die and leaves
none free, so route no chip signal over it. Only the chip's supply grid above
M9 crosses it, and that grid lands on the block's M9 straps as the feed plan
below says.

=======  ============================  =========================================
level    signals                       supply
=======  ============================  =========================================
lane     M1 to M6                      M1 and M2 rails, M5 and M6 straps, supply
                                       pins on M6
top      M2 to M7, north-south on M7   M1 and M2 rails, M5 to M7 straps, M8 and
         over the lanes                M9 straps over everything, supply pins on
                                       M9
=======  ============================  =========================================

Supply feed plan
----------------

The block has one supply, ``VDD`` at 0.7 V typical, and its ground,
``VSS``, on the standard-cell and SRAM rails alike. Its grid ends on M9 in 35
north-south straps per net, each 1.6 um wide and running the die's height,
with a VDD and VSS pair every 20 um. These straps are the block's supply pins.
The block has no bumps of its own. The chip's power grid above M9 feeds the
straps through via stacks, and the places where those stacks land on the
straps are the block's feed points. The block draws 185.5 mW at the workload
(run T48, release 1.3; 246.5 mW in release 1.2), about 265 mA on each net,
and all of it enters through these points.

The specification gives the block 3% of the supply per rail for static drop,
1% to the lane and 2% to the top. The top's 2% covers the path from the feed
points through M9, M8 and the M7 straps to every lane's supply pins, and it
carries all four lanes' current. It holds only if the chip lands enough feed
points close enough together. The drop inside the chip's own grid, down to
the feed points, is the chip's and not part of the block's share.

The table gives the worst drop per rail for feed plans that differ only in
their feed points. Each row is the sign-off command's static drop analysis on
the routed top of run T17 with these feed points, at the workload's power of
246 mW at the typical corner. T19 and T26 have the same grid and the same
power to within 1%. T30 differs only in its M5 pairs (5.7 um apart, against
5.4 um) and draws 246.5 mW; the table was not measured again on it, and with
the sign-off plan of the last row it reads 1.25% and 1.19% against T26's
1.24% and 1.18%. T48, the top of release 1.3, has the same grid and draws
185.5 mW; with the sign-off plan it reads 0.96% and 0.91%. The table was not
measured again on it, so its rows overstate the drop of release 1.3. Each feed point is a 1.6 x 1.6 um landing on
one strap, held at the ideal supply. The points of a plan stand in rows
across the die, the same rows for both nets, centred on the die's height.

=============================  ===========  ==========================  ======  ======  ========
fed straps, pitch along them   points per   rows at y, um               VDD     VSS     within
                               net                                                      2%
=============================  ===========  ==========================  ======  ======  ========
every strap, 20 um             245          5.2 to 125.2 every 20       1.08%   1.11%   yes
every strap, 40 um             140          5.2, 45.2, 85.2, 125.2      1.44%   1.36%   yes
every strap, 60 um             105          5.2, 65.2, 125.2            1.63%   1.75%   yes
every strap, 80 um             70           25.2, 105.2                 2.08%   2.48%   no
every second strap, 20 um      126          5.2 to 125.2 every 20       1.64%   1.67%   yes
every second strap, 40 um      72           5.2, 45.2, 85.2, 125.2      2.07%   1.95%   no
every second strap, 80 um      36           25.2, 105.2                 2.79%   3.25%   no
sign-off plan, below           369 and 366  5.2 to 125.2 every 20,      1.12%   1.08%   yes
                                            alternate straps
=============================  ===========  ==========================  ======  ======  ========

In every plan the worst drop lies at the centre of a lane, at about y = 80
um, because the analysis draws each lane's whole current there. Even the
densest plan leaves about 1.1%, which must lie mostly below M9, in M8, the M7
straps and the lanes' supply pins. The rest grows with the distance that a
lane's current runs along and across the M9 straps to the nearest feed
points, so it depends both on the pitch and on how near a row of feeds passes
the lanes' centres. Feeding only every second strap costs about as much as
doubling the pitch along the straps, since both leave about the same number
of points.

The coarsest plan measured within 2% on both rails feeds every M9 strap of
both nets every 60 um along it, 105 points per net, one for each 870 um2 of
the die, and reads 1.63% on VDD and 1.75% on VSS. This is what the chip must
provide. Land a via stack on every VDD and every VSS strap, at most 60 um
apart along each strap, with a row of them no farther from the lanes' centre
line than the 15 um of the measured plan. At 80 um along every strap, or at
40 um on every second strap, the top leaves its 2%, and the excess would
have to come out of the chip's own budget. A denser plan buys margin, down to
about 1.1% at 20 um on every strap.

``flow/top/bump_points.py`` writes a plan's feed points from the routed top's
DEF, in the form that sign-off takes as ``[power] sources``. Without options
it writes the plan that the top's sign-off configuration holds, which feeds
each strap every 40 um, neighbouring straps 20 um apart along their length,
with three points over 6 um at each place. Fed so, the top's sign-off reads
1.12% on VDD and 1.08% on VSS (runs T17 and T19), and the same analysis run again with
these points gives the same figures, as the table's last row shows. On T26,
the top of release 1.1, it reads 1.24% on VDD and 1.18% on VSS, and on T30,
the top of release 1.2, 1.25% and 1.19%, and on T48, the top of release
1.3, 0.96% and 0.91%, with the worst node at lane 0's centre on VDD and lane
3's on VSS. That plan
is denser than the minimum above. With ``--feed-pitch`` it writes one
point every so many um along the straps, and with ``--strap-step 2`` only on
every second strap of each net.

.. code-block:: sh

   python3 flow/top/bump_points.py build/grassquit_eis/final/grassquit_eis.def
   python3 flow/top/bump_points.py build/grassquit_eis/final/grassquit_eis.def --feed-pitch 60

Clocks
------

==============  ===========  ==============  =========  ==========================
clock           func         shift           pin        relation
==============  ===========  ==============  =========  ==========================
``clk``         1.0 GHz      100 MHz         south      main clock
``ring_clk``    100 MHz      100 MHz         north      asynchronous to ``clk``,
                                                        no phase relation needed
==============  ===========  ==============  =========  ==========================

Both clocks must run while a reset is held, because every register except the
reset synchronizer's takes its reset at a clock edge. The block's only
crossing between the two clocks is inside its ring node, so you need no
constraint between them beyond declaring them asynchronous. The timing
allows 30 ps of setup and 10 ps of hold uncertainty on both clocks.

Resets
------

``rst_n`` is the main reset. It may be asserted asynchronously and must be
released cleanly, and the block synchronizes the release itself. It is also
the ARESETn of the block's AXI port, so assert it together with the reset of
the NoC port that the block talks to. That port must drop the responses of
reads issued before the reset, because a late beat can otherwise be taken as
the data of a new read with the same ID.

``ring_rst_n`` is synchronous to ``ring_clk`` and is timed as a ring input.
The ring master must release it for the whole ring in the same ring cycle,
because a ring packet cannot wait and the block takes a packet in the first
ring cycle after it samples the reset high.

==============  ==========================================  =========================
reset           minimum low time, both clocks running       timing
==============  ==========================================  =========================
``rst_n``       64 clk cycles and 4 ring_clk cycles         asynchronous assertion,
                                                            at most 1 ns to the
                                                            synchronizer
``ring_rst_n``  2 ring_clk cycles                           synchronous to ring_clk,
                                                            5 ns budget
==============  ==========================================  =========================

Each reset may be used alone. A main reset alone clears the block's registers,
keyframes and cache while the ring node goes on passing packets and answers
the block's requests with error RESET. A ring reset alone leaves the warp
running with its registers. The interface description gives the outcome for
every transfer that a reset cuts.

Port budgets
------------

Every input and output of the AXI port, the sample streams and the ring is
registered at the port. A budget is the time that the chip may spend outside
the block, counted from the clock edge as the block's port registers see it.
An input may therefore arrive up to its budget after that edge, and an output
leaves the block early enough to give the chip its budget before the next
edge. The minimum outside delay is 0 on every port, so an input may change
from the clock edge on, but not before it.
The timing assumes a BUFx4 driving each input and 4 fF on each output.

=================================  ==========  ==============  ==============
ports                              clock       func            shift
=================================  ==========  ==============  ==============
``axi_*``, in and out              clk         450 ps          450 ps
``sample_*``, in and out           clk         400 ps          400 ps
``ring_in_*``, ``ring_rst_n``      ring_clk    5 ns            5 ns
``ring_out_*``                     ring_clk    5 ns            5 ns
``scan_en``, ``scan_mode``          clk         held at 0       4 ns
``scan_in``, ``scan_out`` 0 to 46  clk         not timed       4 ns
``scan_in``, ``scan_out`` 47       ring_clk    not timed       4 ns
``rst_n``                          clk         at most 1 ns,   4 ns
                                               no hold check
=================================  ==========  ==============  ==============

In shift mode the scan ports and ``rst_n`` get 40% of the 10 ns shift cycle.
In func mode the scan data ports are not timed, because ``scan_in`` reaches
only scan inputs that ``scan_en`` deselects, and ``scan_out`` repeats a
register that nothing outside samples. The two SDC files that you receive hold
these budgets as plain numbers.

Test
----

================  ===========  =============  ===================================
mode              ``scan_en``  ``scan_mode``  clocks
================  ===========  =============  ===================================
func              0            0              ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
shift             1            1              both 100 MHz
================  ===========  =============  ===================================

Tie ``scan_en`` and ``scan_mode`` low in functional use. The block has full
scan, with 48 chains on ``scan_in`` and ``scan_out``. No chain mixes clock
domains, and in shift mode the reset synchronizers are bypassed, so the
tester drives ``rst_n`` and ``ring_rst_n`` directly.

==========  ================  ============  ======================
chains      level             clock         flops per chain
==========  ================  ============  ======================
8L to 8L+7  lane L            ``clk``       867, the last 862
32 to 46    top, main domain  ``clk``       713, the last 707
47          top, ring domain  ``ring_clk``  800
==========  ================  ============  ======================

The chain lengths come from tracing the chains through the routed netlists of
L14 and T48, as the scan shift does (the same lengths as in L12 and T30). ``make scan-shift-lane`` and ``make
scan-shift-top`` shift a pattern through every chain of those levels. Each lane has 8 chains and the
top 16 of its own.

AXI port
--------

The block is an AXI4 read master with 40-bit addresses and 256-bit data. It
never writes.

* Every read is a single 32-byte beat (ARLEN 0, ARSIZE 5, ARBURST INCR),
  with ARCACHE 4'b0011 and ARPROT 0. The address is aligned to 32 bytes.
* IDs 0 to 15 are used, and up to 256 reads are outstanding, 16 per ID.
* Responses of different IDs may return in any order. Responses of one ID
  must keep the order of their reads.
* RREADY is low only in reset or while the block's skid register is full.
* RRESP is counted but does not stop the block, and the beat is used as data.

The block reads only the frame buffers that firmware programs. For each frame
copy these are the luma plane, from its base for 32 B rows of ``stride``
bytes, and the chroma plane, from its base for 16 B rows. The port needs read
access to those buffers anywhere in the 40-bit space. Give the port about 11.5
GB/s on average and 14 GB/s at worst alignment, with bursts of about 18 GB/s
during the chroma half of a band. The block tolerates about 400 cycles of read
latency at that rate, which fills 224 of its 256 outstanding beats.

Sample streams
--------------

The four streams use valid and ready, one 16-bit P010 sample per transfer,
and ``sample_last`` on the last sample of each segment. They carry no address.
The write DMA finds the position of every sample from the fixed order that
the interface description gives for each lane, starting from the first sample
after reset. The streams are independent, but a lane held back for more than
two bands stops the others, because the lanes share the mesh. At 8K60 each
stream carries on average 0.747 samples per cycle.

Register ring
-------------

The block is one node on the register ring, with node id 8'h10. It answers
reads and writes of 32-bit registers and never sends a request of its own.
Every request gets one response, an OK or an error with status BUSY, RESET or
no such register. Firmware can retry a request that got BUSY or RESET.

To start, firmware programs the coefficient table (COEF), the frame copy of
the first frame's parity, and LEAD if the default of 4 does not cover the
largest vertical correction, then sets CTRL.enable. It then writes the
keyframes as the sensor is read out, one for every 32 sensor rows.

#. Wait until source rows up to 32k of the frame are in memory, for keyframe k.
#. Read KF_CREDIT until it is above 0, and read KF_WRITE_SLOT.
#. Write words 0 to 7 of that slot, word 7 last.

KF_CREDIT rises again as the lanes finish bands. Give consecutive frames
opposite parities, and write the next frame copy of a parity only after the
frame before it of that parity has finished, as the interface description
explains. After a main reset every register is at its reset value and the
keyframe ring is empty, so firmware starts again from the beginning. After a
ring reset, read KF_WRITE_SLOT to learn whether the last keyframe arrived.

Known limits
------------

These points are open in the signed-off block. None of them fails a check,
but you should know them before you rely on the block.

* The SRAMs have typical timing views only. Every path through them carries
  a 10% derate, and its figures are estimates.
* The 14-cycle hit latency at the top is measured on the RTL only, since the
  bench that also runs the netlists reaches no internal net. The lane's 12
  cycles are measured on its own.
* The project's own equivalence run of the top gives no answer within half
  an hour, so the repository's CI proves the lane alone. The sign-off's
  equivalence check passes at both levels.
* The sign-off's timing has no crosstalk term. The project bounds it instead
  (``make xtalk``, ``runs/xtalk.rst``): setup at SS with every coupling
  capacitance counted twice, hold at FF with the couplings left out, on each
  level and on the flat top. On L14 and T48 (release 1.3) every hold path
  and every corridor link meets that bound, with no setup miss elsewhere
  either. The thinnest figures are +32.0 ps setup on lane 3's fetch tile
  request into the top's fetch queue and +10.8 ps hold on ``rst_n`` into the
  reset synchronizer in shift mode (release 1.2: +15.2 ps and +1.2 ps).
  The bound is pessimistic, since it takes every neighbour switching the
  worst way at the same moment on data and clock paths alike. It covers delay
  only: glitches on quiet nets are not analysed, so run your own
  signal-integrity analysis at the chip for those. The router's own crosstalk
  cures stay off at the top (``runs/T21.rst``).
* The corridor keeps one-cycle links of up to 610 um, each a single
  register-to-register stage between the own region and lane 3's end of the
  corridor, or between a lane and the sample ports at the east end. The
  longest are the top's reset to lane 3's sample port, lane 3's status,
  lane 0's samples, lane 3's fetch credit, walk enable, band completion and
  vertex data, with at least 129 ps of slack at factor 1 and 32 ps at the
  crosstalk bound, flat (run T48, ``runs/release_1.3.rst``; the link groups
  are listed in ``runs/links_T29.rst`` for release 1.2's T29). No
  handshake crosses the corridor twice in one cycle.
* The segment stamp of a cache line counts modulo 4, so a line untouched for
  three segments reads as protected. This costs throughput only, never data.
* The supply feed must be at least as dense as the plan above, or the top's
  drop leaves its 2%.
