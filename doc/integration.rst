Grassquit-EIS integration notes
===============================

Grassquit-EIS is one hard block of about 640 x 130 um. It reads source frames
from memory through the NoC, takes its settings and keyframes from the
register ring, and sends the warped frame to the write DMA. These notes give
what the chip must provide and tie around it. The ports and registers are
specified in the Grassquit-EIS interface description.

Placement in the ISP strip
--------------------------

The block fills a strip of about 5:1 between the temporal noise-reduction
block on the north and the output scaler on the south. Its pins are grouped
by edge to match the data flow.

===================================  ===========  ==============================
interface                            edge         neighbour
===================================  ===========  ==============================
AXI4 read port                       west         NoC
sample streams                       east         write DMA
register ring, ring clock and reset  north        ring neighbours
scan ports                           north        test access
``clk`` and ``rst_n``                south,       clock and reset distribution
                                     middle
===================================  ===========  ==============================

The block uses every metal layer, M1 to M7 for signals and M8 and M9 for its
own power grid, so leave no chip routing over it.

Clocks
------

==============  ===========  ==============  ======================================
clock           func         shift           relation
==============  ===========  ==============  ======================================
``clk``         1.0 GHz      100 MHz         main clock
``ring_clk``    100 MHz      100 MHz         asynchronous to ``clk``, no phase
                                             relation needed
==============  ===========  ==============  ======================================

Both clocks must run while a reset is held, because every register except the
reset synchronizer's takes its reset at a clock edge. The block's only
crossing between the two clocks is inside its ring node, so you need no
constraint between them beyond declaring them asynchronous.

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
``rst_n``       64 clk cycles and 4 ring_clk cycles         asynchronous assertion
``ring_rst_n``  2 ring_clk cycles                           synchronous to ring_clk
==============  ==========================================  =========================

Each reset may be used alone. A main reset alone clears the block's registers,
keyframes and cache while the ring node goes on passing packets and answers
the block's requests with error RESET. A ring reset alone leaves the warp
running with its registers. The interface description gives the outcome for
every transfer that a reset cuts.

Scan
----

================  ===========  =============  ===================================
mode              ``scan_en``  ``scan_mode``  clocks
================  ===========  =============  ===================================
func              0            0              ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
shift             1            1              both 100 MHz
================  ===========  =============  ===================================

Tie ``scan_en`` and ``scan_mode`` low in functional use. The block has 48
chains of at most 1,000 flops on ``scan_in`` and ``scan_out``. Chains 0 to 31
are the lanes' (8L to 8L+7 for lane L), 32 to 46 the top's main domain and 47
its ring domain, which shifts on ``ring_clk``. In shift mode the reset
synchronizers are bypassed, so the tester drives ``rst_n`` and ``ring_rst_n``
directly.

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
keyframes as the sensor is read out, one for every 32 sensor rows:

1. Wait until source rows up to 32k of the frame are in memory, for keyframe k.
2. Read KF_CREDIT until it is above 0, and read KF_WRITE_SLOT.
3. Write words 0 to 7 of that slot, word 7 last.

KF_CREDIT rises again as the lanes finish bands. Give consecutive frames
opposite parities, and write the next frame copy of a parity only after the
frame before it of that parity has finished, as the interface description
explains. After a main reset every register is at its reset value and the
keyframe ring is empty, so firmware starts again from the beginning. After a
ring reset, read KF_WRITE_SLOT to learn whether the last keyframe arrived.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, on the
standard-cell and SRAM rails alike. It is fed from bumps on M9 at fixed
positions, and not over the whole of its M9 straps, so the chip's bump plan
must land on exactly these points. The block's static IR drop limit of 3% per
rail assumes them.

The routed top (run T17) is fed from 245 bumps, each an 8 um pad on the M9
straps, at a 20 um pitch. Each bump is given as three feed points along
its strap, which is how the sign-off command's IR analysis takes them. The
script ``flow/top/bump_points.py`` writes their positions from the routed
top's DEF, and the top's sign-off configuration holds them as
``[power] sources``:

.. code-block:: sh

   python3 flow/top/bump_points.py build/grassquit_eis/final/grassquit_eis.def

=======  ==========================================================
net      feed
=======  ==========================================================
VDD      bumps on its 35 M9 straps, at a 20 um pitch over the die
VSS      bumps on its 35 M9 straps, at a 20 um pitch over the die
=======  ==========================================================

The chip's bump plan must land on these positions. Fed so, the top's
sign-off reads 1.12% on VDD and 1.08% on VSS (run T17), at the centres of
lanes 0 and 3, where its analysis draws each lane's whole current.
