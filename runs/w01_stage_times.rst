.. ----------------------------------------------------------------------
.. w01_stage_times.rst
.. Stage wall times and a sign-off plan for both revisions
.. ----------------------------------------------------------------------

============================================================
w01: stage wall times, and make signoff for both revisions
============================================================

The wall times below were read from the build folders of the final
databases (run s12 for the slice, run s13 for revision B's slice, run t06
for the top) and from the folders of the sign-off runs of run g01. The
flow stages write their times through ``/usr/bin/time``, one line per
stage::

   dscd_slice route 6636.46 s
   dscd_top route 572.70 s

Only the detailed router and Yosys log their memory, so peak memory is
given for those steps alone. The router's last line in the slice's
route stage reads::

   [INFO DRT-0267] cpu time = 10:24:18, elapsed time = 01:45:36, memory = 21755.82 (MB), peak = 26245.37 (MB)

The stages of s12 and s13 ran partly side by side on this machine (B's
placement beside A's, B's global route beside A's detailed route), so
their times include that load.

1. Slice
========

Revision A's slice was built at eight threads (``FLOW_THREADS``), its
views at four. Its stage times are given in the following table.

==================  =======  ==============  ==============================
Stage               Threads  Wall time       Peak memory
==================  =======  ==============  ==============================
synth               8        287.5 s         0.61 GB (Yosys, one core used)
floorplan           8        11.1 s          not logged
scan                8        10.3 s          not logged
pdn                 8        54.9 s          not logged
place               8        1,147.3 s       not logged
cts                 8        389.9 s         not logged
grt                 8        1,403.1 s       1.1 GB in its pin access step
route               8        6,636.5 s       26.2 GB
final               8        19.4 s          not logged
GDS                 1        about 12 s      not logged
view lef            4        9.1 s           not logged
view slow           4        98.0 s          not logged
view fast           4        96.5 s          not logged
view typical        4        95.1 s          not logged
==================  =======  ==============  ==============================

The three Liberty views ran side by side. The GDS has no time file, and
its figure comes from the times of the files before and after it. The
stage timing reports write no time either; from their files' times each
took 27 to 48 s after placement, the tree and global route. The router
used 7.5 of its eight threads through its first four passes (76 min)
and about two in its last 18 passes (29 min), while its memory stayed
at 21.8 GB to the end.

Revision B's slice (run s13, at four to six threads, the count of each
stage not recorded) gave the following times.

==================  ==============
Stage               Wall time
==================  ==============
floorplan           12.3 s
scan                10.5 s
pdn                 63.1 s
place               1,151.3 s
cts                 509.4 s
grt                 1,202.2 s
==================  ==============

The ECO stage is not part of run s12. The time file in the slice's
folder belongs to a later attempt, which ended after 1,161.1 s on
``Command terminated by signal 11``, with 5.5 GB logged by its router.

2. Top
======

The top was built at four threads (``TOP_THREADS``), with the times of
the following table.

==================  =======  ==============  ==============================
Stage               Threads  Wall time       Peak memory
==================  =======  ==============  ==============================
synth               4        22.2 s          0.42 GB (Yosys)
floorplan           4        6.5 s           not logged
scan                4        7.1 s           not logged
pdn                 4        10.1 s          not logged
place               4        22.8 s          not logged
cts                 4        48.7 s          not logged
route               4        572.7 s         3.6 GB
final               4        26.3 s          not logged
GDS                 1        20.5 s          not logged
==================  =======  ==============  ==============================

The top's five hand-off views have no time file. Their logs were
written within 44 s of each other, so together they take about one
minute.

3. Sign-off runs and the project's checks
=========================================

The two runs of g01 whose reports stand in the build folder (the second
pair, with ``--record``) ran side by side at four jobs each. Their wall
time is the span from the first to the last file of each run's folder,
given in the following table with each run's longest checks (the
``seconds`` of its report).

==========  ====  ==================  ========================================
Run         Jobs  Wall time           Longest checks
==========  ====  ==================  ========================================
dscd_slice  4     31 min 7 s          rtl 1,864 s, mutants 1,664 s, drc 1,578 s
dscd_top    4     36 min 45 s         drc 2,202 s, mutants 2,021 s, lvs 609 s
==========  ====  ==================  ========================================

Neither run logs its memory. The slice's ECO route was killed by the
kernel at 31 GB while both runs were going (run s12), so the two runs
together then held more than about 17 GB.

The project's checks that ``make signoff`` runs last gave the times of
the following table, from their own time lines where they have one.

======================================  =======  ===============================
Check                                   Threads  Wall time
======================================  =======  ===============================
scan flush, slice                       3        108 s
scan flush, top                         3        173 s
four-state reset, final netlists        1        about 37 s (file times)
flat timing, four sessions              1 each   144.7, 145.4, 164.1, 157.6 s
clock report, four sessions             2        about 3.5 min (file times)
======================================  =======  ===============================

The clock report of the slice, run here at three threads on a copy of
the final database, took 99 and 130 s (slow and fast corner) with a
peak of 1.70 GB. The utilization, VT, M7 and pin checks print no time
and take seconds.

4. Plan for both revisions
==========================

Two slice routes never run together, since each holds 21.8 to 26.2 GB
of the 48 GB. The routes of A and B therefore run one after the other,
and the path through both is the slice's first stages, two routes and
the second revision's tail. Revision B's route and tail are taken to be
as long as A's. The following table gives the plan (hours and minutes
from the start).

=====  ===========  ==================================================  =========
Slot   Time         Runs side by side                                   Threads
=====  ===========  ==================================================  =========
1      0:00-0:05    slice synthesis once (both revisions read it),      8 + 4
                    top synthesis
2      0:05-0:58    A slice floorplan to global route, and the same     8 + 6
                    for B
3      0:58-2:49    A slice route alone; B waits                        8
4      2:49-4:39    B slice route; beside it A's final stage and views  8 + 4
                    (to 2:54), A's top (to 3:08), A's slice sign-off
                    (to 3:39), A's top sign-off (to 4:16), A's checks
                    (to 4:35)
5      4:39-4:58    B's final stage and views, then B's top             4
6      4:44-5:35    B's slice sign-off from 4:44 beside B's top, B's    4 + 4
                    top sign-off from 4:58, B's scan, reset and clock
                    checks beside them
7      5:35-5:46    B's flat timing, which reads both runs' SPEFs       1
=====  ===========  ==================================================  =========

Beside B's route, A's sign-off runs go one at a time, since the two
together held more than 17 GB beside a route. The plan ends at about
5 h 46 min, which meets the six-hour target only narrowly. Two things
stand in its way as the rules are now.

* ``make signoff`` runs the slice's sign-off, then the top's, then the
  checks. Slots 5 to 7 need the slice's sign-off started once its final
  database exists, beside the top's build, and the two levels' runs side
  by side as in g01. Run as the recipe stands, B's tail takes about
  1 h 46 min and the plan about 6 h 25 min.
* Revision B's views are written into the slice's own folder, and B has
  no top folder, so B's top would rebuild revision A's. The level lock
  stops such a second run on a folder that another run holds, so B's
  views and top need folders of their own before the plan can run.

A route at twelve threads would bring the plan well inside the target.
Its first four passes, 9 h 26 min of processor time, would take about
51 min at the router's measured 93% use of its threads, and the rest
about as long as now, for about 83 min a route. With three threads left
beside B's route, A's tail would run on beside B's, and the plan would
end at about 4 h 50 min. This is an estimate from the route log of s12
and has not been run; the router's memory at twelve threads is not
known either.

5. Measured, estimated and not checked
======================================

Measured: every stage time with a time file, the router's and Yosys'
memory, the sign-off runs' spans from their files' times, the scan
flush and flat timing times from their logs, and the clock report's
time and memory here. Estimated from files' times: the slice's GDS and
stage reports, the top's views, the reset check and the clock report in
the build folder. Estimated without a run: revision B's route and
everything after it, the twelve-thread route, and the whole plan, which
has never been run from a clean checkout. The memory of the sign-off
runs and of every stage but the routes and synthesis was not logged, so
the plan's memory beside B's route (26.2 GB and one sign-off run) is
not checked.
