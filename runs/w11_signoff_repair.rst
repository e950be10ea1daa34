.. ----------------------------------------------------------------------
.. w11_signoff_repair.rst
.. Layout and sign-off of both revisions on the repaired RTL
.. ----------------------------------------------------------------------

=====================================================================
w11: the repaired RTL laid out and signed off, both revisions
=====================================================================

Run w11 took revision A's slice of run w10 (commit 0e3860d, RTL
unchanged since) from its ECO database through the final stage, GDS
and views, built revision A's top, revision B's slice and top from
them, and ran ``signoff`` on all four levels, the project's checks, the
flat timing and the pin comparison. Everything ran in run w10's build
folder (``/var/cache/dscd/b2``, a work tree at commit 87ef57c, whose
flow and RTL equal 0e3860d's but for ``flow/scan_inserted.tcl``), on
the machine of run w10 (15 cores, 47 GB). Figures come from the
stages' logs and time files, the sign-off reports (``report.json``,
printed by ``runs/w09/figures.py``) and the checks' logs.

1. Revision B's starting netlist
================================

``make scan-inserted-slice`` stopped on revision A's placed database::

    Error: scan_inserted.tcl, 43 1 cells of the placed database are neither scan-stage cells nor buffers:
    clone14183 (OA21x2_ASAP7_75t_SL)

The placement stage's repair of the repaired RTL cloned one gate
(``RSZ-0049 Cloned 1 instances``, in ``u_rate_control``); the RTL of
run w09 had given none. A clone is not part of the scan-inserted
netlist, which revision B must keep except for buffering, sizing, Vt
swaps and chain order. Commit 87ef57c merges such a clone back into its
original (the scan-stage cell of the same function whose inputs are on
the same nets) before the placement buffers are removed, and stops if
not exactly one cell matches. The stage then read::

    merged clone clone14183 back into u_rate_control/_09508_
    merged 1 cloned gates, removed 7368 placement buffers, restored 284 cell sizes, scan flops 6070

The merge was not run on a database with a clone whose original is
missing or ambiguous, so its stop has not been seen to fire.

2. Revision A
=============

The slice's final stage took 17.5 s and wrote the GDS; the four view
sessions ran one corner each and took 92 s at most, side by side. The
final database reads setup +14.4 ps and hold +22.7 ps at SS in the
flow's own report, as the ECO stage left it.

The top (``make final-top views-top views-top-modes``) was built from
synthesis in 650 s: route 476.7 s with 0 router violations after
iterations of 512 and 13, one hold swap; final stage setup +37.0 ps
and hold +4.0 ps in the flow's own timing (run w09: +27.9 and +3.7 ps).

``signoff run signoff/dscd_slice.toml -j 5 --record`` passed in 36
minutes (03:04 to 03:40), beside revision B's slice placement and
global route. The top's run (``-j 5``), which reads the slice's passing
run, took 35 minutes (03:55 to 04:30) beside B's detailed route and
ECO, 2,086 s of them in the DRC deck. The verdict lines::

    SIGNOFF PASS dscd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dscd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's worst setup path runs from ``u_line_mem/write_word[1]`` to
an SRAM's ``addr_in[5]`` (+14.4 ps at SS), and its worst hold from
``u_pps_regs`` into a prefetch register's scan input (+2.4 ps at FF).
The top's figures are in section 6.

``make -k -j4 REVISION=A flat-timing FLAT_SPEF=signoff`` (both
netlists with the sign-off runs' parasitics, 177 s) passed: slow func
setup +14.4 ps (core_clk) and +154.1 ps (link_clk), hold +21.6 ps at
slow and +2.4 ps at fast in both modes.

3. Revision A's project checks
==============================

``make -k REVISION=A check-phys check-scan check-xprop-final`` on the
final databases (03:55 to 04:07):

- ``check-utilization`` FAILED::

      u_slice0            9924.2        19082.7        52.0%
      u_slice1            9924.2        19082.7        52.0%
      block              20628.5        39870.3        51.7%
      top                  780.2         1704.9        45.8%
      FAIL utilization: block 51.7%
           block at 51.7%, target 49% within 1 point
           top at 45.8% is 6.0 points below the block's 51.7%

  Run w09 read 48.6% for the block and 45.7% for the top. The slice's
  scan-stage cell area grew from about 9,310 to 9,924 um2 with the
  repair (run w10), and the outline is frozen because the top's die
  area is a sign-off limit (57,100 um2; 57,072 used). At this outline
  the block reaches 50% with about 690 um2 less slice cell area in all
  and 49% with about 1,090 um2 less. No area reduction was tried; the
  miss stands in ``signoff/pending``.
- ``check-vt`` passed: SLVT 24.6% of cells (limit 28%).
- ``check-m7`` passed: 3,026 of 4,725 tracks free, 0 of 79 stripes taken.
- ``check-pins`` passed: 0 pin-edge problems.
- ``clock-report``: the slice's 6,070 registers arrive over 57.7 ps at
  SS (307.9 to 365.6 ps) and 39.4 ps at FF; its 248 port registers over
  32.3 and 21.9 ps. Run w09: 64.4 and 41.1 ps.
- ``check-scan``: every chain of both levels flushed (``SCAN FLUSH
  PASS`` twice; eight slice chains of 758 or 759 flops).
- ``check-xprop-final``: ``XPROP PASS``.

4. Revision B's slice
=====================

Revision B's slice was built in ``build/dscd_slice_b`` from the new
scan-inserted netlist and A's floorplan (``make DSCD_REVISION=B -o
.../scan_inserted.v -o .../floorplan.odb``), at low priority beside
revision A's sign-off, then its route and ECO one after the other:

===================  =========  ========  =======  =================  ============
Stage                Time       Setup SS  Hold     Overflow, markers  Cell area
===================  =========  ========  =======  =================  ============
place                244.4 s    +6.6 ps   +7.6 ps                     10,087.7 um2
cts                  470.3 s    +11.5 ps  +9.9 ps                     10,436.6 um2
grt                  656.9 s    +22.7 ps  +9.8 ps  overflow 0         10,477.5 um2
route                2,516.7 s                     0 markers
eco, first session   2,290.1 s  +19.7 ps  +5.8 ps  4 markers
eco, marker round 1  1,472.8 s                     1 marker
eco, marker round 2  899.0 s    +24.2 ps  +4.4 ps  0 markers          10,485.5 um2
===================  =========  ========  =======  =================  ============

The ECO's first session added 75 hold buffers and 7 repair buffers,
sized one clock driver up, touched 215 nets and routed 3,036 nets over
new or changed cells; its route left four markers at one spot (net19043
against the keepout of an untouched net on M2). Marker round 1 routed
that net with 597 nets around it and ended at one marker elsewhere
(``delaynet_0_`` against the keepout of ``u_vld_cg/_00401_``, M2 spacing)
after 30 iterations, the last 20 of them at one marker; marker round 2
routed that net and 408 others to 0 markers. The stage's own report at
its end: setup +24.2 ps and hold +4.4 ps, no clock pin over 60 ps at TT,
registers spread over 83.5 ps at SS and 60.5 ps at FF. The final stage
took 20.1 s; the four view sessions 136 s at most, side by side.

The final database, drawn by ``flow/image.tcl`` and reduced to 1,000
pixels wide, is ``runs/w11_slice_b_final.png``; revision A's is
``runs/w11_slice_final.png``.

5. Revision B's top
===================

``make views-top-b`` built revision B's top from revision A's top and
B's slice views (route 590.1 s, 0 router violations, no hold swap; final
stage setup +61.6 ps and hold +5.7 ps in the flow's own timing). Its
first sign-off run (``-j 6``, 06:20) failed one check::

    FAIL  clocks       14 of 16 items passed, 62 s
            fail slew/func/TT: 66.299 ps (at most 60), u_frame_ctrl/vsync_last$_SDFF_PN0_/CLK; 22 of 1625 pins over

The 22 pins are every register of the leaf net
``clknet_3_7__leaf_core_clk_regs``, whose ``BUFx12`` driver stood at
y = 137.97 um while its registers stand at y 170 to 178 um (mean 173.7
um). The strip of revision B has no rows from 138.5 to 170.1 um; the
tree builder had put the buffer over that band, and the cts stage's move
of tree cells onto the strip's rows took it to the row nearest itself,
below the band. Commit 2f5f1ba (``clock_cells_to_sinks``, revision B
only) moves such a cell to the row nearest the mean height of the cells
it drives instead; 10 of the 34 moved cells went so. Revision A keeps
the old rule, which the new code reproduces with the setting off. The
run was stopped during its DRC deck.

Revision B's top was rebuilt from its cts stage (placement kept with
make ``-o``): the flow's clock-slew measurement (``flow/clock_slew.tcl``
on the final database) read 0 of 1,720 clock pins over 50 ps at TT,
worst 34.7 ps. The route stage's extracted hold read -9.9 ps, two swaps
left -0.5 ps, and a second sign-off run failed on that path::

    FAIL  slack        28 of 30 items passed, 29 s
            fail hold/func/FF: -0.000478 ns (at least 0), u_frame_ctrl/starved_sample[1]$_SDFF_PN0_/QN to u_dispatch/g_slot[0].slot_last$_DFF_P_/SI; 1 of 3511 endpoints miss, by 0.000478 ns in all

The path is a scan connection from one flop's QN to the next one's SI:
it holds no cell that a slower flavor could slow down, since the launch
flop is already of the R flavor. Commit c4fd9b8 adds to the top's route
stage a delay cell (``HB1xp67``) in front of each endpoint that still
misses hold after the swaps, where its setup slack exceeds
``route_hold_swap_setup``, and routes the touched nets again, in an
OpenROAD session of its own (``flow/dscd_top/hold_cells.tcl``): inside
the route stage's session the insertion stopped with ``[ERROR EST-0104]
inconsistent parasitics state`` once the extraction's parasitics had
been read, while a fresh session on the routed database with the same
parasitics inserted the cell and ended its incremental global route.
The second sign-off run was stopped as well.

The route stage with the new step put the cell in, routed to 0
markers, and the final stage read hold +3.6 ps but setup -320.3 ps on
that same path: the step had given ``insert_buffer`` the endpoint's
place in database units, which it reads as microns, so the cell stood
at the die's north-east corner (301.644, 178.470 um), and the QN net and
the cell's output net carried 45.7 and 43.4 fF. A third sign-off run,
stopped after its slack check, read -309.8 ps at SS there. Commit
1616f41 gives the place in microns and stops the stage when a new cell
stands more than 10 um from its endpoint after legalization; that stop
has not yet been seen to fire.

The route stage with commit 1616f41 put ``HB1xp67`` 0.2 um from the
endpoint, routed to 0 markers (route stage 529.4 s, the hold-cell
session included) and left setup +79.9 ps and hold +3.6 ps in the final
stage's timing; the flow's clock-slew measurement read 34.7 ps at most.
The fourth sign-off run (``-j 8``, 07:17 to 07:38, 1,236 s of it in the
DRC deck) passed.

6. Sign-off of both revisions
=============================

The four passing runs, printed by ``runs/w09/figures.py``:

===================  ============  ============  ============  ============
Figure               dscd_slice    dscd_top      dscd_slice_b  dscd_top_b
===================  ============  ============  ============  ============
Verdict              PASS (27)     PASS (29)     PASS (29)     PASS (31)
Setup, SS            +14.4 ps      +138.7 ps     +24.2 ps      +74.4 ps
Hold, FF             +2.4 ps       +4.0 ps       +4.4 ps       +3.6 ps
Shift setup, SS      +5.48 ns      +5.43 ns      +5.49 ns      +5.37 ns
Port skew, SS        18.1 ps       13.8 / 25.0   30.0 ps       12.6 / 27.2
Clock slew, TT       53.6 ps       31.4 ps       55.4 ps       34.7 ps
IR drop              0.533%        1.005%        0.533%        0.951%
Die area             27,111.1 um2  57,072.0 um2  25,712.8 um2  54,214.3 um2
Wall time            36 min        35 min        47 min        21 min
===================  ============  ============  ============  ============

Port skew at the top is core_clk / link_clk. DRC and router markers were
0 and LVS clean at every level; bench (5.102 Gpixel/s in the workload
run), coverage, mutants (slice 100% and 95% of control, top 93.3% and
100%), gate-level simulation and equivalence passed at every level.
Revision B's frozen check read 0 changes of logic and ports at both
levels. The slices' runs took five jobs, A's top five and B's top eight.

7. Revision B's checks, flat timing and pin comparison
======================================================

``make -k REVISION=B check-phys check-scan check-xprop-final`` on the
final databases of section 5:

- ``check-utilization`` FAILED: block 52.3% (19,401.0 of 37,083.0 um2),
  slices 52.6%, west strip 55.8%, top's rows 45.7%, 6.6 points below the
  block. Revision B has no block target, so only the spread fails.
- ``check-vt`` passed (SLVT 24.6%), ``check-m7`` passed (3,026 of 4,725
  tracks free, 0 of 79 stripes taken), ``check-pins`` passed, every
  chain flushed, ``XPROP PASS``.
- ``clock-report``: the slice's registers arrive over 89.0 ps at SS
  (309.0 to 397.9 ps) and 65.0 ps at FF; its port registers over 48.9
  and 38.3 ps.

``make -k check-pin-revisions check-pin-revisions-faults`` passed: 377
ports in each abstract, 9 north pins moved south by 9.450 um, and each
of the three bad inputs caught. ``make -k -j4 REVISION=B flat-timing
FLAT_SPEF=signoff`` passed in 122 s: slow func setup +24.2 ps, hold
+22.0 ps at slow and +4.4 ps at fast in both modes.

9. Time of make signoff
=======================

``make signoff`` was not run. Its parts ran by their make targets, in
the order of ``flow/signoff_all.sh`` except that revision A's sign-off
runs and checks ran beside revision B's route and ECO instead of after
them. The memory watch of this run (``runs/w11/memwatch.sh``, sampling
every 10 s) read 5.97 GB available at the least (03:59, B's route with
A's top sign-off and checks beside it); run w09 had read 1.2 GB with a
top route beside them as well. The measured times, arranged as the
schedule runs them:

==========================================  ============  =============
Part, one after the other                   Seconds       Measured in
==========================================  ============  =============
A synthesis to global route                 2,473         w10
A route                                     2,050         w10
A ECO, first session and marker round       4,910         w10
B route                                     2,517         w11
B ECO, first session and two marker rounds  4,662         w11
B final stage and views                     about 160     w11
B slice sign-off run (B's top beside it)    2,815         w11
B top sign-off run                          1,260         w11
B flat timing                               122           w11
Sum                                         about 20,970  (5.8 hours)
==========================================  ============  =============

The sum leaves out the top rebuilds and stopped sign-off runs of
section 5, which ``make signoff`` at commit 1616f41 would not repeat,
and it counts revision A's sign-off runs and checks as this run placed
them, beside B's route and ECO. The committed schedule
(``flow/signoff_all.sh``) still holds them until B's ECO has ended and
then runs them beside B's, which lengthens its tail by an amount that
was not measured. The sum lies within six hours by about 600 s, so
``make signoff`` in one run is not shown to fit; the marker rounds of
both ECO stages (5,291 s in all) are the largest part that a change
could save.

8. The flow mode's fast-corner setup reading
============================================

Run w10 left unexplained the setup WNS of about -1 ns in revision A's
``grt.flow.FF.timing.txt`` (-1,062.1 ps). Its worst path was read in
``grt.flow.FF.paths.rpt``: it starts at the input ``scan_en`` (input
delay 470.4 ps after a clock arrival of 226.3 ps) and runs through an
input buffer and a chain of 32 ``BUFx16f`` slew and wire buffers, each
driving the next with a fanout of 7 to 50, to the ``SE`` pin of
``u_ich/entry_px[0][176]`` at 2,358.7 ps, against a required time of
1,296.6 ps at the core clock's period. The flow's SDC leaves
``scan_en`` free and times it against ``core_clk``, so that shift paths
get hold repair; sign-off holds it at 0 in the functional mode and times
it at the shift clock's 10 ns in the shift mode, where revision A's
slice reads setup +5.48 ns at SS. The reading is therefore that of a
path which no sign-off mode times at 1,176 ps. The buffer chain itself
(a daisy chain rather than a tree) comes from the placement stage's
slew repair of the 6,070-pin net, and was not changed.
