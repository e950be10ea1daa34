.. ----------------------------------------------------------------------
.. s15_slice_rebuild.rst
.. Revision A slice rebuilt from its clock tree stage
.. ----------------------------------------------------------------------

==================================================
s15: revision A slice rebuilt from the tree stage
==================================================

The slice was rebuilt from its placement (the placement of run s14,
repeated from the same inputs at eight threads) through the clock tree,
global route, detailed route, ECO and final stages, so that the fixes
committed after run s14 ran in one build: hold repair with clock
reconvergence pessimism removal (b6bf45b), leaf moves only onto tree nets
(3e0f0c1), balance nets named apart from their buffers (2c15886) and slew
repair in the flow mode at global route (7700898). The tree, global and
detailed route stages ran at commit 0c4ed25, the ECO and final stages at
94b8600. No RTL changed.

1. Clock tree and global route
==============================

The tree stage's hold repair, now with pessimism removal, added 2,349
buffers (run s14: 9,391). The stage's figures are given in the
following table (func mode, slow corner unless marked).

==================================  ===========  ===========
Figure                              s14          s15
==================================  ===========  ===========
tree, setup after repair            +13.7 ps     +12.2 ps
tree, hold after repair             +13.3 ps     +9.6 ps
hold buffers at the tree stage      9,391        2,349
register spread, tree, SS / FF      35.0 / 25.1  56.9 / 36.5 ps
global route, setup before repair   -94.3 ps     -15.7 ps
global route, setup after repair    +14.5 ps     +26.8 ps
global route usage, overflow        42.4%, 0     41.75%, 0
register spread, global route, SS   49.0 ps      67.9 ps
cell area at global route           10,358.3     9,826.7 um2
==================================  ===========  ===========

The register spread grew. The balance file of the tree stage shows why:
the rate buffer's prefetch gate parts ended 40 ps after the mean
(``u_rate_buffer/g_prefetch[2].u_gate/u_icg_part1``, 41.3 ps late),
although they started within 2 ps of it. Their clock path reads::

   clkbuf_3_3_0_core_clk/Y (BUFx12_ASAP7_75t_L)   1370.3
   clock_balance13347/Y (BUFx2_ASAP7_75t_L)       1397.1
   clock_balance13507/Y (BUFx2_ASAP7_75t_L)       1413.9
   clock_balance13646/Y (BUFx2_ASAP7_75t_L)       1431.6
   clkbuf_leaf_11_core_clk/Y (BUFx12_ASAP7_75t_L) 1467.1
   u_rate_buffer/g_prefetch[2].u_gate/u_icg_part1/GCLK  1509.6

``clkbuf_leaf_11_core_clk`` drives gate parts and also a few sinks of
its own. Those sinks were early in three rounds, and each round put a
balance buffer ahead of the tree buffer's input, which delayed the gate
parts below it as well. Commit a665257 puts such a buffer ahead of the
tree buffer's own sinks instead, at their centre. A trial of the tree
stage on the same placement gave a register spread of 50.7 ps at SS and
32.4 ps at FF (56.9 and 36.5 ps in s15). Its first try stopped on
EST-0104 (inconsistent parasitics): a leaf move in a round was followed
by a buffer insertion, so the round's moves now follow its buffers. This
fix came after s15's tree stage, so it is in revision B's build (run
s17) and not in this one.

2. Detailed route
=================

The detailed route ended with no marker, for the first time on this
slice (run s14: one M2 spacing marker at a line-memory macro)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:56:06, elapsed time = 01:15:51, memory = 21222.57 (MB), peak = 25492.33 (MB)

3. ECO
======

Timing of the routed slice before any repair, extracted, both corners
loaded (``eco.before_repair.corners.txt``)::

   slow: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 24.4 ps
   fast: setup WNS 291.4 ps, TNS 0.0 ps, hold WNS 4.0 ps

Five pins had slew above the 320 ps limit at SS, the worst
``u_line_mem/place9854/A`` at 328.3 ps and the scan enables of three
line-memory gate parts at 327.3 ps. The ECO stage ran three times:

==========  ==============================================  ==================
Attempt     What the stage did                              End
==========  ==============================================  ==================
1 (b5710f8) repair: 4 slew buffers, 4 resizes, 90 hold       3 markers (a short
            buffers; 199 nets routed among fixed shapes      against a fixed
                                                             shape, two M1
                                                             spacings) and an
                                                             overlap of an
                                                             upsized cell
2 (9207c42) as 1, resized cells free to move, and the        76 markers after
            fixed M1 and M2 wires over every cell of a       nine passes, 47
            touched net routed again (1,851 more nets)       after twelve;
                                                             stopped
3 (94b8600) drivers of the slew misses swapped to a          0 slew misses, no
            faster flavor, no buffer, no route               net rerouted
==========  ==============================================  ==================

The third attempt's line::

   3 drivers swapped to a faster flavor; 0 slew and 0 load misses left, setup 16.5 ps, hold 4.0 ps func and 4.0 ps flow, 0 route markers: no repair or route needed

A swap keeps the cell's footprint and pins, so the routed wires stand as
the route stage left them. The stage still repairs and routes when a
swap cannot meet a miss, when the route left a marker or when setup or
hold is negative.

4. Patches lost in the ECO stage
================================

The first sign-off run of this slice (run g03, first try, on the final
database of the third ECO attempt) failed DRC and LVS where run g02 had
passed both, and the routing check found thousands of corner-spacing
markers::

   fail rule/V1.M2.EN.2: 18265 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   fail rule/M3.S.6: 1736 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 3.285 um, ...
   fail rules/Corner_Spacing/M3: 7250 in .../routing/violations.txt ...

The DEF of the routed database held 150,152 patches (``RECT`` in the
routing) and that of the ECO stage's database 264. The ECO stage had
extracted parasitics in its own session, and the extractor orders every
wire anew, which drops its patches. The reordered wires also ended five
M2 paths on a 3 nm stub with no extension (``( 200640 * ) ( 200637 * 0
)``), which a DEF reader draws 6 nm shorter than the database's own
segment: those are the five LVS items. The same loss hit every earlier
ECO attempt, whose untouched wires were reattached after an extraction
in the same session.

Commit 968b7bb runs the extraction in a session of its own on the
written database and reads its SPEF. The rebuilt final DEF holds
150,151 patches.

5. Clock tree at the end
========================

The register arrivals of the final slice, extracted, spread by 76.9 ps
at SS and 53.2 ps at FF (``eco.clock.txt``). The latest leaves are the
rate buffer's prefetch gate parts (up to 347.9 ps, against a mean of
305.6 ps), which commit a665257 addresses but which this build's tree
stage predates, and three line-memory gate parts
(``u_line_mem/u_cg_half/u_icg_part8``, ``part9`` and ``part12``, up to
361.3 ps), late leaves whose only way up the tree would be a balance
net. Sign-off's clock check reads 62.0 ps of slew at TT on 2 of 5,801
clock pins, at ``u_slice_ctrl/grp_pos[0]``, as in run s14.

6. Figures and what was not run
===============================

Sign-off of this slice (run g03, second try) gave setup +16.5 ps (func,
SS), hold +4.0 ps (FF), port skew 55.7 ps (58.8 allowed), IR drop 0.47%,
power 64.5 mW at TT, no router marker, DRC and LVS clean, and clock slew
62.0 ps at TT on 2 of 5,801 clock pins. The project's checks on the final
databases pass (SLVT 24.3% of cells, 3,033 of 4,725 M7 tracks free, every
scan chain flushes, the four-state check), and flat timing passes in both
modes at both corners.

The tree stage of commit a665257 was not run on revision A's full build;
its figures above come from a trial of the tree stage alone.
