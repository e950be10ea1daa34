.. ----------------------------------------------------------------------
.. w03_slice_grid.rst
.. Slice routes, the via stack at an SRAM pin edge
.. ----------------------------------------------------------------------

=====================================================
w03: slice routes and the grid beside the SRAM pins
=====================================================

Run w03 continued run w02's build folder (same clone, pulled to each new
commit, stages kept by their content stamps). Revision A's slice was
routed from w02's global route, and both revisions' routes ended on the
same single marker at the same SRAM. The cause was the slice's power
grid, and both slices were rebuilt from the grid stage with a new strap
offset.

1. Revision A's route
=====================

Revision A's route (commit dae3e57, 12 threads) took 6,264 s with a peak
of 26.8 GB. Its marker count fell to one by the 17th pass and stayed
there to the 30th::

   25259 5129 4282 252 104 105 96 67 20 20 19 14 8 6 6 6 1 1 1 1 1 1 1 1 1 1 1 1 1 1

   violation type: Metal Spacing
        srcs: inst:u_line_mem/g_bank\[2\].g_lane\[0\].u_sram/u_ram net:u_line_mem/bank_rdata\[139\]
        bbox = (125.1230, 22.4820) - (125.1360, 22.5000) on Layer M2

Revision B's route of run w02 had ended the same way, on the same SRAM,
against ``bank_rdata[182]``, with the marker moving along the SRAM's
edge from pass to pass (y = 17.96, 19.75 and 20.66 um at passes 10, 20
and 30). The ECO stage of revision A was started and stopped after four
minutes, before its repair, once the cause below was found.

2. Cause
========

The SRAM ``g_bank[2].g_lane[0]`` stands at x = 125.136 um in both
revisions, with its pins on its west edge on M4, one every 0.288 um. The
M5 straps (pitch 5.4 um, offset 0.3 um) drop a via stack from M5 to
every M2 rail that they cross. In the 4 um channel west of this SRAM
the VSS strap's stack stands at x = 124.872 to 124.992 um, 0.144 um from
the pin edge, and its M4 pad (0.046 um high) lies on the M4 track of
every pin level with a VSS rail. The two nets with the marker come from
such pins, as read from the routed databases:

========  ========================  ====================  ==========================
Revision  Net                       SRAM pin, y (um)      VSS stack M4 pad, y (um)
========  ========================  ====================  ==========================
A         ``bank_rdata[139]``       rd_out[11], 3.792     3.757 to 3.803
B         ``bank_rdata[182]``       rd_out[54], 16.176    16.177 to 16.223
========  ========================  ====================  ==========================

Such a pin cannot leave westward on its own track. Its route drops to
M3 at x = 125.109 um, the last column before the SRAM, and every M2 or
M4 turn from that column lies 13 nm from the SRAM's obstruction, where
18 nm are required. Of the other nine macro pin edges, eight lay 0.50 to
2.49 um from a strap pair, and the one at x = 162.576 um fell inside a
pair (figures from the strap and macro positions).

3. Fix
======

Commit 46f1d5a chose revision B's strap offset from the macro pin edges,
and commit e4af7d2 moved the same rule into ``pdn.tcl`` for both
revisions. The offset steps over one pitch in 0.048 um steps from
0.3 um, takes the one whose nearest pin edge is farthest from a strap
pair, and stops the stage if that is under 1 um or if a channel between
macros is left without a pair. It gave 4.092 um, with every pin edge at
least 1.132 um from a pair. The merged script gives revision B's grid
shape for shape as ``pdn_b.tcl`` did (60,124 supply shapes, same sums),
and revision A's new placement gives a scan-inserted netlist identical
to run w02's (same md5), so revision B's build, which started from that
netlist, stands.

4. Rebuilt stages
=================

Both slices were rebuilt from the grid stage. The placement did not
change with the grid: revision B's tree stage gave the same figures as
in run w02.

The stage figures of the rebuilt slices are given in the following table
(flow reports, slow corner, func mode; hold at the fast corner from the
tree stage on; the route row of revision B is read after extraction, at
the start of its ECO stage).

==================  ==================  ==================  ==================
Stage               A, run w03          B, run w02          B, run w03
==================  ==================  ==================  ==================
place, setup/hold   +7.3 / +7.5 ps      +8.7 / +7.6 ps      +8.7 / +7.6 ps
tree, setup/hold    +13.2 / +9.5 ps     +11.9 / +10.0 ps    +11.9 / +10.0 ps
global route        +26.9 / +6.7 ps     +27.6 / +10.0 ps    +26.3 / +10.0 ps
routing usage       41.67%, no overflow 44.03%, no overflow 43.95%, no overflow
route, markers      not routed          1                   0
route, extracted    not routed          -28.4 / +2.9 ps     +8.2 / -8.8 ps
route time          not routed          5,099 s             5,614 s
==================  ==================  ==================  ==================

Revision B's route on the new grid fell to 0 markers at its eighth pass::

   26164 4841 3774 113 35 13 13 0

   [INFO DRT-0267] cpu time = 14:05:15, elapsed time = 01:27:18, memory = 22049.47 (MB), peak = 26213.71 (MB)

Its extracted setup came out 36.6 ps better than run w02's. In w02 the
worst paths ran from ``u_slice_ctrl/grp_first_line`` to the SRAMs'
``ce_in``, through a BUFx2 that drove 32.1 fF with 160.9 ps of slew. Why
the same placement and tree routed so differently was not analysed.

5. Revision B's ECO stage
=========================

Revision B's ECO stage ran at commit 1effea0 with 12 threads
(``ECO_THREADS``). A first start at commit e4af7d2, without the marker
rounds of commit ac93d25, was stopped in its route so that the stage
would come from the present script. Both starts gave the same repair.

Extracted, the routed slice met setup at the slow corner (+8.2 ps) and
missed hold at the fast corner (-8.8 ps). The typical-corner clock check
found 12 clock pins over 57 ps, behind two drivers. One driver got a
faster flavor, and the SRAM clock buffer ``clock_balance18764`` was
sized from BUFx2 to BUFx5, which left setup at -20.1 ps::

   clock_balance18764 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L for 76.8 ps
   0 drivers swapped to a faster flavor, 7 cells to a slower one; 0 slew and 0 load misses left, setup -20.1 ps, hold -0.1 ps func and -0.1 ps flow, 0 route markers: repair and route follow

The repair resized 16 cells and added 10 buffers and 108 hold buffers.
It touched 272 nets, and 2,177 nets over new or changed cells were freed
for the route, which left 1,338,283 fixed shapes of 52,947 nearby nets.
The route of those 2,449 nets reached 0 markers at its tenth pass, so no
marker round ran::

   6209 1184 761 75 21 20 19 19 1 0
   step detailed route            2242 s
   75023 untouched wires attached again unchanged
   router violations 0

The stage's result, extracted, is given in the following table (flow
reports, func mode).

===========================  ==============  ==============
Figure                       route           ECO
===========================  ==============  ==============
setup, SS                    +8.2 ps         -0.7 ps (1 endpoint)
hold, FF                     -8.8 ps         +5.9 ps
clock pins over 60 ps, TT    12 over 57 ps   0
router markers               0               0
cell area                    9,755.6 um2     9,764.6 um2
===========================  ==============  ==============

The one failing endpoint is ``u_line_mem/above_delta[93]``, from
``u_slice_ctrl/grp_line_last`` (-0.7 ps, the next +4.4 ps). The ECO's
setup repair runs before the route of the touched nets and does not see
what that route costs. Commit b2703f0 adds a step after the route that
gives every cell of a path still under 0 a faster flavor, which keeps
every wire, and undoes a round that lowers hold under 0. Tried in a
session of its own on this ECO database and its SPEF, it swapped six
cells and took setup from -0.7 ps to +14.3 ps. That session read the
worst hold at -70.0 ps (SS) and -55.3 ps (FF), against the stage's own
+10.4 and +5.9 ps, so its constraints were not set up as the stage sets
them, which was not resolved. The swaps left those figures unchanged.
The step is not part of the database that was signed off below, since
the ECO stage was not run again.

6. Sign-off of revision B's slice
=================================

Revision B's final database (fill and GDS from the ECO stage above) was
signed off with the command below, from the build clone at commit
1effea0, at eight jobs, with an empty pending list::

   signoff run signoff/dscd_slice_b.toml -j 8 --record --out build/signoff/dscd_slice_b

The run ended with SIGNOFF FAIL, and its results are given in the
following table::

   SIGNOFF FAIL dscd_slice_b (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, goals, record

===========  =====================================================
Group        Result
===========  =====================================================
routing      FAIL, 709 markers of sign-off's router check
lvs          FAIL, 53 shorts
drc          FAIL, 11 spacing errors on M2 to M4 and V5
slack        FAIL, setup -0.7 ps at SS on 1 of 12,680 endpoints;
             hold +5.9 ps
clocks       FAIL, port skew 60.1 ps at SS (58.8 ps allowed); clock
             slew 58.6 ps at TT
electrical   FAIL, slew 334.3 ps at SS on 9 pins (320 ps allowed)
ir           PASS, 0.532% (3.72 mV)
others       PASS, 22 groups, gate-level runs, mutants and faults
             among them
===========  =====================================================

Its 27 figures were added to ``runs/signoff.csv`` as ``--record`` wrote
them in the build clone.

The tool's lines for the shorts and the port skew read::

   fail shorts: 53 shorts: net2350 to u_line_mem/_02269_, net17225 to net17353 to net17547 to net17802, net11502 to u_ich/u_cg_index/u_icg_part10_gclk to u_recon/_02658_ to u_recon/_02868_, net15190 to net2930 to u_line_mem/_00981_ to u_line_mem/_01110_, clknet_leaf_61_core_clk_regs to u_ich/g_index[2].above[17] and 48 more
   fail port_skew/func/SS/core_clk: 0.060091 ns (at most 0.0588), u_line_mem/write_half[81]$_DFF_P_/CLK at 0.3793, mean 0.3192; 1 of 253 port registers over

The ECO's route had 0 markers, while sign-off's router check of the same
database found 709, so the shorts and markers lie between its wires and
wires that it did not see. The fence of the ECO stage keeps the routed
nets clear of untouched wires by copying the shapes of untouched nets
near the touched nets' guides as fixed shapes. The nets that it also
frees for the route, over new or changed cells (2,177 here against 272
touched), were not counted in that nearness, so untouched wires near
them only were detached with nothing left in their place. In the final
database the net of each of the four short pairs read kept its guides
(it was routed) while the other had lost them (it was detached), for
example ``net2350`` (259 guides) against ``u_line_mem/_02269_`` (none).
Commit 5fa56db picks the keepouts in a second pass, from the guides of
the touched and the freed nets. On run w02's routed slice, with 20
touched and 72 freed nets, it copies 15,334 nets as fixed shapes where
the first pass copied 9,707. The DRC spacing errors lie where the
router worked (x from 212 to 249 um) and are taken to have the same
cause, which was not checked one by one. The slew misses were not
analysed. The ECO stage was not run again with either fix.

Each miss stands in ``signoff/pending`` with its figure and cause.

7. Not run
==========

Revision A's slice route on the new grid was started after revision B's
ECO and stopped after a few minutes, as it could not end before the work
was handed in. No top, view set, project check, flat timing or pin
comparison was built or run on the present scripts, and revision A's
slice has no sign-off run on them.

8. Picture
==========

``runs/w03_slice_b_final.png`` is revision B's final slice GDS of this
run, drawn by ``make DSCD_REVISION=B image-final-slice``
(``flow/gds_image.py``): logic cells in grey, the ten macros in orange
along the south edge, the rate buffer at the west end.
