.. ----------------------------------------------------------------------
.. s16_slice_revision_b_frozen.rst
.. Revision B slice from the frozen scan-inserted netlist
.. ----------------------------------------------------------------------

=====================================================
s16: revision B slice from the frozen netlist
=====================================================

The revision B slice (287.712 x 89.370 um) was built with the flow of
commit 377f047 at four threads, from revision A's scan-inserted netlist
through placement, the clock tree and global route, and judged with the
sign-off configuration of commit d00e256. Revision A's
databases came from the build whose placement figures equal run s14's
(setup +7.3 ps, 73,903 cells, 9,424.8 um2).

1. Cause
========

Run s13 built revision B from the synthesized netlist, with its own scan
stage and its own chain stitching. The requirements keep revision A's
scan-inserted netlist frozen for revision B, except for buffering,
sizing, Vt swaps and reordering within chains, so B's chains and logic
had no tie to A's.

2. Change
=========

``make scan-inserted-slice`` writes ``build/dscd_slice/scan_inserted.v``
from revision A's placed database. The chains are stitched after global
placement, so that database is the first to hold them, and the later
ones add the clock tree and hold buffers. Every cell of the placed
database that the scan stage did not have is a buffer of the placement
stage (input and output port buffers, and the placer's and repair's
``place``, ``wire``, ``load_slew`` and ``rebuffer`` cells). Those 6,959
are named to ``remove_buffers``, and the stage stops unless it removes
exactly that many. The 292 cells that placement resized get the scan
stage's masters back::

   [INFO RSZ-0026] Removed 6959 buffers.
   removed 6959 placement buffers, restored 292 cell sizes, scan flops 5801
   scan-stage cells not in the placed database: TIELO 1 BUF 6846

The 6,846 buffers came from synthesis, and the timing-driven global
placement of revision A removed them (its repair reports 7,845 removed
and 5,111 inserted). The TIELO held the scan outputs before stitching.

Under ``DSCD_REVISION=B`` the floorplan stage reads that netlist, the
scan stage has no rule, the power grid starts from the floorplan and the
placement stage does not stitch. The other stages are revision A's. The
netlist holds 8,744.4 um2 of cells against the 9,302.0 um2 that A's
sizing counted, and sized alone it would give 281.664 x 92.340 um. The
floorplan stage therefore takes A's outline from A's floorplan database
and cedes the strip from it::

   revision A outline: die 287.712 x 94.230 um
   outline: die 287.712 x 89.370 um, 17692.2 um2 placeable (49.4%), top 301.712 x 178.740 um

``make -n`` for revision A lists the same commands before and after the
change (final, eco, grt, the floorplan and stage checks, ci-flow,
ci-early, views-slice and check-utilization, with the make process
numbers masked). The Tcl changes do change the content stamps of every
revision A stage, so the next make of revision A reruns it from the
floorplan.

``signoff/dscd_slice_b.toml`` includes the slice's locked limits and
keeps A's modes, macros, allowances and port budgets, with its files in
``build/dscd_slice_b`` (``-D stage=grt`` judges the global-route
database). Its ``[frozen]`` table starts from the scan-inserted netlist
and keeps ``logic`` and ``ports``, with no exception. Its ``[[fault]]``
swaps the A1 and B nets of the first AO21 in the start netlist.

3. Results
==========

The floorplan check passes on the placed database::

   PASS outline: revision B, slice 287.712 x 89.370 um, top aspect 1.688
   PASS utilization: block 53.1%, band 52.4%, east 53.7%
   PASS scan chains: 8 chains of 725 to 726 flops
   7 passed, 0 failed

The frozen check passes on the placed and global-route databases, and
fails on the planted swap::

   place:  PASS frozen  logic 0 changes, ports 0 changes (6,384 cells added, 340 resized)
   grt:    PASS frozen  logic 0 changes, ports 0 changes (9,782 cells added, 696 resized)
   faults: caught by frozen:logic: 150 changes: u_out.g_entry[0].held[0]
           (its logic differs from u_csc._1380_.Y on) ...

The figures are given in the following table beside revision B of run
s13 and revision A of run s14 (slow corner, func mode, from the stage
timing reports and logs).

=================================  ==============  ==============  ==============
Figure                             A (s14)         B (s13)         B (s16)
=================================  ==============  ==============  ==============
starting utilization (rule)        48.7%           about 52.6%     49.4%
placed, block / band / east        49.4 / 49.1 /   52.5 / 52.3 /   53.1 / 52.4 /
                                   49.3%           52.8%           53.7%
setup WNS at placement             +7.3 ps         +14.3 ps        +8.7 ps
cells after placement              73,903          not recorded    73,328
setup WNS, tree before repair      -26.1 ps        not recorded    -104.4 ps
setup WNS after the tree           +13.7 ps        +12.1 ps        +11.2 ps
hold WNS after the tree            +13.3 ps        +13.8 ps        +20.3 ps
register spread at the tree, SS    35.0 ps         not recorded    44.6 ps
setup WNS, grt before repair       -94.3 ps        not recorded    -65.4 ps
setup WNS at global route          +14.5 ps        +6.2 ps         +19.6 ps
setup TNS at global route          0.0 ps          0.0 ps          0.0 ps
hold WNS at global route           +13.8 ps        +14.0 ps        +19.6 ps
global route usage, overflow       42.4%, 0        46.0%, 0        44.4%, 0
cell area at global route          10,358.3 um2    10,293.5 um2    9,760.5 um2
register spread at grt, SS         49.0 ps         142.9 ps        62.8 ps
=================================  ==============  ==============  ==============

Revision A's placed figures come from the floorplan check run on its
placed database in this run. The tree stage's hold repair added 2,071
buffers and global route's 259.

The three builds differ in more than the netlist. Run s16 has the
gate-placement tree of commit 8f57127, which s13 lacked, and three later
changes that neither s13 nor s14 had: hold repair with clock
reconvergence pessimism removal (commit b6bf45b), late leaves moved only
onto nets of the built tree (commit 3e0f0c1), and global-route slew
repair in the flow mode (commit 7700898). Its netlist also lacks the
synthesis buffers. The smaller cell area and the other differences have
more than one cause, and they were not split. The stages took 291.6 s (place), 728.8 s (cts) and 1,157.1 s (grt) beside
other jobs on the machine.

4. Open and not run
===================

* The registers spread by 62.8 ps at SS at global route, against about
  50 ps in the specification and 49.0 ps in run s14.
* In the flow mode at the fast corner, global route leaves five hold
  misses from ``scan_en`` through its input buffer to SE pins of
  ``u_rate_buffer/pps_data``, the worst -3.4 ps. The shift mode, where
  sign-off times that port, was not reported at this stage.
* Detailed route, the ECO and final stages, GDS, the views, the top of
  revision B, a full sign-off run and the comparison of the two
  revisions' pins were not run.
* The chains were not reordered, so the frozen check has judged no
  reordering.
