.. ----------------------------------------------------------------------
.. w12_sized_outline.rst
.. Both revisions started in the outline sized at 49%
.. ----------------------------------------------------------------------

==========================================================
w12: make signoff of the sized outline, to global route
==========================================================

Run w12 is one ``make signoff`` from an empty build folder, in a work
tree of commit 12a19a3 and, after the stop below, of commit 8b5a1e3.
Against run w11 it has frame control's reset order (commit 5bfb492,
top RTL only; the slice RTL is that of commit 0e3860d) and the slice
outline sized from the scan-inserted cell area at 49% instead of the
outline of 287.712 x 94.230 um. It ran on the machine of runs w10 and
w11 (15 cores, 47 GB) at the flow's thread counts. Figures come from
the stages' logs, timing and area files and time files. The run was
stopped with the session during revision A's ECO stage, after
revision A's route.

1. Outline
==========

The slice's floorplan stage read::

    sizing: scan cells 9924.2 um2 at 49% need 20253.4 um2 placeable; die 294.624 x 96.390 um gives 20364.6 um2
    outline: die 294.624 x 96.390 um, 20364.6 um2 placeable (48.7%), top 308.624 x 192.780 um

and revision B's::

    outline: die 294.624 x 91.530 um, 18936.9 um2 placeable (49.2%), top 308.624 x 183.060 um

The top's floorplan did not run, so the block's outline and its rows'
utilization are not measured. The top's sign-off limits now allow
61,000 um2; the slice width plus the 14 um of strips and two slice
heights give about 308.6 x 192.8 um (59,500 um2).

2. Scan-inserted netlist
========================

The first ``make signoff`` stopped in ``make scan-inserted-slice``::

    Error: scan_inserted.tcl, 102 clone clone14549 (BUFx16f_ASAP7_75t_SL): 0 scan-stage cells match it

Placement's repair cloned three cells (``RSZ-0049 Cloned 3
instances``), among them a buffer. The merge looks for a scan-stage
cell of the same function on the same input nets, and a buffer cloned
from a placement buffer has none. Commit 8b5a1e3 removes a cloned buffer
with the other placement buffers. The stage then read::

    merged 0 cloned gates, removed 7420 placement buffers, restored 286 cell sizes, scan flops 6070

3. Placement to global route
============================

The stages' own reports at SS (setup) and FF (hold) are given in the
following table, against run w10's revision A in the earlier outline.

=========================  ==========  ==========  =========  ==========  ============
Stage                      WNS (ps)    hold (ps)   overflow   area (um2)  time (s)
=========================  ==========  ==========  =========  ==========  ============
A place, w10               +8.1        +7.9                   10,051.8
A place, w12               +14.6       +8.0                   10,057.4    1,078
A CTS, w12                 +11.6       +9.7                   10,408.1    412
A global route, w10        +23.0       +9.0        0          10,449.3
A global route, w12        +27.0       +5.8        0          10,438.0    597
B place, w12               +8.9        +7.3                   10,097.8    239
B CTS, w12                 +11.7       +9.0                   10,433.7    430
B global route, w12        +11.4       +8.3        0          10,472.4    1,409
=========================  ==========  ==========  =========  ==========  ============

Revision A's global route used 41.46% of the routing resources with no
overflow. The picture of its global-route database
(``runs/w12_slice_grt.png``) shows the cells spread evenly north and
east of the macro row. Synthesis took 391 s. Revision B's global route
ran beside A's route at low priority and used 45.51%.

Revision A's detailed route ended with no violation in 2,440 s (2,050
s in run w10), at a peak of 28.2 GB. The ECO stage's extracted timing
before its repair read setup -12.7 ps and hold +3.5 ps, with no slew or
load miss and no route marker. Its repair and incremental route were at
1,206 violations after their fourth pass when the run was stopped, 36
minutes into the stage.

4. Not run
==========

Revision A's ECO, both revisions' final stages, views and
tops, every sign-off run, the project's checks, the flat timing and the
pin comparison did not run to their end, so the utilization check has
no final database of this outline and ``make signoff``'s wall time is
still not measured. The die-area goal of revision B's top in its
sign-off configuration still derives from the earlier outline's height
(188.730 um) and must follow revision A's new top before revision B's
top is signed off.
