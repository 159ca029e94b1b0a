Power by function, release 1.2 run, layouts L12 and T30
=======================================================

The sign-off power check gives one total per level (46.03 mW for the lane,
246.5 mW for the block) from the workload test at the TT corner in func mode.
This record splits both totals by function, with cell counts and areas, and
adds the clock gates' enabled fractions and the SRAM accesses.

How the cells are grouped
-------------------------

``make power-breakdown`` reads the sign-off folder of each level (its
per-instance power table, its activity file and its report), the level's final
DEF, its limits file and the platform LEFs. Every cell of the DEF's
COMPONENTS is placed in exactly one group by its master and its connections
in NETS:

* Clock tree: every cell reached by tracing each clock pin (flop and gate
  ``CLK``, SRAM ``clk``, the lanes' clock ports) back to its port through
  buffers, inverters and clock gates. Names are not used. 8 cells of the lane's
  tree and 7 of the top's are not named as tree cells.
* Clock gates: ``ICG*`` cells.
* Register clock pins: the internal power of each flop with only its clock
  toggling, from a separate run described below. The rest of the flops' power
  is listed under registers.
* Corridor repeaters (top only): buffers and inverters on a chain that starts
  or ends on a pin of an ``eis_lane`` instance. The chain is followed forward
  from every lane output and backward from every lane input through buffers,
  inverters and hold cells, and stops at any other cell or port. Hold cells on
  it stay in their own group.
* Hold delay cells: ``HB*`` cells outside the above.
* Repair buffers: every other buffer, and inverters whose names mark them as
  repair cells (``rebuffer``, ``split``, ``wire``, ``max``, ``input``,
  ``output``, ``hold``, ``load_slew``). All other inverters count as logic.
* SRAMs: the Liberty power of each fakeram, and the fixed power per macro of
  the limits file (2.0 mW for ``fakeram_256x64``, 6.0 mW for
  ``fakeram7_256x256``).
* Lanes (top only): each ``eis_lane`` instance with the 46.03 mW of the lane's
  own sign-off.

The register clock pins come from an OpenROAD run
(``scripts/power_clock_pins.tcl``) that reads the Liberty files of the
sign-off power script, the final ODB, the TT SPEF and the port constraints,
applies the workload activity, and then sets the activity of every pin of every
flop except its clock pin to zero while keeping each pin's static probability.
It writes every flop's power. Both levels together took 90 s at 4 threads,
the clock-pin runs included.

The script fails when a file is missing, a line of the power table or the
activity file cannot be parsed, the DEF and the power table do not list the
same cells, the clock-pin run does not cover exactly the DEF's flops, or the
groups miss the report's ``power_mw``, ``cell_area_um2`` or ``macro_area_um2``
by more than 0.1%. Both levels match all three to the last printed digit. The
clock tree and gates also match the report's ``clock_power_mw`` (2.379 mW and
7.082 mW). ``make power-breakdown-bad`` cuts the last 1000 lines from a copy
of the lane's power table, and the check stops:

.. code-block:: text

   power_breakdown: FAILED: 1000 DEF components without power (such as ['u_filter.u_window_select._0962_', ...]), 0 powered instances not in the DEF (such as [])
   power-breakdown-bad: the check failed on a table cut short, as it must

A copy cut in the middle of a line stops at that line
(``instances.tsv:39463: unparsed line``), and a limits file with 2.5 mW per
``fakeram_256x64`` stops on the total (50.029 mW against 46.029 mW, 8.690%).

Power, cells and area by group
------------------------------

The counts leave out the clock pins (they belong to the registers' cells) and
the fixed SRAM part. Fillers, decaps and taps (24,460 cells and 1813.34 um2 in
the lane, 124,343 cells and 19,566.80 um2 in the top) draw no power and are
left out of the table.

===========================  =======  =======  ========  =======  =======  =========
group                        lane mW  cells    um2       top mW   cells    um2
===========================  =======  =======  ========  =======  =======  =========
clock tree                   2.267    497      87.48     7.081    517      131.98
clock gates                  0.112    93       50.55     0.001    2        0.52
register clock pins          3.012                       12.493
registers                    0.785    6,931    2540.73   0.927    11,494   4226.99
combinational logic          0.988    18,534   1679.43   1.080    39,816   3452.47
repair buffers               0.173    1,783    144.90    0.937    5,787    544.99
hold delay cells             0.088    4,928    295.93    0.198    5,217    321.68
corridor repeaters                                       1.831    4,578    402.61
SRAMs, Liberty part          22.604   8        5617.92   19.829   7        7006.44
SRAMs, fixed part            16.000                      18.000
lanes                                                    184.117  4        52,320.04
total                        46.029   32,774   10,416.9  246.492  67,422   68,407.7
===========================  =======  =======  ========  =======  =======  =========

The block total is the top's own cells (24.55 mW), the four lanes
(184.12 mW) and the top's SRAMs (37.83 mW), 246.49 mW in all.

The lane's repair buffers are 810 buffers and 973 inverters. The top's
corridor repeaters are 2214 buffers and 2364 inverters.

Leakage by threshold
--------------------

==============  =========  =========
threshold       lane mW    top mW
==============  =========  =========
RVT (``_R``)    0.0032     0.0059
LVT (``_L``)    0.0044     0.0125
SLVT (``_SL``)  0.0325     0.0982
SRAMs           1.0312     0.9023
==============  =========  =========

Clock gates
-----------

In the lane 4632 of 6931 registers (66.8%) are clocked through a gate, in the
top 218 of 11,494 (1.9%). The enabled fraction is the static probability of
the gate's ``ENA`` pin. Gates of one generate loop are listed together, and
each of them gates the same number of registers.

===================================================  =====  ================  =========
gates                                                count  enabled           registers
===================================================  =====  ================  =========
lane ``u_cache.u_coord_input.g_body[*]``             7      0.0721            7 x 49
lane ``u_cache.u_coord_input.u_head_gate``           1      0.4963            49
lane ``u_cache.u_fill_write.u_hold_gate``            1      0.0522            138
lane ``u_cache.u_fill_write.u_stage_gate``           1      0.0522            266
lane ``u_cache.u_miss_queue.g_entry[*]``             16     0.0310            16 x 120
lane ``u_cache.u_miss_queue.u_read_gate``            1      0.5005            86
lane ``u_cache.u_miss_queue.u_result_gate``          1      0.5009            122
lane ``u_cache.u_request_gate``                      1      0.0053            44
lane ``u_cache.u_tag_store.g_line[*]``               32     0.0021 to 0.0023  32 x 20
lane ``u_filter.u_coef_table.g_word[*]``             32     0.0021            32 x 32
top ``u_control.u_register_file.g_frame[*]``         2      0.0000            2 x 109
===================================================  =====  ================  =========

SRAM accesses
-------------

``ce_in`` and ``we_in`` are the static probabilities of the macros' pins, the
fraction of cycles with a read or a write. Every fakeram draws 1.345 pJ on
each clock edge whatever ``ce_in`` is, 2.69 mW at 1 GHz, and the idle column
is that power times the fraction of time with ``ce_in`` low. The top's figures
cover only its counted window (25,452 to 49,460 ns).

==============================================  ===  ======  ======  =======  =======  =======  =====
macros                                          n    ce_in   we_in   clk mW   idle mW  Liberty  fixed
==============================================  ===  ======  ======  =======  =======  =======  =====
lane ``u_cache.u_bank_array.g_bank[*]``         8    0.5235  0.0251  21.520   10.254   22.604   16.0
top ``u_control.u_keyframe_store.g_store[*]``   2    0.0001  0.0000  5.380    5.380    5.638    4.0
top ``u_control.u_vertex_store.g_store[*]``     4    0.0089  0.0038  10.760   10.664   11.279   8.0
top ``u_datapath.u_fill_engine.u_staging``      1    0.6004  0.2994  2.690    1.075    2.912    6.0
==============================================  ===  ======  ======  =======  =======  =======  =====

Largest groups
--------------

The SRAMs are 84% of the lane (22.6 mW from Liberty, nearly all of it clock
edges, and 16.0 mW fixed), and with the lanes they make up 90% of the block.
Among the top's own cells the register clock pins (12.5 mW, with 98% of the
registers ungated) and the clock tree (7.1 mW) are the largest. 58.1 mW of
the block's SRAM clock power is spent in cycles with ``ce_in`` low, 10.3 mW
in each lane and 17.1 mW in the top.

Causes traced, and what release 1.3 changes
-------------------------------------------

Each population of the tables above was followed to its cause in the layouts
and reports of L12 and T30, and in the runs L13 and T31 to T44 (runs/L13.rst,
runs/T31.rst).

* SRAM clock edges with ``ce_in`` low (58.1 mW). The macros' clocks are now
  gated by their enables in the RTL. The gate of each memory is fed two tree
  levels above the register leaves, so the memories are clocked about 35 ps
  early and their inputs' 50 ps hold takes fewer hold cells (lane: 559 in L12,
  670 with the gate as a leaf, 341 one level up).
* Hold cells on scan inputs (lane 2,801, top 1,823). The location stitch
  crossed from one clock leaf to another at most links, 5,525 of 6,931 in the
  lane and 7,647 of 11,489 at the top, and each crossing took the skew between
  two leaves. The chains are regrouped by clock leaf after the tree, which
  leaves about 1,000 crossings in the lane and about 400 at the top.
* Hold cells on the lane's link inputs (1,033 in each lane). The lane's input
  budget of 0 ps asked for padding that the top's links, with 64 ps or more to
  spare at the lanes' pins, did not need. The budget is now 30 ps.
* The top's hold cells elsewhere. Padding before routing was lowered from 15
  to 5 ps, but with 0 or -15 ps the repairs after routing put the cells back:
  they keep 10 ps on the couplings-free bound, where a timing run with the
  plain extraction saw more than 40 ps of hold slack through 3,759 of 4,188
  hold cells. The 10 ps after routing stays, because flat timing read hold
  4 to 8.6 ps worse than the levels alone. The 20 ps more on the main scan
  inputs in the flow's constraints was not examined again.
* The top's clock skew between its groups and the lanes' pins. Each tap's last
  gap is closed with a smaller buffer, which brought the flow's register spread
  from 41.1 to 30.1 ps at the slow corner.
* Buffers. About 2,400 are repeaters on the lanes' links (3,329 links over
  150 um), 420 to 660 buffer the scan enable, about 450 are the clock tree,
  and the rest come from setup and slew repair. The crosstalk round after
  routing had rebuffered hundreds of paths at once for slews at doubled
  coupling (3,743 and 4,952 buffers in T31 and T40). It now adds no buffer.
* Registers clocked with no new data. The top's registers are 98% ungated and
  their clock pins draw 12.5 mW. Release 1.3 does not gate them. Gates
  inferred by synthesis were tried after it (next section but one) and are
  switched off.
* SLVT cells that setup no longer needs. Release 1.3 does not swap them back;
  the SLVT shares are in the table below.

After the changes: L14, T46 and T48
-----------------------------------

``make power-breakdown`` on the sign-off runs of lane L14 and top T46 (whole
runs without the release bars, from commit ae4402f) gives the groups below,
in mW, against L12 and T30. Both levels reconcile with their sign-off totals
(35.121 mW and 185.524 mW).

===========================  =======  =======  =======  =======  =======
group                        L12      L14      T30      T46      T48
===========================  =======  =======  =======  =======  =======
clock tree                   2.267    1.779    7.081    7.174    7.185
clock gates                  0.112    0.178    0.001    0.016    0.016
register clock pins          3.012    2.951    12.493   12.466   12.489
registers                    0.785    0.713    0.927    0.834    0.840
combinational logic          0.988    0.929    1.080    1.056    1.052
repair buffers               0.173    0.161    0.937    0.881    0.860
hold delay cells             0.088    0.072    0.198    0.163    0.177
corridor repeaters                             1.831    1.743    1.722
SRAMs, Liberty part          22.604   12.337   19.829   2.708    2.710
SRAMs, fixed part            16.000   16.000   18.000   18.000   18.000
lanes                                          184.117  140.484  140.484
total                        46.029   35.121   246.492  185.524  185.533
===========================  =======  =======  =======  =======  =======

The block draws 185.5 mW, 24.7% less than release 1.2, and each level less
than before (the lane 23.7%, the top's own cells and SRAMs 45.0 mW against
62.4 mW). The lane's banks now clock only in the 52% of cycles that access
them, and the top's stores in under 1%. Cells by group at the top: 461 tree
cells, 9 clock gates, 5,135 repair buffers and inverters, 3,184 hold cells and
4,345 corridor repeaters (T30: 517, 2, 5,787, 5,217, 4,578); in the lane 512,
101, 1,859 and 2,886 (L12: 497, 93, 1,783, 4,928). Leakage of the standard
cells by threshold (R, L, SL) is 0.003, 0.004 and 0.020 mW in the lane and
0.006, 0.011 and 0.070 mW at the top.

T48, the top of release 1.3 (the same flow with the clock taps balanced at both
corners, see runs/T31.rst), was broken down the same way from its whole
sign-off run (commit 91d05f6, ``make power-breakdown``, both levels reconcile):
185.533 mW, with 463 tree cells, 9 clock gates, 5,048 repair buffers and
inverters, 3,143 hold cells and 4,315 corridor repeaters. Its SLVT cells leak
0.076 mW, 0.04% of the block: a swap of the SLVT cells that setup no longer
needs could save at most that much, and was not made.

Clock gates at the top: T51
---------------------------

In run T51, after release 1.3, synthesis turns the enables of the top's
register sets of 32 bits or more into clock gates, except where the enable is
on in 49% of the cycles or more and in the ring node (runs/T49.rst). The
setting is off in the repository, since T51's placed top fails the floorplan
check. ``make
power-breakdown`` on T51's whole sign-off run (on lane L14) reconciles at
179.543 mW:

===========================  =======  =======
group                        T48      T51
===========================  =======  =======
clock tree                   7.185    5.645
clock gates                  0.016    0.046
register clock pins          12.489   7.800
registers                    0.840    0.942
combinational logic          1.052    1.108
repair buffers               0.860    0.803
hold delay cells             0.177    0.300
corridor repeaters           1.722    1.732
SRAMs, Liberty part          2.710    2.682
SRAMs, fixed part            18.000   18.000
lanes                        140.484  140.484
total                        185.533  179.543
===========================  =======  =======

4,511 of the top's 11,494 registers (39.2%) are behind 81 gates, 72 of them
from synthesis. Most inferred gates are enabled in under 2% of the workload's
cycles: the walkers' axis gates (0.0004 to 0.0154), the prefetchers'
(0.0004), the register file's and the datapath's configuration registers
(0.0000) and the mesh evaluator's (0.0004 to 0.0154). The fill engine's three
are enabled in 23 to 35% of the cycles and its AXI read gate in 9%. The
SLVT cells now leak 0.186 mW at the top, since the repair after the tree
sped up the paths into the gates' enables (runs/T49.rst).

What was not checked
--------------------

The activity comes from a run without cell delays, so glitch power is not in
any group. The SRAM and lane figures are only as good as the fakeram Liberty
models and the fixed powers of the limits files. The idle column uses the
static probability of ``ce_in``, not its value at each clock edge.

Commands
--------

The release 1.2 outputs were read where the sign-off run left them, and
nothing in them was changed:

.. code-block:: sh

   export TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
   make -f Makefile -f power.mk power-breakdown \
     SIGNOFF_OUT=/var/cache/grassquit-eis/rel12/build/signoff \
     POWER_LAYOUTS=/var/cache/grassquit-eis/rel12/build POWER_OUT=/tmp/power_work/out
   make -f Makefile -f power.mk power-breakdown-bad \
     SIGNOFF_OUT=/var/cache/grassquit-eis/rel12/build/signoff \
     POWER_LAYOUTS=/var/cache/grassquit-eis/rel12/build POWER_OUT=/tmp/power_work/out

With ``power.mk`` included in the Makefile, ``make power-breakdown`` reads
``build/signoff`` and the DEFs under ``build`` and writes
``build/power/{eis_lane,grassquit_eis}.{txt,json}``.
