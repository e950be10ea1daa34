.. ----------------------------------------------------------------------
.. t11_top_final.rst
.. Revision A top rebuilt on the slice of run s15
.. ----------------------------------------------------------------------

=============================================
t11: revision A top on the slice of run s15
=============================================

The top was rebuilt from its floorplan on the views of run s15's final
slice, with the flow of commit 968b7bb, which holds run t10's row halo
beside the slices, at four threads (``TOP_THREADS``). The slice's views
were written again from the final database whose patches the ECO stage
now keeps, each corner in a session of its own.

The stage figures are given in the following table (the flow's own
reports, slow corner, func mode).

==========================  ============  ============
Figure                      t08           t11
==========================  ============  ============
setup after the tree        +74.4 ps      +58.2 ps
hold after the tree         +4.8 ps       +4.9 ps
setup, final                +104.3 ps     +61.3 ps
hold, final                 +2.8 ps       +4.6 ps
router markers              0             0
route stage                 572.7 s       695.3 s
==========================  ============  ============

The top's worst setup path after the tree runs from ``core_rst_n`` to
``u_fifo/read_select[2]`` (11 levels, 1100.0 ps), inside the strip.

The picture (``runs/t11_top_final.png``, drawn from the merged GDS by
``make image-final-top``) shows the two slices in grey with their SRAM
rows in orange on the die's outer edges, the west strip in green, the
east column in blue and the reserved M7 stripes hatched in magenta.

Sign-off of this top is recorded in run g03.
