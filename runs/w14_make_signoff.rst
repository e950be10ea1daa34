.. ----------------------------------------------------------------------
.. w14_make_signoff.rst
.. Both revisions rebuilt from an empty build folder by make signoff
.. ----------------------------------------------------------------------

==========================================================
w14: make signoff from an empty build folder
==========================================================

Run w14 rebuilt both revisions from an empty build folder on the build
machine (15 cores, 47 GB) with ``make signoff``, in one work tree, at
two commits. The first ``make signoff`` started at 00:14:51 at commit
b4ca3e3 and built both slices to their final databases and views.
Revision A's top then stopped in its route stage on two router markers
(section 4). Commit 1aa42c1 changes only the top's route stage and
settings, and the second ``make signoff``, started at 02:47:20 at that
commit in the same folder, found every slice stage's inputs unchanged
by content, rebuilt the tops, and ran the sign-off runs and checks. No
stage ran by hand. The first run's schedule was stopped by hand shortly
before 02:47, during revision B's slice sign-off run, which the second run
started again. Figures come from the stages' logs, timing, area and
time files, both schedules (``build/signoff_all/schedule.txt``) and the
sign-off reports.

1. What changed since run w13
=============================

Run w13's ECO stages repaired and routed although both routed slices
met setup, hold and every limit after flavor swaps. Two conditions
called for the repair:

- Three BUFx2 balance buffers of the clock tree drove line-memory SRAM
  clock pins directly, and read 76.8 to 155.3 ps at TT against the
  60 ps limit. Sized up by the ECO, their nets had to be routed again.
- 77 (A) and 81 (B) data pins lay within 20% of the 320 ps slew limit.
  That margin was set for nets that an ECO route frees and lengthens,
  but the stage also routed for it when nothing else was to be routed.

The routes over the changed cells left 914 (A) and 34 (B) markers, and
the marker rounds that followed took most of the schedule (record of
run w13, sections 3 and 5). Commit b4ca3e3 changes four things:

- The clock tree sizes a balance buffer that drives SRAM clock pins
  by their count: BUFx5 for one, BUFx10 for two, the cells that the
  ECO of run w13 chose.
- Global route repairs slews at a 30% margin in place of 20%.
  Revision B's routed slice of run w13 read pins up to 325.9 ps.
- The ECO calls for its repair and route only for pins within 5% of
  the slew limit (304 ps). The 20% margin still applies to the drivers
  that the repair sizes once a route follows.
- A marker round also routes again the untouched net whose keepout a
  marker names. In run w13 three of revision B's five marker places
  after round 1 were shorts against keepouts.

The last change was not exercised in this run, since no ECO route ran.
A trial of it on run w13's revision B round-2 database (962 nets at a
1.0 um radius, apart from the flow) went from 7,148 to 3,451
violations in its first four passes and was stopped, so it was not
seen to end.

2. Placement to route
=====================

The slices' floorplans read as in run w13 (revision A 294.624 x 96.390
um, 48.7% of the placeable area; revision B 294.624 x 91.530 um,
49.2%). The stages' own reports at SS (setup) and FF (hold) are given
in the following table.

=========================  ==========  ==========  =========  ==========  ============
Stage                      WNS (ps)    hold (ps)   overflow   area (um2)  time (s)
=========================  ==========  ==========  =========  ==========  ============
A synthesis                                                               436.3
A place                    +14.6       +8.0                   10,057.4    1,038.9
A CTS                      +11.7       +9.8                   10,411.1    463.8
A global route             +27.2       +10.0       0          10,443.5    664.1
A route                                                       10,443.5    2,228.5
B place                    +8.9        +7.3                   10,097.8    235.3
B CTS                      +11.5       +9.4                   10,440.2    514.6
B global route             +19.0       +8.2        0          10,482.4    907.7
B route                                                       10,482.4    2,507.0
=========================  ==========  ==========  =========  ==========  ============

The clock trees placed 220 (A) and 244 (B) balance buffers; in each,
two BUFx10 and one BUFx5 drive SRAM clock pins. Both routes
ended with 0 router violations.

3. ECO stages
=============

Revision A's ECO stage read the routed slice::

    2 clock pins over 57.0 ps at TT, 1 drivers
    1 clock drivers swapped to a faster flavor, 0 sized up
    11 pins over 256.0 ps
    0 pins over 304.0 ps
    0 drivers and 0 setup path cells swapped to a faster flavor, 0 cells to a slower one; 0 slew and 0 load misses left, setup 21.6 ps, hold 2.9 ps func and 2.9 ps flow, 0 route markers: no repair or route needed

The swapped driver was ``clkbuf_leaf_74_core_clk_regs`` (57.5 and 58.6
ps at the rate buffer's write clock and a pointer register). The stage
took 441.9 s and routed nothing. Its clock report read the registers
over 47.3 ps at SS and 44.5 ps at FF, and the ten SRAMs over 15.3 ps
at SS; in run w13 the registers spread over 71.7 ps at SS.

Revision B's ECO stage read one clock pin over 57 ps at TT (57.2 ps,
behind a gate part of the line memory, swapped to a faster flavor), 80
pins over 256 ps and none over 304 ps, setup +15.7 ps and hold +0.7 ps,
so it routed nothing either. The last timing's hold swaps then gave one
cell a slower flavor (an endpoint under 2.0 ps), and the stage ended at
setup +15.7 ps and hold +4.4 ps in 373.1 s. Its registers spread over
40.7 ps at SS.

4. Tops
=======

Revision A's top took the same outline as in run w13 (west strip
13.824 um, die 310.176 x 193.050 um, 45.4% of the free rows). In the
first ``make signoff`` (commit b4ca3e3) its global route used 15.71%
with no overflow, and its detailed route kept two markers from its
sixth pass to its 64th, then the stage stopped (02:14:58)::

    violation type: Metal Spacing
        srcs: net:u_dispatch/_120_ inst:u_slice1
        bbox = (13.8110, 111.6180) - (13.8240, 111.6360) on Layer M2

The net runs from a dispatcher flop to an inverter 0.5 um west of
``u_slice1``, and its M2 ends 13 nm from the slice's obstruction, where
a via reaches the M3 track nearest the slice. A trial apart from the
flow with M2 and M3 kept out of a 0.036 um band beside each slice's
edges left one marker, at the band's own edge (``starved[1]``, 13 nm
on M2). Commit 1aa42c1 keeps M3 alone out of a band of two M3 pitches
(0.072 um) beside each slice's west and east edges. With it the route
had one marker from its sixth pass, which went in its 60th, after about
30 minutes in one pass; the detailed route took 2,655 s of the stage's
2,835 s. A route of the marker's net alone in a second session, tried
apart from the flow on a database of 12 passes, ended at 0 markers in
47 s; it is not in the flow.

The top's final timing read setup +86.1 ps and hold +0.3 ps (one hold
swap after the extraction).

Revision B's top read at its floorplan::

    51 pixel nets cross one line in the east column: column 1.728 um (76 tracks), A's 1.728 um (76 tracks)
    die 310.176 x 183.330 um (A 193.050 um high, 5.03% ceded), slices 294.624 x 91.530 um at x 13.824, y 0.000 and 91.566 um, ... (45.2% of the free rows)

Its global route used 16.70% with no overflow, its detailed route
ended at 0 markers in 317 s (route stage 443.7 s), and its final timing
read setup +93.0 ps and hold +3.6 ps (two hold swaps).

5. Sign-off
===========

The sign-off runs of the second ``make signoff`` (``-j 5`` each) ended
as follows::

    SIGNOFF PASS dscd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL dscd_slice_b (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, goals, record
    SIGNOFF FAIL dscd_top_b (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, record
    SIGNOFF FAIL dscd_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Their figures are given in the following table.

=========================  ==============  ==============  ==============  ==============
Figure                     A slice         A top           B slice         B top
=========================  ==============  ==============  ==============  ==============
setup, SS func             +21.6 ps        +99.9 ps        +15.7 ps        +92.3 ps
hold, FF func              +2.9 ps         -1.2 ps         +4.4 ps         +3.6 ps
setup, SS shift            +5.50 ns        +5.42 ns        +5.46 ns        +5.39 ns
port skew                  15.5 ps         28.1 ps         21.4 ps         25.5 ps
clock slew, TT             54.9 ps         31.4 ps         56.8 ps         33.8 ps
IR drop                    0.532%          1.020%          0.533%          0.170%
DRC / router markers       0 / 0           0 / 0           0 / 0           0 / 0
cells                      71,387          3,375           71,387          3,375
=========================  ==============  ==============  ==============  ==============

Revision B's top read its IR drop and power without its slices' draw,
since its levels check found no passing run of the slice.

Revision B's slice failed the RTL equivalence check::

    FAIL  rtl          4 of 6 items passed, 2373 s
        fail registers: 1614 of 5128 registers' next states differ from the RTL: u_ich.entry_px[1][12], ...
        fail macros: 1 of 821 macro inputs differ from the RTL: u_rate_buffer.u_sram.u_regfile/ren_in
        note: 913 registers of the RTL have no partner: u_ich.entry_px[28][0], above_delta[118], ...
        note: 908 registers of the final netlist have no partner: u_demux.queue[0][0], ...

Its list of points names 864 ``u_ich.entry_px`` registers, 24
``u_demux.queue`` and 15 ``u_ich.s1_index`` registers as found only in
the RTL and the same number only in the final netlist, under the same
names, and 315 points as undecided. The register names of both
revisions' final netlists are the same (6,070 flops each), and revision
A's slice passed the check with all 6,102 registers paired. A second
run of the whole configuration, by hand at ``-j 4`` on the same
database (03:44 to 04:29), gave the same result. Revision B's top then
failed its levels check::

    fail dscd_slice: no run of its own has judged this GDS; see 'signoff help levels'

Revision A's top failed its slack check on one endpoint::

    fail hold/func/FF: -0.001236 ns (at least 0), scan_in[3] to u_fifo/g_entry[3].data[64]$_DFF_P_/SI; 1 of 3511 endpoints miss, by 0.001236 ns in all
    fail hold/shift/FF: -0.001236 ns (at least 0), scan_in[3] to u_fifo/g_entry[3].data[64]$_DFF_P_/SI; 1 of 3510 endpoints miss, by 0.001236 ns in all

The route stage's own extracted timing read hold -3.3 ps before its
swaps and +0.3 ps after its one swap, so no delay cell was given, since
the stage gave one only to a miss. Commit 11d1983 gives a delay cell to
any path left under 3.0 ps after the swaps; it has not run. Every other
check of the run passed, DRC and mutants (28 of 30, control 20 of 20)
among them.

6. Project checks and pin comparison
====================================

``make -k REVISION=A|B check-phys check-scan check-xprop-final`` passed
for both revisions::

    PASS utilization: block 48.6%            (B: 49.0%)
    PASS vt: SLVT 24.5% of cells, limit 28%  (B: 24.4%)
    PASS m7: 3096 of 4847 tracks free, 0 of 81 stripes taken  (B: 3110)
    PASS pin edges: 0 problems
    SCAN FLUSH PASS (slice, top)
    XPROP RUN PASS (xprop_func_none_8)

The utilization check read revision A's slices at 48.7% and west strip
at 52.7%, and revision B's slices at 49.2% and west strip at 52.4%. The
clock report read the slice's registers over 52.6 ps at SS and 48.7 ps
at FF (A), and 45.6 ps and 38.4 ps (B).

Revision B's flat timing (both netlists with the sign-off runs'
parasitics) passed: setup +15.7 ps at SS and hold +4.4 ps at FF in
both modes. Revision A's flat timing read setup +21.6 ps at SS and hold -1.2 ps at
FF in both modes, on the top's path above, and the schedule reported
revision A's checks as passing: the flat timing script wrote its summary
and ended without judging the slack. Commit 8d2a258 makes a negative
setup or hold WNS fail the session; run apart from the schedule on run
w14's databases at the fast corner in func mode, it failed revision A
(``flat timing misses: setup WNS 326.0 ps, hold WNS -1.2 ps``) and
passed revision B (+4.4 ps).

``make -k check-pin-revisions check-pin-revisions-faults`` passed: 377
pins in each abstract, 368 the same and the nine north pins moved south
by 9.720 um, and each of the three bad inputs caught.

7. Time
=======

The stages' times are given in the following table (wall clock, from
the schedules).

=============================================  ==================
Part                                           Time
=============================================  ==================
first make signoff, to the top's route stop    00:14:51 to 02:14:58
revision B's route, ECO, final and views       01:44:32 to 02:37:53
second make signoff                            02:47:20 to 04:54:11
revision A's top, floorplan to views           02:47:26 to 03:37:48
sign-off runs (-j 5, two or three at once)     36 to 46 minutes each
=============================================  ==================

From the empty folder to the last verdict took 4 hours 39 minutes of
schedule, with about 10 minutes between the two make runs. A single
``make signoff`` of commit 1aa42c1 from an empty folder was not run.
