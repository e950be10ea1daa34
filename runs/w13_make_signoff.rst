.. ----------------------------------------------------------------------
.. w13_make_signoff.rst
.. One make signoff of both revisions in the sized outline
.. ----------------------------------------------------------------------

==========================================================
w13: make signoff of the sized outline
==========================================================

Run w13 is one ``make signoff`` from an empty build folder on a new
machine of the same kind (15 cores, 47 GB), in a work tree of commit
d70b128 that was moved to later commits as the faults below were found
and mended. Each move changed only the files named below, before the
stage that reads them ran again. The RTL and the slice's flow up to its
route are those of run w12, and every stage up to revision A's route
read the same figures as in run w12. Figures come from the stages'
logs, timing and area files, time files, the schedule
(``build/signoff_all/schedule.txt``) and the sign-off reports.

Three faults stopped parts of the schedule, and each part was rerun by
hand from its own make targets in the same build folder, under the
same make run's level locks (section 6). Section 7 says how the
stages that ran match a clean rebuild of the final commit.

1. Outline
==========

The slice's floorplan stage read::

    sizing: scan cells 9924.2 um2 at 49% need 20253.4 um2 placeable; die 294.624 x 96.390 um gives 20364.6 um2
    outline: die 294.624 x 96.390 um, 20364.6 um2 placeable (48.7%), top 308.624 x 192.780 um

and revision B's::

    outline: die 294.624 x 91.530 um, 18936.9 um2 placeable (49.2%), top 308.624 x 183.060 um

2. Placement to route
=====================

The stages' own reports at SS (setup) and FF (hold) are given in the
following table.

=========================  ==========  ==========  =========  ==========  ============
Stage                      WNS (ps)    hold (ps)   overflow   area (um2)  time (s)
=========================  ==========  ==========  =========  ==========  ============
A synthesis                                                               379.6
A place                    +14.6       +8.0                   10,057.4    989.3
A CTS                      +11.6       +9.7                   10,408.1    436.0
A global route             +27.0       +5.8        0          10,438.0    590.6
A route                                                       10,438.0    2,126.9
B place                    +8.9        +7.3                   10,097.8    256.2
B CTS                      +11.7       +9.0                   10,433.7    475.0
B global route             +11.4       +8.3        0          10,472.4    857.5
=========================  ==========  ==========  =========  ==========  ============

Revision A's route ended with 0 router violations. Revision B's stages
to global route ran beside revision A's at low priority.

3. Revision A's ECO
===================

The ECO stage (``flow/eco.tcl`` of commit 9ed8ee5, which gives setup
misses faster flavors before it decides on its repair) read the routed
slice at setup +37.8 ps (SS) and hold
+3.5 ps (FF) before any change. The clock-slew session found 7 clock
pins over 57 ps at TT behind 4 drivers; three balance buffers on the
line memory's SRAM clocks were sized up (two BUFx2 at 155.0 and 153.0
ps to BUFx10, one to BUFx5) and one driver swapped to a faster flavor.
The new setup swaps then read::

    setup round 1: 7 endpoints under 0, 33 cells swapped to a faster flavor
    0 drivers and 33 setup path cells swapped to a faster flavor, 0 cells to a slower one; 0 slew and 0 load misses left, setup 37.8 ps, hold 3.5 ps func and 3.5 ps flow, 0 route markers: repair and route follow

The repair and its route followed for the three sized clock buffers
and for 77 pins over 256 ps (20% under the slew limit). The repair
sized up 15 drivers or split their nets, found no setup miss and
inserted 116 hold buffers (hold margin), and the incremental route took
2,664 nets over 135 new or changed cells, with 77,517 untouched nets
copied as fixed shapes.

The first session's route ended its 15 passes at 914 router violations
in 3,500 s (351 shorts, 348 end-of-line keepouts, the rest spacing),
all inside x 0 to 20 um, y 60 to 80 um, near the west edge, where the
repair had split a net of ``u_pps_regs`` behind a new buffer at (7.5,
69.4) um and sized up its drivers. The session took 3,978 s. Marker
round 1 routed 3,700 nets (the 163 at the markers, the nets over cells
near them, and their neighbours) in 1,449 s to 0 violations, and its
timing read setup +37.9 ps (SS) and hold +4.4 ps (FF).

Its last check read two SRAM clock pins behind
``clkbuf_leaf_69_core_clk_regs`` (BUFx12 L) over the 60 ps limit at TT,
62.3 and 63.2 ps, which were under 57 ps on the route's wires. The
stage of commit 9ed8ee5 gave such a driver a twin only if it had no
faster flavor, so it ended with a warning. A swap to the SL flavor
read 60.5 ps. Commit 3b659ba makes the stage's last timing swap such a
driver to its faster flavor and, if a pin is still over, twin it in the
next marker round. Round 1's end was then completed as that commit
does (the SL swap, ``eco.round2.odb``, ``eco.twins`` and
``eco.resume``, by a short script outside the repository), and marker
round 2 ran with ``flow/eco.tcl`` of commit 3b659ba::

    clkbuf_leaf_69_core_clk_regs: 8 of its 16 loads behind eco_clock_twin0 at (160.9, 41.0) um
    round 2: 0 markers, 3 nets to route, 3 of them without wires
    router violations 0
    hold round 1: 3 endpoints under 2.0 ps, 2 cells swapped to a slower flavor
    slow: setup WNS 38.5 ps, TNS 0.0 ps, hold WNS 15.9 ps
    fast: setup WNS 300.0 ps, TNS 0.0 ps, hold WNS 4.0 ps
    0 clock pins over 60.0 ps at TT, 0 drivers

The round took 691 s, and the slice ended at 10,448.0 um2 of cells with
0 router violations.

4. Revision A's top
===================

The first top build stopped in global route with an overflow of 708
(M3 362, M2 249). Its floorplan had taken a west strip of 9.936 um
(die 306.288 x 193.050 um), since the strip is sized from the top's
cells at 40% and the sized slice moved the M7 period's alignment; the
earlier outline's strip was 12.96 um. The overflow lay over the east
part of the north slice, where the slice obstructs every layer below
M7. With a floor of 12.96 um the floorplan took 13.392 um (die 309.744
um), whose power grid check failed::

    VSS M7 strap 308160-308320 enters the stripe 307200-308480

and with 13.824 um (die 310.176 x 193.050 um) the grid check passed,
but global route overflowed by 1,152, all of it within x 290 to 310 um
and y 125 to 165 um. Its nets run from ``u_slice1``'s pixel pins (y
135.7 to 144.6 um) to the top's pixel ports, which ``place_pins`` had
put about 10 um further north, so all 94 turned north inside the 1.728
um column. Commit 3952e24 moves each pixel port level with its slice's
pin after ``place_pins``; global route then ended with no overflow
(usage 15.57%, in a scratch build on the slice views of the final
stage before marker round 2). Commit 47048ed sets the strip's floor at
13.824 um. Whether the 9.936 um strip would route with level ports was
not tried.

Revision A's top, built at commit 3952e24 on the slice views after
marker round 2, read at its floorplan::

    west strip 13.824 um and east column 1.728 um wide for 779.8 um2 of cells at 40%
    die 310.176 x 193.050 um, slices 294.624 x 96.390 um, ... (45.4% of the free rows)

Its global route used 15.71% with no overflow, its detailed route ended
with 0 violations (route stage 522.2 s), and its extracted timing read
setup +82.0 ps and hold +2.8 ps, with no hold swap or hold cell.

5. Revision B's ECO
===================

Revision B's route ended with 0 router violations in 2,324.5 s, beside
revision A's ECO rounds at low priority. Its ECO stage's first session
ran with ``flow/eco.tcl`` of commit e478240, which differs from that of
commit 3b659ba only in where three procedures are defined and in the
last timing's clock swap, which a first session that leaves markers
does not reach. Its route ended its 15 passes at 34 router violations
in 1,688 s, and marker round 1 followed. Started again after the stop
of section 6, marker round 1 routed the 14 nets at the markers and the
nets over cells near them; its first pass read 8,105 violations, and
its 30 passes ended at 8 in 5,619 s (22:37), so marker round 2
followed, beside revision A's sign-off runs. Its first passes read 1,700 violations, and it had not ended when
the run was stopped.

6. Interruptions and the parts run by hand
==========================================

- Revision A's top, first build: stopped by hand in its global route
  stage at 19:20 (section 3: the slice's clock slew), and then stopped
  on its own at 19:48 on the overflow of section 4. The schedule's
  subshell of revision A was then no longer running, and a script
  outside the repository ran its steps (final stage, views, top,
  sign-off runs, checks) by the same make targets.
- Revision A's final stage ran three times: with a clock swap of its own
  (commit e478240, taken out again in commit 3b659ba), then after
  marker round 2 with ``flow/final.tcl`` as at commit 9bf135d. Its make
  runs took ``build/dscd_slice/eco.odb`` as built (``-o``), and the ECO
  stamp ``eco.inputs`` of both revisions was rewritten to the content
  of commit 3b659ba, since the ECO stages' sessions had run with the
  code of that commit or with code that acts the same (section 7).
- At 20:57 the kernel's out-of-memory killer stopped revision B's
  marker round 1 (27.2 GB), while revision A's slice sign-off run, A's
  checks and a CI trial run from a clean clone ran beside it, with
  0.91 GB left. The CI trial run and revision A's sign-off run and
  checks were stopped, and marker round 1 was started again from
  ``eco.round1.odb``; revision A's sign-off runs and checks waited for
  revision B's ECO to end.

7. Stages against a clean rebuild of the final commit
=====================================================

Revision A's stages up to its route ran at commit d70b128, whose slice
flow equals that of the final commit. Its ECO stage's first session and
marker round 1 ran ``flow/eco.tcl`` of commit 9ed8ee5; the final commit
differs from it in comments and in the last timing's clock swap, which
a session that leaves markers does not reach, so those sessions act as
the final commit's would. Round 1's end was completed by hand as the
final commit's code does it, and round 2 ran that code. Revision A's
final stage ran ``flow/final.tcl`` as at the final commit, and its top
ran the top flow of commit 3952e24, which the final commit keeps.
Whether a clean rebuild of the final commit gives the same databases
was not tried: the router and the repair are repeatable at a fixed
thread count, and the stages above read the same figures as run w12
where both ran, but the hand-completed end of round 1 and the restarted
make runs are not a rebuild.

8. Sign-off of revision A
=========================

Revision A's project checks (``check-phys``, ``check-scan``,
``check-xprop-final``) passed on its final databases in 4.5 minutes
(21:26 to 21:31). Their readings::

    PASS utilization: block 48.6%
    PASS vt: SLVT 24.4% of cells, limit 28%
    PASS m7: 3094 of 4847 tracks free, 0 of 81 stripes taken
    PASS pin edges: 0 problems
    SCAN FLUSH PASS (slice, 8 chains of 758 and 759 flops; top)
    XPROP RUN PASS (xprop_func_none_8)

The clock report read the slice's 6,070 registers from 302.2 to
373.9 ps at SS (71.7 ps) and from 189.9 to 241.6 ps at FF (51.7 ps).

The slice's sign-off run (``-j 3``, 21:56 to 22:56, beside revision B's
marker rounds at low priority) ended::

    SIGNOFF PASS dscd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +38.5 ps (SS), hold +4.0 ps (FF), shift setup +5.44 ns,
port skew 26.4 ps, clock slew 55.8 ps at TT, IR drop 0.532%, 0 DRC
markers on the 60 windows drawn, 0 router markers, 71,387 cells, lines
99.7% and branches 98.4% covered, and mutants 30 of 30 (control 19 of
20). The top's sign-off run (``-j 4``) started at 22:56 and had passed 25
checks (among them slack, clocks, electrical, routing, lvs, ir, gatesim,
rtl and coverage) with none failed when the run was stopped; its DRC,
mutants, levels and goals checks had not ended, so it gave no verdict
and wrote no figures, and revision A's flat timing, which reads its
parasitics, did not run.

9. Revision A's top after the stop
==================================

Revision A's top sign-off run was run again on run w13's build folder
after the stop, by ``signoff run signoff/dscd_top.toml -j 4 --record``
(23:52 to 00:30), and ended::

    SIGNOFF PASS dscd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +100.6 ps (SS), hold +5.3 ps (FF), port skew 29.9 ps, clock
slew 26.2 ps, IR drop 1.021%, 0 DRC markers and 28 of 30 mutants
caught. ``make -k -j4 REVISION=A flat-timing FLAT_SPEF=signoff`` then
passed: setup +38.5 ps at SS and hold +4.0 ps at FF, in both modes.
Revision B of run w13 was not taken further; run w14 rebuilt both
revisions.
