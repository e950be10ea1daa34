.. ----------------------------------------------------------------------
.. t06_top_final.rst
.. Top on the routed slice's views, to GDS
.. ----------------------------------------------------------------------

============================================
t06: top on the routed slice's views, to GDS
============================================

The top of commit 8f4c827 was rebuilt from its floorplan to a merged GDS
on views written from the slice's final database of run s12 (routed, no
ECO stage), one corner per session, at four threads. The floorplan is
that of run t05, with the strip's row-less bands.

1. Supply ties
==============

The power-grid stage stopped on the first try::

   Error: pdn.tcl, 140 the band for the VDD tie, 0.000 to 0.037 um, is too narrow

The two M6 ties that join the strip, the column and the slices' grids
run in the band that the slices' M6 obstruction leaves at the die's
south and north edges. Views of a placed slice had no M6 signal wires,
but the routed slice has M6 wires down to 0.037 um from its south edge,
and the abstract obstructs M6 from there. The stage now leaves a tie out
when its band is too narrow, and says so::

   no VDD tie: the band that the slices leave, 0.000 to 0.037 um, is too narrow
   VDD grid: 3 groups, 0 without a supply pin

Each of the three groups (strip, column, slices with the M7 straps over
them) reaches an M7 supply pin of the block, but sign-off judges each
net as one piece and fails it (run g01). The fix belongs to the slice: an
M6 routing blockage along its south edge as wide as the tie, so that the
routed slice keeps the band free. It needs a new detailed route of the
slice and was not made.

2. Results
==========

The clock stage moved two tree cells onto the strip's rows. The figures
of the flow's own reports are given in the following table (slow corner,
func mode).

=================================  ==============
Figure                             t06
=================================  ==============
setup WNS after the tree           +19.8 ps
setup WNS at global route          +1.8 ps
setup WNS after route repair       +16.2 ps
setup WNS, final stage             +26.0 ps
hold WNS, final stage              +4.1 ps
detailed-route violations          0
core_clk skew at port registers    3.2 ps
link_clk skew at port registers    16.6 ps
=================================  ==============

The final stage wrote the hand-off views (LEF, Liberty per corner, SDC,
netlist, SPEF) and the merged GDS.

3. Picture
==========

``t06_top_final.png`` shows the merged GDS at full die, as ``make
image-final-top`` draws it with ``flow/gds_image.py`` from the same GDS
that run g01 read. Cells are drawn as their placement boxes. The
two black frames are the slices, whose cells are flat grey, and the
orange boxes along the north and south edges are their macro rows, each
a rate buffer and nine line memories drawn from their LEF sizes, since
the kit's SRAM models have no GDS. The west strip is green and the east
column blue, each framed in its colour, with logic cells dark and fill,
decap and tap cells light. The white bands in the strip are its two
row-less bands, and the dark blue marks in the column are the pixel port
buffers beside each slice. The magenta hatched bands are the M7 stripes
reserved for the SoC, 20 tracks in every 60 from the die's origin as the
top's settings give them. M7 wiring itself is not drawn.

4. Not run
==========

The top was not rebuilt on views of an ECO database, since the slice's
ECO stage did not finish (run s12).
