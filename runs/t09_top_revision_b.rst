.. ----------------------------------------------------------------------
.. t09_top_revision_b.rst
.. Revision B top from A's scan netlist, and both revisions' pins
.. ----------------------------------------------------------------------

=====================================================
t09: revision B top, and the pins of both revisions
=====================================================

Revision B's top was built from revision A's scan-inserted netlist with
the flow of this run's commits, at four threads (``TOP_THREADS=4``), in
a work build that held copies of run t08's top databases and views and
of run s14's slice views. Revision B's slice was not final during the
run, so the top used views written here from revision B's slice
databases: the abstract from its placed database and the three timing
views from its database after the clock tree, with parasitics estimated
from placement. Every timing figure of revision B below rests on those
views and is an estimate.

1. Revision A's scan netlist
============================

Revision A swaps its flops for scan flops in the scan stage and stitches
its chains in the place stage, ahead of the port buffers and repair of
the same stage, so no database of A holds the stitched netlist without
placement buffers. ``make frozen-top`` therefore loads A's scan database
and stitches it again in the order that A's place stage recorded in
``scan_chains.txt``::

   chain 0: core_clk, 182 flops
   chain 1: core_clk, 182 flops
   chain 2: link_clk, 627 flops
   chain 3: link_clk, 627 flops
   wrote build/dscd_top/scan_stitched.v and scan_stitched.def: 1618 flops on 4 chains, 779.3 um2 of cells, 2264 taps and end caps left out

This netlist is revision B's input and the start of its ``[frozen]``
check, which keeps its ports and logic.

2. Outline and pins
===================

The die is the tallest multiple of the row height within 95% of A's
height, 179.280 um, and the north slice stands the least distance above
the south one that keeps its M4 pins on the M4 tracks, as in revision A.
Every signal pin is copied from A's final database, and the nine north
pins move south with the edge::

   368 pin shapes at A's places, 9 north pins moved by -9.450 um

The first floorplan kept A's slice x and east column (1.728 um). Global
route then stopped on 2,118 overflows (M3 1,536, M2 502), all of them
over the north slice's east end and in the column at y 80 to 180 um. The
north slice's pixel pins stand 9.7 um lower under B's die than under A's
(``px_data[0]`` at y 130.6 um against A's top pin at 140.3 um), while the
top's pixel pins stay, so all 94 of its pixel nets cross one line in the
column, which has about 63 vertical tracks on M3 and M5. The floorplan
now counts those crossings and moves the slices west by whole strip
steps (0.432 um) until the column's tracks hold them with a tenth to
spare. A column of 2.592 um left 20 global-route cells over by one at the
crossing line, and one of 3.024 um routed::

   94 pixel nets of the north slice cross one line in the east column: column 3.024 um (116 tracks), A's 1.728 um (63 tracks)
   global route: usage 16.87%, overflow 0

With the strip 1.296 um narrower, the north pins stand above the north
slice. Global placement then left 174 cells over the slices by the strip
or in the strip's row-less bands, and legalization carried the frame
control's status inverter 287.6 um along its row into the east column,
where its wire missed setup by 1,252.6 ps at placement. B's place stage
now moves such cells onto the nearest strip row before legalization, as
A's tree stage does with its buffers.

3. Results
==========

The final configuration (commit 6b16e9b) gave the figures of the
following table, beside revision A's run t08 (slow corner, flow mode,
estimated parasitics up to global route). Revision B's slice views are
estimates, as said above.

=====================================  ====================  ====================
Figure                                 A (t08)               B (t09)
=====================================  ====================  ====================
die                                    302.400 x 188.730 um  302.400 x 179.280 um
west strip, east column                12.960, 1.728 um      11.664, 3.024 um
strip rows, cells at placement         1,478.2 um2, 53.7%    1,479.9 um2, 54.3%
setup / hold WNS at placement          +110.1 / +11.8 ps     +106.4 / +11.0 ps
setup / hold WNS after the tree        +74.4 / +4.8 ps       +63.3 / +4.9 ps
strip cells after the tree             62.5%                 63.3%
core_clk mean at registers, slow       412.1 ps              461.1 ps
core_clk at the slices' pins, slow     131.1 ps              127.9 ps
slice view insertion, slow             284.6 ps              335.0 ps
global route usage, overflow           16.41%, 0             15.65%, 0
setup / hold WNS at global route       +102.7 / -2.4 ps      +87.5 / +0.7 ps
detailed route, final                  0 violations          not reached
=====================================  ====================  ====================

In both revisions the top's registers meet the slices' mean arrival,
the clock at the slices' pins plus the views' insertion (415.7 ps for A,
462.9 ps for B at the slow corner).

The route stage did not finish. The repair on global-route parasitics
put 62 buffers on 31 slew-limited nets at A's layer derating of 0.15
(A: 35 on 18), where hold repair stopped on RSZ-0064 without a buffer,
and 60 buffers on 30 nets and 551 hold buffers at 0.10. The legalizer
then moved cells by 7,769.8 and 7,782.7 um in all (A: 4,712.1 um) and
raised the wire length by 25 and 26% (A: 15%). The incremental global
route that follows was still in its maze routing after 16 minutes at
0.15, when that run was stopped, and again when this record was written
at 0.10. Its stack was sampled in both::

   grt::FastRouteCore::mazeRouteMSMD
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   grt::GlobalRouter::endIncremental

The second run was stopped after 9 minutes in that step, and a scratch
session repeated the route stage up to the legalization after repair
and then ran a full global route with congestion allowed. It ended after
8 minutes 34 seconds with 6,937 overflows (M3 4,389, M5 1,339, M2 720),
where the first global route of the same stage had none::

   M3              126085         48545           38.50%             1 /  4 / 4389
   Total           483695        116025           23.99%             9 / 17 / 6937

Every repair cell stands in the strip (none in the column, which holds
the 188 port buffers as in revision A). The overflow lies in the strip
and over the slices next to it (803 at x 0 to 12 um, 2,327 at x 12 to
40 um) and over the slices further east (3,798), at y 80 to 180 um, on
the nets between the west pins, the input FIFO and the north slice's
west pins (``beat_data``, ``in_data``). The strip, 1.296 um narrower than
A's, holds A's cells on the same row area, and once the route stage's
repair and its legalization have spread them, its vertical tracks no
longer carry the nets, which spill onto M7 over the slices.

Revision B's die width is fixed at 302.400 um, so the strip and the
column share 14.688 um. A's strip needs its 12.960 um (run t02) and the
column about 3 um for the north slice's turning pixel nets, which leaves
no floorplan of the top alone that routes. A slice of revision B whose
pixel pins stand 4.86 um lower than A's (half the ceded strip) would
split the turn between the two slices, about half of each slice's 94
nets crossing any one line of the column, which A's 1.728 um column
(76 tracks) may hold. That needs the slice's pins to change.

A trial in the work build moved the 94 pixel pins of B's slice abstract
4.848 um south (101 M4 tracks) by editing a copy of it. The floorplan
then counted 65 crossings and moved the slices west by one strip step
only (strip 12.528 um, column 2.160 um). Placement, the tree (setup
+70.4 ps, hold +5.0 ps) and the first global route (15.37%, no
overflow) passed, and the route stage's repair and legalization moved
cells by 4,955.7 um in all with 15% more wire, as in revision A. Its
incremental global route was still running after eight minutes when the
trial was stopped, so it gives no verdict. The abstract was restored,
and no file of the slice was changed.

4. Pins of both revisions
=========================

``make check-pin-revisions`` compares revision A's hand-off abstract
(run t08) with revision B's abstract, which was written with the kit's
``write_abstract_lef`` from B's database after the clock tree, since B
has no final database. Every pin is listed with its layer, edge and
centre in both revisions, in ``build/checks_phys/pins/revisions.txt``::

   frm_enable       M5    north    12.108  188.688   M5    north    12.108  179.238  moved in y
   in_sof           M4    west      0.042  102.060   M4    west      0.042  102.060  same
   build/dscd_top/views/dscd_top.lef against build/dscd_top_b/abstract_cts/dscd_top.lef: 377 and 377 ports, die height 188.730 and 179.280 um, 9 north pins moved south
   PASS pin revisions: 0 problems

``make check-pin-revisions-faults`` breaks B's abstract twice and runs
the comparison on each::

   passed pin-revisions-control (control): PASS pin revisions: 0 problems
   caught pin-revisions-west-track: in_sof moved from [('M4', 0.0, 102.048, 0.084, 102.072)] to [('M4', 0.0, 102.096, 0.084, 102.12)]
   caught pin-revisions-north-swap: the north pins changed their order
   caught pin-revisions-missing: FAIL pins: no pin list .../faults/no_such.lef

5. Revision B's sign-off configuration
======================================

``signoff validate signoff/dscd_top_b.toml`` passes. Its ``frozen``
check and its fault were run on revision A's own final database in a
scratch copy of the configuration (its ``odb`` and ``gds`` set to A's),
since B has no final database::

   PASS  frozen       2 of 2 items passed, 22 s
   ports 0 changes, logic 0 changes (cells_added 1994, cells_removed 182)
   PASS  faults       1 of 1 items passed, 44 s
   frozen_gate_changed: caught by frozen:logic: 365 changes: core_live (its logic differs from _15_.Y on) ...

So A's final netlist keeps the logic of the start that B is held to,
and the check fails when one gate of that start is changed.

6. Hand-off views
=================

Revision A's constraints of both modes and its pin table were written
(``make views-top-modes``). The func mode's file equals A's existing
hand-off SDC byte for byte. Revision B has no views, since its top has
no final database.

The make commands of revision A's top targets (synth-, floorplan-,
scan-, pdn-, place-, cts-, route-, final-top, gds-top, views-top,
views-slice, image-final-top, check-pins, check-m7) were printed with
``make -n`` from an empty build folder at commit 0c4ed25 and at this
run's last commit, and are the same.

7. Not run or open
==================

Not run or open, each for the reason given:

- Revision B's route, final stage, GDS and views: the route stage did
  not finish and no floorplan of the top alone was found that routes
  (section 3). B's GDS also needs B's final slice stream.
- The pin comparison on B's hand-off abstract: it ran on B's abstract
  after the tree, whose pins the later stages do not move.
- ``signoff run signoff/dscd_top_b.toml``: not run, since B has no final
  database. Its frozen check and fault ran on A's database only.
- ``make signoff`` and ``make views`` as a whole: not run. They build
  revision B's slice to its final stage first (about two hours of
  detailed route).
- Revision B's IR drop, timing views and flat timing: not run.
- The run record's revision B timing rests on slice views from B's
  slice after its tree, with estimated parasitics.
