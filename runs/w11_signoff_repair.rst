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

.. B-SIGNOFF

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
