.. ----------------------------------------------------------------------
.. t03_top_final.rst
.. Top final database on the slice's clock-tree views
.. ----------------------------------------------------------------------

=======================================================
t03: top final database on the slice's clock-tree views
=======================================================

The top was taken from synthesis to its final database by ``make
final-top SLICE_SOURCE=build/dscd_slice/cts.odb`` on the flow of this
record's commit, with four threads. The slice's routed database did not
exist yet, so its views were written from the slice flow's clock-tree
database of 07:03 UTC (revision A, 287.712 x 94.230 um), which is placed
and has its tree and repair but no routing. The slice views therefore
carry placement parasitics, and every top figure that crosses the slice
boundary is an estimate until the views are written from the routed
slice. The top netlist was synthesized from the RTL at commit d8dad8e, in
which the top's own modules are those of commit 19d25e0 (3,562 cells).
The picture of the final database, ``t03_top_final.png``, was written by
``make image-final-top``.

1. Outline and utilization
==========================

The floorplan stage placed the slices and sized the strip and column as
follows (section 2 of run record t02 gives the reasons)::

   west strip 12.960 um and east column 1.728 um wide for 780.1 um2 of cells at 40%
   die 302.400 x 188.730 um, slices 287.712 x 94.230 um, rows: west strip 2350.9 um2, east column 243.2 um2

``u_slice0`` lies at (12.960, 0) in R0 and ``u_slice1`` at (12.960, 94.242)
in MX, 12 nm above the south slice, which puts its M4 pins on the M4
tracks. The utilization of the top's rows is given in the following
table. At the start it is taken over the strip and the column together.

==========================  ==================  ==================
Stage                       West strip          East column
==========================  ==================  ==================
start (scan-inserted)       30.1% (both)        30.1% (both)
placement                   33.7% (791.9 um2)   5.6% (13.7 um2)
final                       42.2% (993.0 um2)   5.6% (13.7 um2)
==========================  ==================  ==================

``scripts/check_utilization.py`` fails on this floorplan. It reads the
block at 47.5% against its target of 49% within one point, and the top
at 30.1%, 17.4 points below the block.

2. Clock trees
==============

The trees were built with the slices as sinks whose insertion delay
comes from their views' clock-tree arcs. The final stage's report of the
clock arrival at the registers, after extraction, is given in the
following table, in ps. The port registers are those one step from a
data port, and the slice rows give the arrival at the slices' clock
pins, to which each slice's own tree is added.

==========  ======  =====  =====  ======  ======  ======  ======
Clock       Corner  Sinks  Count  Min     Mean    Max     Skew
==========  ======  =====  =====  ======  ======  ======  ======
core_clk    slow    all    368    548.8   580.0   595.6   46.8
core_clk    slow    port   9      556.5   558.4   559.1   2.6
core_clk    slow    slice  2      116.1   118.7   121.3   5.2
core_clk    fast    all    368    325.6   345.7   356.0   30.5
core_clk    fast    port   9      330.8   332.6   333.3   2.5
link_clk    slow    all    1256   205.3   234.4   244.5   39.2
link_clk    slow    port   152    205.7   220.7   224.6   18.9
link_clk    fast    all    1256   117.9   141.5   149.0   31.0
link_clk    fast    port   152    118.3   132.5   136.0   17.7
==========  ======  =====  =====  ======  ======  ======  ======

3. Stages
=========

The stages took the time and gave the figures below. Timing is the
flow mode at both corners, on placement estimates up to the tree stage,
on global-route parasitics at the route stage and on the extraction at
the final stage.

===========  =========  ================================================================
Stage        Time       Figures
===========  =========  ================================================================
synthesis    28.8 s     3,562 cells and 2 slices
floorplan    13.7 s     die 302.400 x 188.730 um
scan         11.0 s     1,618 flops swapped to SDFH, 6 synchronizer stages kept
pdn          18.4 s     one connected grid per net, M6 ties with 78 (VDD) and 79 (VSS) vias
place        39.8 s     setup 263.8 ps, hold 11.0 ps
cts          82.4 s     515 delay cells for 518 hold endpoints, setup 23.1 ps, hold 4.9 ps
route        1,086.9 s  global route 15.32% without overflow, 492 delay cells, 0 violations
final        54.1 s     setup 39.9 ps, TNS 0, hold 1.6 ps
===========  =========  ================================================================

The route stage spent 163 s in pin access, 148 s in repair and 761 s in
detailed route, which reached no violation in eight iterations.

4. Sign-off
===========

``signoff run signoff/dscd_top.toml --out build/signoff/top_full -j 4``
ran on the final database of the same flow and inputs, built once
before this one, with the same figures. It passed 22 checks (lock,
size, structure, placement, design, equiv, grid, parasitics,
electrical, corners, slack, macros, rtl, routing, bench, exceptions,
clocks, constrained, sdc, coverage, mutants and goals), with setup slack
121.2 ps and hold slack 1.6 ps. The failures are given in the following
table.

==========  ========================================================================
Check       Failure
==========  ========================================================================
gatesim     all 24 runs from all ones: ``sts_error[2]`` pulses once near core cycle 50
crossings   3,123 crossings with no [[crossing]] entry (synchronizers, resets, FIFO)
drc, lvs    no file ``build/dscd_top/6_final.gds``, as the slice has no GDS yet
power, ir   no file ``build/dscd_slice/6_final.gds``
levels      no file ``build/dscd_slice/6_final.gds``
record      ``runs/signoff.csv`` has no row for dscd_top
==========  ========================================================================

Not run here: the GDS stream (``make gds-top``), DRC, LVS, IR drop and
power. The hand-off views other than the GDS were then built by their
make rules into ``build/dscd_top/views``, and the hand-off LEF passed
``scripts/check_m7.py`` with 3,038 of 4,725 M7 tracks free and no stripe
taken. The pin list of the final database passed ``scripts/check_pins.py
edges`` for revision A. The stream itself was tried once outside make
with the slice's cell left empty, and wrote the top's cells and wiring.
