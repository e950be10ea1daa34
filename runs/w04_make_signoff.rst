.. ----------------------------------------------------------------------
.. w04_make_signoff.rst
.. make signoff on the rebuilt slices, revision B's slice sign-off
.. ----------------------------------------------------------------------

=====================================================
w04: make signoff and revision B's slice sign-off
=====================================================

Run w04 continued run w03's build folder. Revision A's slice was routed
on the grid of commit e4af7d2, and ``make signoff`` was then started on
the same folder at commit fe8e6b7, with the ECO stage of commits e2db3d3
and 16e136b. Its stages and sign-off runs continue from the content
stamps of the folder. Revision B's slice reached sign-off with every
group passing but one, where two pins stood 0.6 ps over the slew limit.

1. Build folder
===============

Revision B's grid stage had been built by the short-lived revision B
grid script of run w03, whose content moved into the shared grid script
in commit e4af7d2. Run w03 found that script to give revision B the same
grid shape for shape. The stage's stamp was rewritten with the shared
script's checksum and its database's date set after it, by hand, so that
``make`` kept B's placement, tree and route. No other stamp was edited.

2. Revision A's route
=====================

Revision A's slice was routed from run w03's global route (setup
+26.9 ps, no overflow) at 12 threads. The route took 5,901 s with a peak
of 26.6 GB and ended with 0 markers at the ninth pass::

   25307 4599 3569 277 49 23 11 5 0

Run w03's route on the old grid had kept one marker to its thirtieth
pass (6,264 s).

3. Revision B's ECO stage
=========================

The ECO stage ran on B's route of run w03 at 12 threads, in 2,816 s with
a peak of 29.6 GB. Before its repair it sized up one SRAM clock buffer
(BUFx2 to BUFx5, 76.8 ps at TT), five drivers whose pins were within 12%
of the 320 ps slew limit, and swapped the clock gate of the twelve
``write_half`` registers (ICGx4, L to SL), which had stood 58.6 ps after
the mean arrival at SS on the extracted route. The repair added 10
buffers for slew and 106 for hold and resized 11 cells for setup. Its
route of 2,364 nets took 1,942 s and ended with 0 markers at the ninth
pass. Setup then read -4.7 ps on one endpoint, and the post-route flavor
swaps (six cells on that path, one slew driver and one clock cell) gave
the figures of the following table, read by the stage on its own
extraction.

=========================  ===============  ===============
Figure                     Before the ECO   After the ECO
=========================  ===============  ===============
Setup, SS                  +8.2 ps          +10.9 ps
Hold, SS                   +5.0 ps          +5.5 ps
Hold, FF                   -8.8 ps          +7.5 ps
Register arrivals, SS      305.3 ps mean    317.2 ps mean,
                                            294.3 to 369.0 ps
Router markers             0                0
Pins over 320 ps           0                2 (320.6 ps)
=========================  ===============  ===============

The two pins over the limit are loads of ``net15181``, which the stage
had sized from a BUFx5 to a BUFx8 for 299.8 ps. The net spans 73 um
along one row, and its near loads read 72 ps. The slew is set by the
wire, so the stronger driver gained little. Commit 3db8fa9 splits such a
net instead: where a driver's own output slew is under half its worst
load's, a BUFx4 goes to the centre of the loads slower than halfway to
the bound, and those loads move behind it. On this database the split
took ``net15181`` to 45.8 ps by the placement estimate, tried apart from
the flow. It has not run inside the ECO stage.

4. Revision B's slice sign-off
==============================

``signoff run signoff/dscd_slice_b.toml -j 3 --record`` ran from 00:03 to
01:16 UTC beside A's ECO stage, and gave SIGNOFF FAIL with 23 groups
passed. Every judged check of routing, DRC, LVS, slack and clocks
passed, and those groups failed only on their pending rows of run w03,
which now had nothing to cover ("nothing fails under the pending row
... remove the row"). The fence of commit 5fa56db thus removed the 709
markers, 53 shorts and 11 DRC errors of run w03. The one check that
failed is the slew at FF in both modes, 320.6 ps and 320.3 ps at
``u_line_mem/_11795_/A`` and ``_11793_/A`` against 320 ps. The following
table gives the figures of the run.

=========================  =====================  =====================
Figure                     w03                    w04
=========================  =====================  =====================
Setup, SS func             -0.7 ps                +10.9 ps
Hold, FF                   +5.9 ps                +7.5 ps
Port skew, SS              60.1 ps (58.8)         48.8 ps (58.8)
Clock slew, TT             58.6 ps                58.6 ps
Slew misses                9 pins, 334.3 ps       2 pins, 320.6 ps (FF)
Routing markers            709                    0
LVS shorts                 53                     0
DRC errors                 11                     0
IR drop                    0.532%                 0.532%
Power                      64.2 mW                64.2 mW
Mutants, all / control     100% / 95%             100% / 95%
=========================  =====================  =====================

The five rows of lvs, slack, routing, clocks and drc were removed from
``signoff/pending``, and the electrical row gives the new figure.

5. Revision A's ECO stage
=========================

A's ECO stage waited for B's under the route lock and started at 23:51.
A's route read setup +8.8 ps (SS) and hold +4.4 ps (FF) on the stage's
own extraction. Before its repair the stage sized up four SRAM clock
buffers (three BUFx2 to BUFx5 for 77 ps at TT, and one BUFx2 to BUFx10
for 153.5 ps) and 11 drivers within the slew margin, and swapped no
clock cell. The repair added 3 buffers for slew and 86 for hold. Its
route of the touched nets took 4,434 s and ended its 30 passes with 13
markers::

   7197 1477 1075 190 108 80 60 60 30 27 25 25 17 17 15 15 15 16 16 16 16 12 12 12 12 56 27 27 13 13 13

All 13 are M2 and M3 shorts against the fence's fixed copies of untouched
wires, in one box at the west edge (x 4.9 to 7.5 um, y 68.9 to 76.6 um).
Their nets join the rate buffer's ``pps_data`` registers and the PPS
registers' logic there, several through hold buffers of the route stage
(``hold15549``, ``hold15409``, ``hold13871``) and of this ECO. None of
them reaches a port. The stage's first marker round then freed 1,467
nets, showed only 10,983 of 77,047 untouched wires to the router, and
began with 26,902 markers. It was stopped at 01:28 UTC after 96 minutes
in the stage, since it could not end in time for the rest of the run,
and A's final stage, views, sign-off and top did not run. The marker
round's fence, which is drawn around the marker boxes alone, is the
likely cause of its start, and was not analysed further.

6. Schedule
===========

The following table gives the times of ``make signoff`` (UTC, 21 and 22
December).

=====================  ======================================================
Time                   Step
=====================  ======================================================
23:03:41 to 23:04:07   revision A's scan-inserted netlist (stamps only)
23:04:07 to 23:56:03   revision B's ECO and final stages
23:56:03 to 00:03:27   revision B's slice views
00:03:27 to 01:15:46   revision B's slice sign-off (3 jobs), SIGNOFF FAIL
23:51 to 01:28:03      revision A's ECO stage, stopped in its marker round
01:28:03 to 01:28:05   pin comparison, FAIL (no revision B top views)
=====================  ======================================================

The run ended with these verdict lines::

   A build FAIL
   B build FAIL
   dscd_slice not run
   dscd_top not run
   checks_A not run
   B dscd_slice SIGNOFF FAIL
   dscd_top_b not run
   checks_B not run
   A-B pin comparison FAIL

7. Revision B's ECO stage again
===============================

Revision B's ECO stage was run again at commit d193425 in a second
folder, a copy of the first with the stamps' paths changed and their
dates kept, from 01:49 UTC at 12 threads. Its slew step, at a 20% margin
(256 ps), sized up 12 drivers and split 9 nets, ``net15181`` among them
behind a BUFx10 and a BUFx8 at its 24 far loads. The repair added 9
buffers for slew and 106 for hold, and its route of 3,354 nets took
1,936 s to 0 markers::

   7065 1461 829 84 25 21 20 20 0

The stage then stopped with "nets left unrouted". The nine split nets had
been made before the incremental global route started, so they had no
guides, and the router left them alone. Commit d9d793b makes the step
after the global route has started. On B's routed slice, apart from the
flow, all nine split nets then had guides (2 to 233 each) after the
incremental global route ended. The stage has not run with it, so the
split is not yet shown to meet the slew limit after a route.

8. Not done
===========

``make signoff`` did not build either top, revision A's final slice or
any view set of revision A, and ran no project check, so its full wall
time is unknown. Neither rerun of revision B's ECO stage reached its
final stage or a sign-off run. No picture was drawn of this run's final
slice. A fence pass that also freed the nets blocking the cells of
freed nets, repeated, took in 27,170 to 77,132 nets on a trial set of
914 hold buffers of revision A's route, so it was not kept, and the
cause of A's 13 shorts is not known.
