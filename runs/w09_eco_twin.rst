.. ----------------------------------------------------------------------
.. w09_eco_twin.rst
.. The slice ECO's clock twins before the route, the ECO and everything
.. after it rebuilt for both revisions, and the time of make signoff
.. ----------------------------------------------------------------------

=====================================================================
w09: clock twins before the ECO's route, both revisions rebuilt
=====================================================================

Run w09 went on in the build folder of runs w07 and w08 (a clone of the
repository under ``/var/cache``, 15 cores of a 2.0 GHz EPYC, 47 GB),
pulled from commit fa1ddff to commit b655fee. Of the flow's files those
commits change only ``flow/eco.tcl``, so the content stamps found every
slice stage up to the route unchanged,
and each slice's ECO stage and everything after it ran again: both
slices' ECO and final stages, their views, both revisions' tops and all
four sign-off runs. Every figure below was read from this run's logs,
time files and ``signoff`` reports, or from run w07's and w08's files,
which were copied aside before the run. The scripts in ``runs/w09/``
are analysis scripts of this run, not part of the flow; each ran once on
this run's databases and was not tried on a bad input.

1. The change
=============

Run w07 found that the ECO's clock-twin step, run in the session that
had swapped cells after its route, left 57 nets besides the twin's three
without wires, so that revision A's ECO needed a second marker round of
1,486 s, which routed 792 nets and lost setup from +19.2 to +7.4 ps
(``runs/w07_rebuild_a.rst``, section 3). Commit b655fee changes two
things in ``flow/eco.tcl``:

- After the first session's clock swaps and sizes, the clock slews at
  TT are measured again on the route's own wires (a second session of
  ``flow/clock_slew.tcl`` on a database with the swaps). A driver that
  stays over the bound (the limit less the margin, 57 ps) and is already
  the strongest buffer of the fastest flavor gets its twin in the
  repair, inside the incremental global route, and the twin's nets are
  routed with the repair's.
- A twin that is found only after a route is no longer made in that
  session: the session writes the next round's database with its swaps
  and a list of the drivers, and the next round's own session makes the
  twins first and then routes.

2. Revision A's ECO
===================

The second measurement found two drivers over 57 ps after their swap to
the SL flavor, ``clkbuf_leaf_72_core_clk_regs`` and
``clkbuf_leaf_74_core_clk_regs``. Run w07 had twinned only leaf 74,
after the route, at the limit of 60 ps. Both got their twins in the
first session (5 of 10 and 7 of 15 loads), and no twin was left for a
later round. Sessions (seconds, from the stage's time files and the
logs' step lines):

==================================  ============  ============
                                    w07           w09
==================================  ============  ============
First session: swaps step           350           739
  repair                            131           181
  fence                             72            114
  detailed route                    2,436         2,990
  nets routed (touched + freed)     301 + 3,744   314 + 3,838
  fixed shapes copied               1,640,249     1,637,551
  markers left                      27            21
  peak router memory                32.5 GB       32.8 GB
  session                           3,021.3       4,070.6
Round 1 (markers): nets at markers  13            8
  nets freed around them            2,068         1,796
  fixed shapes copied               1,150,442     265,212
  detailed route                    1,836         1,038
  peak router memory                20.8 GB       10.3 GB
  session                           2,368.4       1,621.3
Round 2 (twin of leaf 74)           1,486.1       none
ECO stage                           6,875.8       5,691.9
Setup, SS, after the ECO            +7.4 ps       +9.6 ps
Hold, FF, after the ECO             +3.5 ps       +2.7 ps
Clock pins over 60 ps at TT         0             0
==================================  ============  ============

The stage took 1,184 s less. The second slew measurement cost 389 s
(the swaps step), and the first route 554 s more, with 107 more nets,
the two twins' among them. Round 1 was shorter because its fence copied
about a quarter of the shapes: its eight nets lay in one corner of the
slice, where run w07's thirteen included one 220 um away. Round 1's timing step made 13
faster-flavor swaps for setup (-15.8 ps to +9.6 ps) and 6 slower-flavor
swaps for hold in three rounds (-2.7 ps to +2.7 ps at FF).

Both runs' first routes left their markers in one place: all 21 of run
w09 and 26 of run w07's 27 lie within x 4.2 to 9.9 um and y 67.4 to
81.8 um, at the west edge, where ``u_pps_regs`` packs 1,122 cells and 93
port pin shapes into 8 x 17 um. They are shorts and spacing markers
between touched nets (the repair's nets ``u_pps_regs/net11047`` with 66
pins and ``u_pps_regs/net9618`` with 63, the gated clock of
``cfg_thresh``, a scan enable branch, ``pps_data[60]``) and the fixed
copies of untouched wires. Round 1 frees the nets within 3 um of each
marker and routed them to 0 markers in both runs. A fence that freed
that corner in the first session would save round 1 (1,621 s); it was
not tried.

Per-shape keepouts
------------------

The first session's detailed route costs about as much as a pass over a
fully routed slice because every untouched wire reaches the router as
fixed shapes. ``runs/w09/clip_estimate.tcl`` asked whether copying only
the shapes within the fence's margin (6 um) of a touched net's guides,
instead of every shape of a near net, would help. On the first session's
result (``eco.round1.odb``), the 6,313 nets whose wires changed since
``route.odb`` have guides within 6 um of every one of the slice's 6,912
bins of 2 um, and 1,529,586 of the 1,529,592 shapes of the untouched
nets lie within the margin. Clipping would save nothing: the touched
nets (split high-fanout nets, scan enable branches, the twins' clock
nets) reach every part of the slice.

3. Revision B's ECO
===================

The first measurement found 12 clock pins over 57 ps on two drivers;
``clkbuf_leaf_70_core_clk_regs`` got the SL flavor and a balance buffer
a larger size, and the second measurement found no pin over the bound,
so no twin was made. The rest of the stage took the same steps as in run
w08 (21 slew repairs, 6 hold swaps before the route, the same marker
counts in every router pass, 0 markers, 6 setup swaps after it), and
``eco.odb`` came out byte for byte equal to run w08's (md5
b451936af3bb070ace5e9c2725ee8134). The final stage's content stamp was
therefore unchanged, and make kept revision B's final database, GDS and
views of run w08. The stage took 3,433.2 s against 2,757.6 s: the second
measurement added 262 s to the swaps step (579 s against 317 s), and the
detailed route 361 s (2,290 s against 1,929 s), since revision A's
sign-off and top ran beside it at normal priority (section 5).

4. Views, tops and sign-off
===========================

Revision A's slice views (four sessions one after the other, 577 s) and
top (``make final-top views-top views-top-modes``, 07:50 to 08:21) ran
beside B's ECO; the top's route stage took 1,424.5 s at four threads
(1,059.6 s in run w07), with 0 markers and 3 hold swaps. Its final stage
reads setup +27.9 ps and hold +3.7 ps in the flow's own timing (run w07:
+55.1 and +3.2 ps); the worst path runs from ``core_rst_n`` to
``u_fifo/read_select[4]``. In its own session, after the three swaps,
the route stage read a setup WNS of -952.0 ps over one endpoint while
its report of the 20 worst paths of each group held only met paths,
beside OpenSTA's warning that core_clk and link_clk have no common
period; the final stage's fresh session read +27.9 ps. The cause was
not analysed.

Revision B's top (``make views-top-b``, 08:38 to 09:01, beside both
slice sign-off runs) started again from A's new top: route 1,004.0 s,
0 markers, 1 hold swap, final stage setup +139.2 ps and hold +4.3 ps.

``signoff run NAME.toml -j 5 --record`` on each level, two at a time
once B's ECO had ended (08:38 to 10:28; revision A's slice ran again
after the stop of section 5):

===================  ============  ============  ============  ============
Figure               dscd_slice    dscd_top      dscd_slice_b  dscd_top_b
===================  ============  ============  ============  ============
Verdict              PASS (27)     PASS (29)     PASS (29)     PASS (31)
Setup, SS            +9.6 ps       +133.8 ps     +15.6 ps      +131.0 ps
                     (+7.4)        (+129.1)      (+15.6)       (+109.0)
Hold, FF             +2.7 ps       +1.7 ps       +6.0 ps       +4.3 ps
                     (+3.5)        (+3.2)        (+6.0)        (+3.2)
Port skew, SS        34.2 ps       18.8 / 30.0   45.0 ps       27.1 / 21.8
Clock slew, TT       49.6 ps       26.4 ps       56.5 ps       43.4 ps
                     (58.1)        (28.1)        (56.5)        (48.3)
IR drop              0.532%        1.005%        0.532%        0.949%
Wall time            59 min        50 min        53 min        50 min
===================  ============  ============  ============  ============

Figures in brackets are runs w07 and w08's; port skew at the top is
core_clk / link_clk. DRC and router markers were 0 and LVS clean at every
level; the bench, coverage, mutant and size figures equal those of runs
w07 and w08. Revision B's slice, whose files did not change, gave the
same figures as in run w08. ``runs/w09/figures.py`` printed the table's
figures from the four reports beside those of run w08.

The project's checks (``make -k REVISION=A|B check-phys check-scan
check-xprop-final``) passed on both revisions: utilization 48.6% (A)
and 49.3% (B) for the block, SLVT 24.4% and 24.7% of cells, 3,027 and
3,022 of 4,725 M7 tracks free with no stripe taken, 0 pin-edge problems,
every scan chain of both levels flushed, and the four-state run 3,069
samples with 0 wrong. The clock report of revision A's final slice gives
the registers' arrivals a spread of 64.4 ps at SS and 41.1 ps at FF
(run w07: 71.3 and 42.6), and of revision B's 78.8 and 71.1 ps, as in
run w08. ``make -k -j4 REVISION=A|B flat-timing FLAT_SPEF=signoff``
passed: revision A slow func setup +9.6 ps, hold +14.3 ps (slow) and
+1.7 ps (fast, both modes); revision B +15.5 ps, +15.7 ps and +4.3 ps.
``make -k check-pin-revisions check-pin-revisions-faults`` passed, with 9
north pins moved south and each bad input caught.

5. Memory and processors beside the router
===========================================

Revision B's ECO ran beside revision A's slice sign-off (``-j 4``) and
top build, as ``make signoff`` runs them. The router held 26.6 GB at
the start of its first pass, and the sign-off's Verilator compilations
about 1 GB each. A watch script of this run (``runs/w09/memwatch.sh``)
sampled the available memory every 10 s and was set to stop the
sign-off run below 1.5 GB, so that the kernel would not stop the router
instead: it fell to 2.7 GB at 08:08 and to 1.2 GB at 08:13, and the watch
stopped revision A's slice sign-off there, 22 minutes in. The sign-off
ran again once the ECO had ended. With the two beside it, the ECO's first
router pass took 10.7 minutes, against 8.4 in run w08.

So revision A's sign-off cannot run beside a slice ECO as it is: a
sign-off run and the ECO's router do not fit in 47 GB together at the
sign-off's compile step. Commit f69347f runs that work at low priority,
which answers the processors but not the memory; the schedule still
needs A's slice sign-off to wait for B's route and ECO to end, or to run
its simulation checks at fewer jobs. Commit 9a95fb8 makes A's sign-off
runs and checks wait for B's ECO to end.

6. Time of make signoff
=======================

``make signoff`` was not run in this session: with the router's stages
alone holding the machine for about five hours, it could not end inside
it. Commits 870a57d, 5a4218b, f69347f and 9a95fb8 change its schedule
(``flow/signoff_all.sh``) from what this run and runs w07 and w08
measured: the router's sessions in a fixed order (A's route and ECO,
then B's), B's route as soon as A's ECO ends, the work beside a router
session at low priority, A's sign-off runs and checks only after B's
ECO (section 5), the views as four sessions at once, and five jobs for
every sign-off run. The schedule has not run as a whole. Arranged as it
runs them, the measured times give:

==========================================  ============  ================
Part, one after the other                   Seconds       Measured in
==========================================  ============  ================
A synthesis to global route                 4,079.3       w07
A route                                     3,839.3       w07
A ECO                                       5,691.9       w09
B route (B to global route beside A)        4,575.8       w08
B ECO                                       about 3,020   w08 (2,757.6)
                                                          and w09's second
                                                          measurement
                                                          (262)
B final stage, GDS and reports              about 450     A, w09
B views                                     577 one       A, w09
                                            after the
                                            other
Four sign-off runs, B's top, checks, flat   6,749         w09, from the end
timing and pin comparison                                 of B's ECO
Sum                                         about 28,980  w09's parts as
                                            (8.1 hours)   above
==========================================  ============  ================

The router's stages alone take 21,206 s (5.9 hours) with what comes
before them, so six hours cannot be met on this machine by the order of
the runs. What would shorten them, none of it tried:

- Revision A's marker round (1,621 s): free the west corner of
  ``u_pps_regs`` in the first session (section 2).
- The first session's route (2,990 s): it costs a pass over the whole
  slice, since the touched nets reach every 2 um bin (section 2). Fewer
  or shorter touched nets, for instance fewer slew splits of
  high-fanout nets, would let the fence leave parts of the slice out.
- The two slices' routes (8,415 s): the route stage runs at 12 of the 15
  cores, one slice at a time, since two do not fit in the memory.
- The second clock-slew measurement (262 to 389 s a slice): one
  openroad session that reads the whole slice's parasitics at TT.

7. Not done
===========

- ``make signoff`` from a clean checkout, and so release 1.0.
- ``signoff run --release`` on run w09's databases (it passed on run
  w08's).
- The top route stage's -952.0 ps in its own session (section 4).
- The marker hot spot fence and the other ways to shorten the run
  (section 6).
- Commits after b655fee were not pulled into the build folder; they
  change the schedule script, the ECO recipe's removal of an earlier
  run's round files, and the top route stage's removal of an earlier
  run's swap report, none of which ran here.
