.. ----------------------------------------------------------------------
.. t12_top_revision_b_route.rst
.. Revision B top routed on revision B's slice views
.. ----------------------------------------------------------------------

======================================================
t12: revision B top routed on revision B's slice views
======================================================

Revision B's top was built from its floorplan to its hand-off views at
four threads (``TOP_THREADS=4``), with ``make floorplan-top-b`` through
``make views-top-b``. Its inputs were copies of run t11's top (final
database and ``scan_stitched.v``) and of the views of revision B's slice
written from the final database of run s17, whose east pins stand
4.848 um south of revision A's. That database still holds the two M3
shorts of run s17's ECO route, so its stream is in B's GDS and its
timing views may still move by a few ps. Revision A's top and both
slices were held with ``make -o``, and ``make -n`` of revision A's top
targets printed the same commands before and after this run's commits.

1. Floorplan
============

The floorplan counted the crossings of both slices' pixel nets, since
both now turn north by 4.848 um in the east column, and moved the slices
one strip step west of revision A's::

   65 pixel nets cross one line in the east column: column 2.160 um (97 tracks), A's 1.728 um (76 tracks)
   die 302.400 x 179.280 um (A 188.730 um high, 5.01% ceded), slices 287.712 x 89.370 um at x 12.528, y 0.000 and 89.406 um

Global route then ended without overflow, after 23 extra iterations
(revision A's top needed 4)::

   Total           412731         73843           17.89%             0 /  0 /  0
   global route: usage 17.89%, overflow 0

2. Detailed route markers in the strip
======================================

The route stage's repair and incremental global route passed, but the
detailed router converged slowly. It left 4,739 markers after its first
iteration (revision A 2,587) and still 721 after the tenth, 35 minutes
in, when the run was stopped. A session of its own repeated the stage
on the same database through three router iterations and wrote the
markers. Of its 2,003 markers, 1,988 lay in the west strip, and 1,302
of them at y 108 to 116 um. The busiest nets were the input FIFO's and
the dispatcher's (``head_data``, ``beat_data``, ``u_dispatch``) and the
supplies.

The utilization of the strip's rows in 4 um bands, read from that
session's repaired database, was 86 to 96% from y 56 to 124 um and at
most 58% below y 52 um and above y 136 um. Revision A's routed top has a
similar profile, but revision B's strip is 0.432 um narrower, and its north
slice's west pins stand 4.8 um lower (y 109.5 to 124.6 um, A's 114.3 to
129.4 um), nearer the west pins at y 89.7 to 102.4 um. The global
route's derating of 0.15 that revision A uses was tried on the
database after the tree and left an overflow of 1 on M5 after 50 extra iterations, so
it offered no way out.

Revision B's global placement now aims at a density of 0.60 in place of
0.70 (``place_density`` in revision B's settings), which spreads the
strip's cells over more of its rows. Placement converged at iteration
366. The route stage's legalization then moved cells by 1,165.2 um
with 2% more wire, where it had moved them by 5,282.5 um with 15% more,
and the router ended with no marker::

   [INFO DRT-0199]   Number of violations = 0.
   global route usage 17.96%, overflow 0, detailed route violations 0

3. Port nets of the scan outputs
================================

Sign-off's ``frozen`` check, run on the first routed database, found 7
logic changes around ``scan_out[0]``. The floorplan had read the nets
of four scan outputs under internal names (``u_credit/_040_`` for
``scan_out[0]``), three of them joined to their ports by assigns in
revision A's scan netlist. Port
buffering and repair then left an internal net named ``scan_out[0]``
beside the port's own net, and the final Verilog joined it to the port.
The floorplan now names each port's net after its port, as revision A's
netlist does, and the top was run again from its floorplan. The final
Verilog then has no assign, and ``frozen`` passes.

4. Results
==========

The stage figures are given in the following table, from the flow's
own reports (slow corner, func mode, both corners for hold), beside
revision A's run t11. Hold buffers are counted in the databases, except
those of the first B run's route stage, which are its legalizer's cell
count less the 51 repair buffers.

==================================  ==================  ====================  ==================
Figure                              A (t11)             B, first              B, final
==================================  ==================  ====================  ==================
west strip, east column             12.960, 1.728 um    12.528, 2.160 um      12.528, 2.160 um
placement target density            0.70                0.70                  0.60
setup / hold at placement           +86.4/+11.3         +89.1/+12.1           +88.2/+9.3
setup / hold after the tree         +58.2/+4.9          +82.8/+4.6            +90.4/+5.0
strip utilization, place / tree     54.0/62.8%          54.5/63.7%            53.9/63.1%
global route usage, overflow        17.04%, 0           17.89%, 0             17.96%, 0
hold buffers, tree / route stage    413/547             472/491               454/555
legalization after repair           4,103.8 um          5,282.5 um            1,165.2 um
wire growth at that legalization    12%                 15%                   2%
router markers, iterations 1 to 3   2,587/427/476       4,739/2,493/2,003     2,635/384/298
router markers at the end           0 (7th)             721 (10th), stopped   0 (14th)
route stage                         695.3 s             stopped               537.0 s
setup / hold, final                 +61.3/+4.6          not reached           +119.5/+2.3
strip utilization, final            67.4%               not reached           67.7%
==================================  ==================  ====================  ==================

A session of its own read the final database with its SPEF at each
corner and gave the worst slack of each check and corner::

   corner slow setup WNS   119.5 ps at scan_out[12]
   corner slow hold  WNS     7.3 ps at u_fifo/g_entry[5].data[2]$_DFF_P_/SI
   corner fast setup WNS   321.4 ps at scan_out[12]
   corner fast hold  WNS     2.3 ps at u_dispatch/g_slot[0].slot_data[126]$_DFF_P_/SI

The east column's rows held only the 188 pixel port buffers (13.7 um2
of 307.9 um2, 4.5%). The top's registers meet the slices' mean arrival
at the slow corner (430.7 ps against 129.0 ps at the slices' pins plus
the views' 300.8 ps).

The stage times of the final run were 8.9 s (floorplan), 9.2 s (grid),
25.9 s (placement), 41.1 s (tree), 537.0 s (route: pin access 63 s,
global route 23 s, repair 61 s, detailed route 389 s), 25.8 s (final)
and 22.5 s (GDS). The views took about a minute. Other builds and a
sign-off run shared the machine.

The route stage's hold repair stopped short of its 8 ps margin in every
run (``RSZ-0064``), at 2.6 ps on global-route parasitics, as it did in
run t09. The final database still meets hold at both corners.

5. Pins of both revisions
=========================

``make check-pin-revisions`` compared revision A's hand-off abstract
(run t11) with revision B's. 368 pin shapes are the same, and the nine
north pins moved south with the edge::

   frm_enable       M5    north    12.108  188.688   M5    north    12.108  179.238  moved in y
   .../dscd_top/views/dscd_top.lef against .../dscd_top_b/views/dscd_top.lef: 377 and 377 ports, die height 188.730 and 179.280 um, 9 north pins moved south
   PASS pin revisions: 0 problems

``make check-pin-revisions-faults`` failed the comparison on both broken
copies of B's abstract, and on a missing one::

   passed pin-revisions-control (control): PASS pin revisions: 0 problems
   caught pin-revisions-west-track: in_sof moved from [('M4', 0.0, 102.048, 0.084, 102.072)] to [('M4', 0.0, 102.096, 0.084, 102.12)]
   caught pin-revisions-north-swap: the north pins changed their order
   caught pin-revisions-missing: FAIL pins: no pin list .../faults/no_such.lef

``make check-m7 REVISION=B`` passed on B's abstract, with 3,030 of 4,725
M7 tracks free and none of the 79 stripes taken. The abstract has 79 VDD
and 79 VSS straps on M7.

6. Sign-off checks run
======================

Only some checks of ``signoff/dscd_top_b.toml`` were run, on the final
database, at two cores::

   signoff run signoff/dscd_top_b.toml --only placement,routing,frozen,slack,clocks,electrical -j 2 --out .../signoff_b_try

All six passed, so the verdict is SIGNOFF PARTIAL::

   PASS  placement    4 of 4 items passed, 8 s
   PASS  frozen       2 of 2 items passed, 24 s
   PASS  routing      5 of 5 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        30 of 30 items passed, 95 s
           note: timed by the project's Liberty views as given, not flat: dscd_slice
   PASS  clocks       16 of 16 items passed, 171 s

Its figures are given in the following table (ps).

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
setup slack, func           +112.6      +241.4      +316.6
hold slack, func and shift  +3.9        +3.7        +1.6
setup slack, shift          +5,407.0    +5,535.8    +5,611.0
==========================  ==========  ==========  ==========

The port skew was 35.9 ps and the clock slew 40.6 ps. The same checks
on the first routed database (before the port nets were renamed) failed
only ``frozen``. A ``goals`` check in that run failed only because
``--only`` left out the bench that measures one of its figures, and it
was not run again.

7. Not run or open
==================

Not run or open, each for the reason given:

* The full ``signoff`` of revision B's top, its DRC, LVS, IR drop and
  flat timing: not run here. The sign-off run waits for the slice's
  ECO rerun and its final views.
* B's GDS holds the slice stream of run s17, with its two M3 shorts,
  and its timing rests on that slice's views. Both are to be rebuilt
  once the slice's ECO rerun ends.
* The kit's SRAM models have one typical view for every corner, so
  every slow and fast figure that includes a slice's memory access is
  an estimate.
* The router's markers were located on a repeated session's database
  after three iterations, not on the stopped run's own, which wrote
  none.
* A density target between 0.60 and 0.70 was not tried, and neither was
  a narrower column.
