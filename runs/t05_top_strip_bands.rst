.. ----------------------------------------------------------------------
.. t05_top_strip_bands.rst
.. Top with row-less bands in the strip
.. ----------------------------------------------------------------------

===========================================
t05: top with row-less bands in the strip
===========================================

The top was built from synthesis to its final database on slice views
written from the slice's global-route database of run s12 (placement
parasitics), at four threads, to try a floorplan change that brings the
top's rows to the block's starting utilization.

1. Cause and change
===================

In run t03 the top's rows started at 30.1% against the block's 47.5%,
which breaks the rule that each region stays within 5 points of the
block. The strip cannot be narrower, because a strip one step narrower
overflowed global route on its vertical tracks (run t02), and its cells
gather by the slices' west pins near the centre line. The floorplan
stage now removes the rows of two bands of the strip, one in each half,
starting 8.64 um from the north and south rows, with their tap and end
cells::

   strip rows removed for 34.830 um in each half (258 rows, 516 tap and end cells), 117.990 um of rows left
   free rows: west strip 1478.2 um2, east column 243.2 um2, ... with scan flops 780.1 um2 (45.3% of the free rows)

The first build of the change ended with -332.2 ps of setup on the
link-clock synchronizer paths of the credit return. The tree builder had
placed one branch buffer of the link tree (and its dummy load) where the
strip has no rows, and legalization carried both along their row into
the east column, 297 um from the eight registers that they drive::

   clkbuf_3_2_0_link_clk_regs   BUFx12_ASAP7_75t_L   300.8 37.5
   8   39.6   39.4  196.3 1947.1 ^ clkbuf_3_2_0_link_clk_regs/Y
             625.1  187.4 2134.4 ^ u_credit/g_engine[0].u_return_sync/q[4]$_DFF_P_/CLK

Hold repair then put 20 delay cells on each synchronizer path. The clock
stage now moves every tree cell that lies off the strip's rows (over a
slice or in a band) to the nearest strip row before legalization. It
moved ten cells, and no tree cell is left in the east column.

2. Results
==========

The figures are given in the following table beside run t03, which had
full-height strip rows and slice views from the slice's clock-tree
database (slow corner, func mode, the flow's own reports).

=================================  ==============  ==============
Figure                             t03, t04        t05
=================================  ==============  ==============
top rows' starting utilization     30.1%           45.3%
block starting utilization         47.5%           48.6%
``check-utilization``              fails (rule 5)  passes
setup WNS, final stage             38.9 ps (t04)   8.4 ps
hold WNS, final stage              1.3 ps (t04)    4.8 ps
detailed-route violations          0               0
core_clk skew at port registers    2.6 ps          3.4 ps
=================================  ==============  ==============

The worst setup path runs from ``core_rst_n`` into the FIFO's read
pointer (+8.4 ps), under the reset's port budget.

3. Not run
==========

The top's GDS, sign-off run and hand-off views were not made from this
build, since its slice views do not come from the slice's final
database.
