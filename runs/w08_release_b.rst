.. ----------------------------------------------------------------------
.. w08_release_b.rst
.. Revision B finished on run w07's build, release bars of every level
.. ----------------------------------------------------------------------

=====================================================================
w08: revision B finished, release bars of both revisions
=====================================================================

Run w08 went on in run w07's build folder, a clean clone of commit
853ea5f on the same build machine (15 cores of a 2.0 GHz EPYC, 47 GB),
which this time kept its disk. At the start the folder held revision
A's final databases, views and ``signoff`` reports of both levels, and
revision B's slice at global route. Every figure below was read from
this run's logs, time files and ``signoff`` reports.
``runs/w08/view_figures.py`` is an analysis script of this run, not
part of the flow.

1. Revision B's slice: route, ECO and views
===========================================

``make DSCD_REVISION=B final-slice``, with A's scan-inserted netlist and
floorplan held as they stood (``-o``), went on from global route
(00:07). The stage stamps found every earlier stage unchanged.

=================  ==========  =========================================
Stage              Seconds     Result
=================  ==========  =========================================
route              4,575.8     0 markers; 12 threads, beside A's
                               release runs at three cores
ECO                2,757.6     extracted route +8.2 ps setup, -8.8 ps
                               hold; 6 hold swaps; first route of the
                               touched nets 1,929 s, 0 markers; one
                               endpoint at -2.2 ps raised by 6 setup
                               swaps to +15.6 ps; no second round
final              32.0
views              about 210   each of lef, slow, fast and typical
                               in a session of its own
=================  ==========  =========================================

The ECO's setup swaps include the clock gate of ``u_line_mem``'s half
clock, which became ``ICGx4_ASAP7_75t_SL``. The ECO log's clock table
of the final database gives the registers' arrivals a spread of 72.6 ps
at SS and 65.2 ps at FF (revision A: 71.3 and 42.6 ps in run w07).

``signoff run signoff/dscd_slice_b.toml -j 8 --record`` (02:31 to
03:11)::

   SIGNOFF PASS dscd_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, goals, record

Setup +15.6 ps (SS, into an SRAM address pin), hold +6.0 ps (FF),
port skew 45.0 ps, clock slew 56.5 ps, IR drop 0.532%, 64.2 mW; the
frozen check found 0 changes of logic and ports against A's
scan-inserted netlist. These are run w06's figures to the tenth of a
picosecond. The lock check passed: a copy of the locked limits was
placed beside the clone, where ``signoff`` looks for it.

2. Revision B's top: a trial, then the build
============================================

While the slice routed, revision B's top scripts ran once through
their final stage in a separate folder, on views of B's slice written
from its global-route database (placement parasitics), to find script
faults before the real run: no fault, 0 router markers, setup +33.2 ps
and hold +5.2 ps by the flow's own report. These databases are not
sign-off databases and were not used further.

``make views-top-b`` then built B's top on the final slice views
(floorplan 20.1 s, pdn 20.9 s, place 49.0 s, cts 70.1 s, route
1,004.5 s, final 52.2 s): 0 router markers, setup +63.0 ps and hold
+3.1 ps by the flow's report after 7 hold swaps. Its sign-off run
(started at 03:15) was stopped a few minutes later, when the
utilization check of section 3 had failed on it, and this top was
built again (section 3.1).

3. Two misses of the project's checks on revision B, and their fixes
=====================================================================

``make -k REVISION=B check-phys check-scan check-xprop-final`` on these
databases passed the Vt share (SLVT 24.6%), the free M7 tracks (3,024
of 4,725, no stripe taken) and the pin edges, and failed three checks:

- ``check-utilization``::

     FAIL utilization: block 49.2%
          top at 43.7% is 5.5 points below the block's 49.2%

  B's top floorplan gave its wider east column (1.728 um of rows
  against A's 1.242 um, for the pixel nets' 97 vertical tracks) its rows
  on top of a strip that kept A's row area, so strip and column held
  1,784.1 um2 of rows for the same 779.3 um2 of cells, against A's
  1,704.9 um2. Fix (commit 4a5694f): the strip's row-less bands now
  take the column's extra rows, so strip and column keep A's row area.
  A placement of the changed floorplan, run on its own, read 45.7% for
  the top and 49.3% for the block (PASS), with setup +91.1 ps at
  placement. The original top's folder was kept as
  ``build/dscd_top_b.orig_853ea5f`` and its sign-off run, then in
  progress, was stopped.
- ``check-scan-slice`` and ``check-xprop-final`` could not elaborate
  the slice's netlist::

     %Error-MODMISSING: .../dscd_slice.v:185725:2: Cannot find file containing module: 'ICGx4_ASAP7_75t_SL'

  The checks had simulation models only for the L flavor of the clock
  gates, and B's ECO had swapped ``u_line_mem/u_cg_half/u_icg`` to SL.
  Fix (commit fa1ddff): models of the x2 and x4 gates in the R and SL
  flavors, with the same function. B's slice scan flush then passed
  (eight chains of 725 flops).

3.1 Revision B's top after the fixes
------------------------------------

``git pull`` brought commit 4a5694f into the build clone, and ``make
views-top-b`` rebuilt only B's top, from its floorplan stage (03:18 to
03:38; floorplan 18.4 s, pdn 16.9 s, place 52.0 s, cts 62.1 s, route
925.5 s, final 36.3 s, GDS 33.7 s): 0 router markers, no hold swap
needed, setup +90.6 ps and hold +3.4 ps by the flow's report. (The
route stage left the swap report of the first build,
``route.swapped.timing.txt`` at +63.0 ps, in place, as it writes that
report only when it swaps.)

``make -k REVISION=B check-phys check-scan check-xprop-final`` then
passed every check: utilization (block 49.3%, slices 49.4%, west strip
55.8%, top 45.7%), SLVT 24.6%, 3,027 of 4,725 M7 tracks free with no
stripe taken, 0 pin-edge problems, both levels' scan chains flushed,
and the four-state run on the final netlists (3,069 samples, 0 wrong).
The project's clock report of B's slice gives its registers a spread of
78.8 ps at SS and 71.1 ps at FF, and its port registers 31.1 and
20.7 ps. ``make check-pin-revisions`` passed on the rebuilt abstract
(377 ports each, 9 north pins moved south by 9.450 um with x and order
unchanged, 0 problems), and ``make check-pin-revisions-faults`` caught
its three bad inputs (a west pin one track off, two north pins swapped,
a missing file).

``signoff run signoff/dscd_top_b.toml -j 8 --record`` (03:38 to
04:18)::

   SIGNOFF PASS dscd_top_b: 31 passed; not applicable: antenna, rebuilt, record

Setup +109.0 ps at SS (the output path to ``scan_out[12]``; +153.6 ps
into registers), hold +3.2 ps at FF, port skew 10.6 ps (core clock)
and 27.9 ps (link clock), clock slew 48.3 ps, IR drop 0.949% (6.64 mV
of VDD over ``u_slice1``), 130.0 mW, die 54,214 um2 against the goals
of 57,100 and 54,218 um2, frozen check 0 changes of logic and ports,
levels passed on B's slice report.

``make -k -j4 REVISION=B flat-timing FLAT_SPEF=signoff`` on the two
B sign-off runs' parasitics (04:22 to 04:27) passed: slow func setup
+15.6 ps and hold +4.3 ps, fast func setup +321.6 ps and hold +3.2 ps,
slow and fast shift hold +4.3 and +3.2 ps, ``check_setup`` clean in
each. The slices' registers read 412.7 and 415.2 ps at the slow corner
against the top's 397.9 ps.

4. Release bars
===============

``signoff run --release`` ran on each level with its own ``--out``:

===============  ============  ===========  ==========================
Level            Cores         Wall time    Verdict
===============  ============  ===========  ==========================
dscd_slice (A)   3, beside     00:08 to     SIGNOFF PASS, 28 passed
                 B's route     01:15
dscd_top (A)     3, beside     01:17 to     SIGNOFF PASS, 30 passed
                 B's route     02:28
                 and ECO
dscd_slice_b     4, beside     03:14 to     SIGNOFF PASS, 30 passed
                 B's top       04:16
dscd_top_b       8             04:22 to     SIGNOFF PASS, 32 passed
                               04:57
===============  ============  ===========  ==========================

Each release run compared its figures with ``runs/signoff.csv``, which
the plain runs with ``--record`` had written (revision A's in run w07,
revision B's in this run), and passed that check.

5. Time of make signoff on this machine
=======================================

``make signoff`` was not run in this session. Its stage times on this
machine, measured in runs w07 and w08, add up as follows, with the
route lock serializing the slices' route and ECO stages:

=======================================================  ==========
Part                                                     Hours
=======================================================  ==========
revision A's slice to global route (synth to grt)        1.13
router: A route 3,839 s, A ECO 6,876 s, B route 4,576 s, 5.01
B ECO 2,758 s
B's slice final and views, B's top to its views          about 0.6
B's slice sign-off, then B's top sign-off (``-j 8``)     about 1.3
=======================================================  ==========

That is about seven and a half hours, over the six that release 1.0
allows, so release 1.0 was not made. A's sign-off runs and B's slice
stages up to global route fit beside the router. Ways to shorten it
that this run points to, none made: the ECO twin step in a session of
its own (run w07, section 3), which would spare A's third ECO route
(1,486 s), and the incremental ECO route of the touched nets only,
which run w07's first ECO route (3,021 s of the slice's full area) does
not yet do.

6. make views on the finished build
===================================

At 05:04, with commit fa1ddff checked out in the build clone (the
commits after it change documents and run records only), ``make
views`` ran as one command, under a watch that would have stopped it
had any stage other than the scan-inserted netlist found changed
inputs (the stamp files were copied aside first). Every slice stage's
stamp found its inputs unchanged, and the top's targets were up to
date::

   make[1]: Nothing to be done for 'views-slice'.
   make[1]: Nothing to be done for 'final-top'.
   make[1]: Nothing to be done for 'views-top'.
   make[1]: Nothing to be done for 'views-top-modes'.
   inputs of scan_inserted changed
   make[2]: Nothing to be done for 'views-slice-b'.
   make[2]: Nothing to be done for 'views-top-b'.

The scan-inserted netlist had been written by hand in run w07, so it had
no stamp; its stage ran (13.9 s) and wrote a netlist equal byte for
byte to the one revision B was built from (the same stage, run first in
a separate folder, had given the same result). Revision B's slice stamps,
which read that netlist's content, found nothing changed, and make
exited 0.

7. Not done
===========

``make signoff`` was not run as a single command; its targets were run
one by one on this build folder. The trial of
section 2 used views of a global-route database and proves only that
the scripts run. ``runs/w08/view_figures.py`` was run once on this
build's views and not tried on a bad input; it is a record of the
analysis, not a check.
