.. ----------------------------------------------------------------------
.. t02_top_strip_routing.rst
.. Strip width and global route of the top
.. ----------------------------------------------------------------------

============================================
t02: strip width and global route of the top
============================================

The top's clock-tree and routing stages were developed on slice views
written before the slice was routed, with four threads. The top netlist
was synthesized from the RTL of commit 4346cdc (the top as of commit
19d25e0, whose reset logic no longer gates ``pxN_valid``). Two sets of
slice views served. The first came from a clock tree built outside the
flow on a copy of the slice's placed database of 04:19 UTC (287.712 x
89.370 um), the second from the slice flow's own clock-tree database of
06:54 UTC, ``build/dscd_slice/cts.tree.odb``, which has the revision A
outline of 287.712 x 94.230 um. Neither is routed, so every figure here
rests on placement estimates inside the slices.

1. Cause
========

The strip is narrow and 179 to 189 um tall, and its cells connect to the
slices' west pins and to each other mostly along its length, so the
vertical tracks of M3, M5 and M7 bind. M7 gives the strip little, since
a third of it is the SoC's reservation and the supply straps take most
of the rest. Global route was judged at the route stage after the clock
tree and hold repair. The runs compare as follows.

==========================  ============  ============  ============  ============
Figure                      A             B             C             D
==========================  ============  ============  ============  ============
slice views                 own tree      own tree      slice flow    slice flow
slice outline (um)          x 89.370      x 89.370      x 94.230      x 94.230
strip, column (um)          9.936, 2.0    9.072, 1.728  9.072, 1.728  12.960, 1.728
top starting utilization    39.6%         44.1%         41.8%         30.1%
hold cells after the tree   837 BUFx2     1,064 BUFx2   575 HB4xp67   598 HB4xp67
strip after the tree        56.2%         62.9%         58.6%         40.0%
layer adjustment            0.25, 0.10    0.10          0.10          0.15
global route overflow       718, 0        5,911         647           0
routing usage               22.1%         29.2%         22.9%         16.0%
==========================  ============  ============  ============  ============

Run A overflowed by 718 after five iterations at the stock adjustment of
0.25 and not at all at 0.10. Its incremental global route after repair
then spent over ten minutes removing the clock nets' double spacing one
net at a time, and was stopped. The clock tree has been built without
the wider rule since. Runs B and C ended at the 50th iteration with the
overflows above. In run C the router had spread the strip's demand over
the north slice, where M2 to M6 have no capacity.

2. Fix
======

The die's width moves in steps of one M7 period (3.84 um), because the
east column's rails reach the block's supply pins only through a VDD
and a VSS strap on M7 that both cross the column. The next step below
run D is the die of run C, which does not route. At the width of run D
the column is left at its least (1.728 um) and the strip takes the rest
of the step. The floorplan stage sizes the strip at 40% starting
utilization of the top's rows and then widens it to the die that the
column's strap pair allows.

This misses the rule that the top's utilization lie within five points
of the block's (about 49%). The top's rows stand at 30.1% at the start
and at 40.0% in the strip after the clock tree and hold repair. A die
one step narrower would put the top at 41.8%, still outside the rule,
and does not route.

3. Route of run D
=================

Run D was taken through detailed route. Its stages took the time below.

==================  ======
Step                Time
==================  ======
pin access          153 s
global route        10 s
repair              26 s
detailed route      555 s
==================  ======

Detailed route ended with no violation after three optimization
iterations. The final stage then read a hold miss of 0.9 ps on two scan
shift paths in the ``link_clk`` domain, where the route stage had read
4.7 ps of slack on global-route parasitics. The route stage now repairs
hold to a wider margin than the tree stage (5 ps). A margin of 10 ps took
700 delay cells, and one of 7 ps took 327 and left 0.2 ps of hold slack
after extraction, so 8 ps is used.

4. Sign-off on run D
====================

``signoff run --only timing,layout`` on run D's final database first
failed grid, macros and electrical. Grid and macros read every supply
pin of the slices and the column as cut off from the rest of its net.
That was true inside the block: the strip, the column and the M7 straps
over each slice met only in the SoC's M8. The power-grid stage now adds
one M6 strap per net across the die, VDD in the band at the south edge
and VSS in the band at the north edge that the slices' obstructions
leave free, with a via to every M7 strap of its net. Electrical read 86
pins over the 320 ps slew limit at the slow corner (worst 348 ps, on the
FIFO's select nets and a pixel output buffer), which repair on
global-route parasitics had missed. The route stage now repairs slew
and capacitance with a margin of 15%.

With the ties, the slew margin and a hold margin of 7 ps, the same
command passed placement, grid, routing, macros, parasitics,
electrical, slack, corners, clocks, constrained, exceptions and sdc.
Setup slack was 121 ps and hold slack 0.16 ps. Power and IR drop could
not run, as the slice had no GDS.

Not checked in these runs: the rest of sign-off, DRC and LVS of a merged
GDS, since the slice had no routed database or GDS yet.
