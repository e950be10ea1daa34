.. ----------------------------------------------------------------------
.. t10_top_drc_views.rst
.. Top rows clear of the slices, and the views' drivers
.. ----------------------------------------------------------------------

=========================================================
t10: top rows clear of the slices, and the views' drivers
=========================================================

The top of run t08 broke M2.S.6 four times in the east column, where
its detailed router had reported nothing. This run found the cause in
the layout, moved the top's rows one site away from the slices, and
rebuilt the top from its floorplan to a merged GDS at four threads. The
slice's final database and GDS (run s14) and its views (commit 00281bd),
the same as run t08 used, were read from copies, and the top's netlist
of run t08 was kept. It also checked whether the slice's timing views
carry a driving cell.

1. Cause of the M2.S.6 markers
==============================

The markers of run g02 lie in two pairs at x 300.66 um, y 130.66 and
131.47 um, just west of u_slice1's east edge at x 300.672 um. The kit's
deck, run on a flattened clip of the t08 GDS along both slice edges
with the pin shapes merged into their metal as sign-off does, gave the
same four markers and no marker of any other rule that sign-off judges::

   M2.S.6 300.659 130.656 300.665 130.663
   M2.S.6 300.666 130.664 300.672 130.671
   M2.S.6 300.659 131.466 300.665 131.473
   M2.S.6 300.666 131.474 300.672 131.481

The M2 shapes at that spot, read from the merged GDS, are given in the
following table (um).

==============================  ===================  ===================
Shape                           x                    y
==============================  ===================  ===================
slice wire with its V2 end      300.096 to 300.659   130.638 to 130.656
slice wire with its V2 end      300.559 to 300.659   131.448 to 131.466
top M2 rail, VDD or VSS         300.672 to 301.968   130.671 to 130.689
top M2 rail, VDD or VSS         300.672 to 301.968   131.481 to 131.499
==============================  ===================  ===================

The slice's own wires end 13 nm inside its edge, and the top's M2
follow-pin rails started exactly at that edge, so each rail's corner lay
13 nm across and 15 nm up from a wire's corner, 19.8 nm apart where the
rule asks 20 nm. The rails followed the column's rows, which the
floorplan cut at the slices with no halo (``tapcell -halo_width_x 0``),
so the rows of the column and of the west strip abutted the slices. The
technology LEF carries the corner rule (``LEF58_CORNERSPACING`` 0.02 on
M2), but the rails are the grid's fixed shapes, against which the
detailed router reported nothing, and the slice's abstract obstructs M2
over its whole outline, so no tool of the flow could see where the
slice's wires end. The four markers were the only places where such a wire and a rail
corner met.

2. Fix
======

The floorplan now cuts the rows with a halo of one site (0.054 um,
``slice_halo`` in the top's settings), so the rows, their end caps and
the M1 and M2 rails stop 54 nm short of each slice. That is more than
any M1 or M2 spacing of the deck (31 nm at most), whatever the slice
draws inside its edge. The east column's rows went from 300.672 to
300.726 um and the west strip's from 12.960 to 12.906 um. The die, the
pins and the M5 to M7 grid are unchanged, and the column's minimum width
now counts the halo. In the rebuilt GDS::

   20/0 dscd_top 300.7260 130.6710 301.9680 130.6890
   20/0 dscd_top 300.7260 131.4810 301.9680 131.4990

3. Results
==========

The stages from the floorplan on were run with
``make final-top`` and ``make gds-top`` at ``TOP_THREADS=4``, with the top's netlist and the
slice's views held old (``make -o``) so that neither was rebuilt. The
figures of both runs are given in the following table. The t08 sign-off
figures are those of run g02, and the flow figures are the final stage's
own report, both corners in one session.

==========================================  ===================  ===================
Figure                                      t08                  t10
==========================================  ===================  ===================
M2.S.6 markers, sign-off drc                4                    0
M2.S.6 markers, deck on both slice edges    4                    0
other non-stock markers on those edges      0                    0
router violations                           0                    0
global route usage, overflow                16.41%, 0            16.37%, 0
setup WNS func SS, sign-off                 +122.6 ps            +127.7 ps
hold WNS func SS / FF, sign-off             +0.5 / +4.2 ps       +13.4 / +2.7 ps
flow report setup WNS / hold WNS            +104.3 / +2.8 ps     +98.0 / +2.7 ps
core_clk mean at the top's registers, SS    409.1 ps             412.5 ps
rows, strip / column                        1478.2 / 243.2 um2   1471.8 / 233.1 um2
cells, strip / column                       994.3 / 13.7 um2     984.6 / 13.7 um2
==========================================  ===================  ===================

Sign-off's drc and slack checks were run on the new top with its own
output folder::

   signoff run signoff/dscd_top.toml --only drc,slack -j 4 --out build/signoff/t10_drc

The deck found no marker outside the rules that stock blocks break, and
the only failing item was the pending row of the four markers::

   FAIL  drc          3 of 4 items passed, 2382 s
           fail pending/*: nothing fails under the pending row dscd_top:drc: remove the row
           note: the deck ran on 118 of the die's 589 windows; --seed draws others
   figures: period_ns=1.176 setup_slack_ns=0.12768 hold_slack_ns=0.002657

The sampled windows again included the one at the markers' place, and
the row was removed from the pending list. All 30 slack items passed.
The worst setup path is still in_sof to u_credit's sent count at SS.
The worst hold path moved from scan_in[1] into the dispatcher at SS
(+0.5 ps) to u_dispatch/g_slot[0].slot_last at FF (+2.7 ps). The
shorter rows changed the placement and the route stage's hold repair,
which moved the worst hold paths.

4. Driving cell in the slice views
==================================

The views are written by ``flow/abstract.tcl`` from
``flow/dscd_top/slice_view.sdc``, which holds only the clock
(``create_clock`` on ``core_clk``). No other constraint is read in that
session before ``write_timing_model``, and neither the flow's common
script nor the view script sets a driving cell, a transition or a load.
Each corner is written in a session of its own (``make`` runs
``abstract.tcl`` once per view with ``DSCD_VIEW`` set), and the logs of
the copied views show it, with each corner's own clock-tree arcs::

   slow.log  core_clk max_clock_tree_path as written: rise 332.6 ps, fall 350.1 ps
   fast.log  core_clk max_clock_tree_path as written: rise 212.9 ps, fall 222.9 ps

So the views carry no driving cell on the clock or on any input, and
neither the view SDC nor the views were changed. The top was not
rebuilt for this item, since its views are the same.

To see what a driving cell would do, one session per corner read the
slice's final database with the view SDC and the views' own SPEF and
wrote three models: with the clock alone, then with a BUFx4 driving
``core_clk``, then with a BUFx4 on every input as well. The clock-only
model equals the copied view in every line but the four clock-tree
values that the view script rewrites. The arcs of a few ports are given
in the following table (ps, rising arc of each).

================================  ===========  ===========  ===========  ===========
Arc                               View         Clock only   BUFx4 on     BUFx4 on
                                                            core_clk     all inputs
================================  ===========  ===========  ===========  ===========
SS px_data[0] clock to output     411.0        411.0        431.1        431.1
SS px_ready setup / hold          92.0/108.9   92.0/108.9   72.3/129.1   78.1/123.6
SS scan_in[0] hold                72.4         72.4         92.5         87.0
SS core_clk max tree path         284.6        332.6        352.7        352.7
FF px_data[0] clock to output     246.5        246.5        254.3        254.3
FF px_ready setup / hold          33.5/85.5    33.5/85.5    25.8/93.4    28.5/90.8
FF scan_in[0] hold                40.3         40.3         48.2         45.8
FF core_clk max tree path         180.4        212.9        220.8        220.8
================================  ===========  ===========  ===========  ===========

A driving cell on the clock would have moved every arc by about 20 ps
at SS and 8 ps at FF, and made each input's hold look that much larger
to the top. The views of run t08 carry none of it.

5. Not run or not checked
=========================

* Sign-off ran only its drc and slack checks on the new top, so the run
  is partial. The M1 and M2 rails are 54 nm shorter at each slice edge,
  and grid, ir and lvs were not run again. The grid stage's own checks
  passed (one group of each net, every group on a supply pin, no
  supply shape over a slice's obstruction).
* Sign-off's drc reads a sample of the die's windows. The clip of both
  slice edges covers the whole height there, but the rest of the die
  was checked only in the sampled windows.
* The grid stage's check of the top's supply shapes against the slices'
  obstructions tests overlap only, so a shape that abuts a slice passes
  it. The M6 straps of the strip and the column still end at the
  slices' edges (the slice grid's halo is 0). The deck found no M6
  marker on either clip, and the check was not tightened.
* The top's netlist and the slice's views were held old in ``make``,
  so the top was not synthesized again and no view was rewritten. The
  machine ran other builds at the same time, so the stage times of the
  two runs do not compare.
