.. ----------------------------------------------------------------------
.. w05_slice_signoff.rst
.. ECO marker rounds in sessions of their own; revision B's slice signed off
.. ----------------------------------------------------------------------

=====================================================================
w05: ECO marker rounds in sessions of their own, slice sign-off runs
=====================================================================

Run w05 continued the two build folders of run w04: the release clone
(revision A's route, B's earlier ECO) and the second folder of revision
B (B's route, copied in w04 with its stamps' dates kept). Revision B's
ECO stage ran to its end with the net split of commit d9d793b, and B's
slice then passed sign-off. The cause of revision A's failed marker
round was found in the router's log, and commit 7ed8f5e moves each
marker round into an openroad session of its own.

1. Revision A's marker round of run w04
=======================================

Revision A's ECO stage of run w04 ended its first route with 13 shorts
and started a marker round in the same session. That round's log shows
no pin access step, and its first pass began with the first route's
count before it climbed::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 13 violations.
       Completing 20% with 13 violations.
       Completing 30% with 10719 violations.
       ...
       Completing 80% with 26902 violations.

The first route had begun at 0 with a pin access step of 4 minutes. The
router thus kept its own copy of the design from the first call and
took the second call as an update of it, while the fence had destroyed
and attached wires and made and removed thousands of special nets in
the database between the calls. The second route's markers come from
that stale copy, not from the layout; the fence itself was not the
cause. Commit 7ed8f5e changes three things:

- A session that ends its route with markers writes ``eco.roundN.odb``
  and ``eco.resume`` and exits; the make recipe starts the next session
  with ``DSCD_ECO_ROUND=N``, which reads that database and runs marker
  round N, up to ``eco_marker_rounds`` (2). Only the last session
  extracts, times and writes ``eco.odb``.
- The untouched nets get their guides back when their wires are
  attached again, so that a later session can free them.
- The first route ends after 15 passes (``eco_route_end_iteration``).
  Revision A's route of w04 had 15 markers after its 15th pass and 13
  after its 30th, about 25 minutes later; all were shorts against fixed
  copies, which only a marker round frees.

A marker round's session was run apart from the flow on revision A's
routed slice with the router replaced by a stub (no routing; the stub
reports a given marker count). With 5 markers it wrote
``eco.round2.odb`` and ``eco.resume`` and exited; the next session read
that database, fenced 76,964 untouched wires, attached them again
unchanged with their guides (78,434 nets with guides before and after),
extracted, timed and wrote ``eco.odb``. The stub leaves the freed nets
unrouted, so its timing figures mean nothing.

2. Revision B's ECO stage
=========================

Revision B's ECO stage ran in the second folder at commit d2513fd (the
ECO scripts of d9d793b), from 03:24 UTC at 12 threads, in 2,967 s with a
router peak of 30.9 GB. Before its repair it sized up one SRAM clock
buffer (BUFx2 to BUFx5, 76.8 ps at TT) and found 136 pins over the slew
bound of 256 ps (20% under the limit). After the incremental global
route had started, the slew step sized up 12 drivers and split 9 nets,
each behind a new buffer at its far loads (``net15181``: 24 loads). The
repair added 9 buffers for slew and 106 for hold. The route of 3,354
nets took 2,126 s and ended with 0 markers at the ninth pass::

   7182 1443 884 69 24 21 21 1 0

Setup then read -2.2 ps on one endpoint, and six flavor swaps after the
route gave +15.6 ps. The split nets all had guides and were routed.

=========================  ===============  ===============
Figure (stage's own STA)   Before the ECO   After the ECO
=========================  ===============  ===============
Setup, SS                  +8.2 ps          +15.6 ps
Hold, SS                   +5.0 ps          +6.1 ps
Hold, FF                   -8.8 ps          +6.0 ps
Router markers             0                0
Pins over 256 ps           136              0
Clock pins over 60 ps, TT  not read         0
=========================  ===============  ===============

The final stage took 37 s and the three timing views 2 to 3 minutes
each.

3. Revision B's slice sign-off
==============================

``signoff run signoff/dscd_slice_b.toml -j 3 --record`` ran on that
build from 04:29 to 05:40 UTC, with the folder's clone pulled to commit
63c4ec4 (7ed8f5e changed only the ECO stage's marker rounds, which this
ECO did not reach, and 63c4ec4 emptied the pending list). It gave::

   SIGNOFF PASS dscd_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, goals, record

=========================  =====================  =====================
Figure                     Run w04                Run w05
=========================  =====================  =====================
Setup, SS                  +10.9 ps               +15.6 ps
Hold, FF                   +7.5 ps                +6.0 ps
Slew, worst data pin       320.6 ps (FF), 2 over  298.0 ps (SS), 0 over
Port skew, SS              48.8 ps                45.0 ps
Clock slew, TT             58.6 ps                56.5 ps
IR drop, VDD and VSS       0.532%                 0.532%
Routing, LVS shorts, DRC   0, 0, 0               0, 0, 0
Cell area                  9,764.8 um2            9,766.1 um2
Verdict                    SIGNOFF FAIL           SIGNOFF PASS
=========================  =====================  =====================

The worst data slew is now a clock gate's test enable
(``u_line_mem/u_cg_half/u_icg/SE``, 298.0 ps at SS). The mutant check
passed with control survivor 94 as before. The run wrote its figures to
``runs/signoff.csv`` of the build folder's clone; that clone was lost
with the build machine before its rows were copied, so the project's
``runs/signoff.csv`` has no row of run w05.

4. Revision A's ECO stage
=========================

Revision A's ECO stage ran in the release clone at commit 7ed8f5e from
03:43 UTC; its first session waited for B's ECO to free the router lock.
Before its repair it sized up four SRAM balance buffers for clock slew
(three BUFx2 to BUFx5 at about 77 ps, one BUFx2 to BUFx10 at 153.5 ps
driving two SRAMs) and found 139 pins over 256 ps. The slew step sized
up 21 drivers and split 3 nets, and the repair added 3 buffers for slew
and 86 for hold. Its first route, of 3,744 nets between 1.64 million
fixed shapes, ended after its 15 passes with 27 markers::

   7757 1672 1113 157 125 117 92 84 74 74 71 71 31 27 27

The session took 3,867 s (route 3,135 s, router peak 32.2 GB). 26 of the
27 markers (18 shorts, 7 at pins, 2 spacing) lay in the box x = 4.2 to
8.7 um, y = 67.5 to 80.0 um, at the west edge, where w04's 13 shorts had
been; one lay at x = 226.2 um. The make recipe then started marker round
1 in a session of its own. It read round 0's database, freed the 13
marker nets and 2,068 nets around them, copied 47,119 nearby wires as
fixed shapes, and routed 2,081 nets. Its first pass started at 0 markers
and had no stale count; the route reached 0 at its tenth pass::

   2440 716 881 183 120 88 34 33 33 0

The round took 2,313 s (route 1,937 s, router peak 20.7 GB). Setup then
read -9.4 ps on 4 endpoints, and 13 flavor swaps gave the figures below.

=========================  ===============  ===============
Figure (stage's own STA)   Before the ECO   After round 1
=========================  ===============  ===============
Setup, SS                  +8.8 ps          +19.2 ps
Hold, SS                   +15.6 ps         +10.4 ps
Hold, FF                   +4.4 ps          +3.5 ps
Router markers             0                0
Pins over 256 ps           139              0
Clock pins over 60 ps, TT  18                5 (63.0 ps)
Cell area                  9,833.1 um2      9,841.6 um2
=========================  ===============  ===============

The five clock pins over the limit are loads of ``clkbuf_leaf_74``, a
BUFx12 that the stage had already swapped to SLVT: the register file's
``rclk`` and ``wclk`` and three pointer registers of the rate buffer.
No swap or size could help it, so the stage ended with a warning, and
sign-off's clock slew check would fail on it.

5. Revision A's sign-off without the twin
=========================================

The release clone's final stage, views and sign-off followed at once
(``signoff run signoff/dscd_slice.toml -j 4 --record``, 06:09 to 07:14
UTC, commit 7ed8f5e). Every check passed but ``clocks``::

   clocks fail slew/func/TT | 63.017 ps (at most 60), u_rate_buffer/write_pointer[0]$_SDFFE_PP0P_/CLK; 3 of 5801 pins over
   SIGNOFF FAIL dscd_slice (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +19.2 ps (SS), hold +3.5 ps (FF), port skew 26.4 ps (SS), IR drop
0.532%, 0 routing violations and shorts, DRC and LVS clean, as the
stage had read them. The top was built on this slice's views (06:09 to
06:36 UTC) and not signed off, since the slice was to change.

6. The twin of the clock leaf, and hold after it
================================================

Commit 59237dd gives such a leaf a twin of the same master on its input
net, which takes the half of its loads (split at the median of the
longer side of their box) whose centre lies farther from the leaf; the
nets are routed in a further session. Commit 3497c90 then swaps flavors
for hold under 2 ps after the route, as the stage already did before its
repair. Both steps sit in the stage's last part, after the route, so a
rebuild from the route runs the same first session and marker round 1
as at 7ed8f5e, and only then the twin.

The twin was run in a third folder (a copy of the release clone's slice
folder with its stamps' paths changed and their dates kept, at commit
3497c90, stamp of the ECO stage rewritten by ``make`` first). Its ECO
stage was continued by hand from the result of marker round 1: a
session started as round 1 on that database (``eco.odb`` copied to
``eco.round1.odb``, checked equal to the release clone's, with an empty
marker report) routed nothing, timed the slice as before (setup
+19.2 ps, hold +3.5 ps) and moved 7 of the 15 loads of
``clkbuf_leaf_74`` behind ``eco_clock_twin0``, legalized 3.8 um from
the load centre. The make recipe's loop, run by hand, then started
round 2, which routed the 3 changed nets and 81 nets freed around the
twin::

   138 13 6 2 0

in 606 s (round 2 took 1,058 s, router peak 8.7 GB). The twin moved the
rate buffer's write pointers off the register file's clock leaf, and
hold at FF fell to -6.8 ps on ``waddr_in[1]`` of the register file
(launch 170.7 ps, capture 215.2 ps, 18.4 ps of reconvergence credit).
The hold swaps of 3497c90 took five cells to slower flavors in two
rounds. A first pass of the twin at 59237dd, without the hold swaps,
gave the same route marker for marker and ended at -6.8 ps; it was not
signed off.

=========================  ===============  ===============
Figure (stage's own STA)   After round 1    After round 2
=========================  ===============  ===============
Setup, SS                  +19.2 ps         +19.2 ps
Hold, SS                   +10.4 ps         +10.6 ps
Hold, FF                   +3.5 ps          +3.5 ps
Clock pins over 60 ps, TT  5 (63.0 ps)      0
Register arrivals, SS      290.0 to         281.6 to
                           346.8 ps         346.8 ps
Router markers             0                0
=========================  ===============  ===============

7. Revision A's sign-off with the twin, and the top on its views
================================================================

The third folder's final stage and views followed, and
``signoff run signoff/dscd_slice.toml -j 8 --record`` started there at
07:29 UTC (commit 3497c90). Revision A's top was built beside it on
those views (07:29 to 07:50 UTC, route 990 s, 0 markers); the top's own
report read setup +86.0 ps and hold -5.8 ps, on ``scan_in[3]`` into the
strip's FIFO (``u_fifo/g_entry[3].data[61]``, scan input, link clock,
fast corner; the port's input buffer is a BUFx2, and the reference pin
sits 23 ps from the register's clock). The top's repair had estimated
+6.3 ps for that endpoint before the route. On the release clone's
earlier top, on the views without the twin, the same report had read
+5.7 ps.

By 08:00 UTC the slice's run had reported each of its checks but the
last as passing in its log, among them ``clocks`` (10 of 10), ``slack``,
``electrical``, ``drc``, ``ir``, ``lvs`` and ``mutants``. The build
machine was then lost, with every build folder, before the run's
verdict line and report were read and before the top's sign-off had
started. So revision A's slice has no verdict on the present scripts,
the top's hold miss above was not judged by ``signoff``, and no figure
of this section can be read again. The rebuild of run w06 repeats
revision A from a clean build folder at commit 3497c90.

8. Not done in run w05
======================

- Revision A's slice verdict at 3497c90 and the top's sign-off (lost,
  section 7).
- Revision B's top on the views of B's signed-off slice, its sign-off,
  and the project's checks of either revision.
- The twin and the hold swaps inside one make run: the twin folder's
  ECO stage was continued by hand from marker round 1 (section 6), so
  the stage's time from the route to ``eco.odb`` in one run is not
  known; as separate sessions it was 3,867 + 2,313 + 1,058 s.
- ``make signoff`` of both revisions end to end.
