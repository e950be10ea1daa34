.. ----------------------------------------------------------------------
.. w02_release_rebuild.rst
.. Rebuild of both revisions from a clean checkout
.. ----------------------------------------------------------------------

=====================================================
w02: rebuild of both revisions from a clean checkout
=====================================================

Run w02 was meant to be release 1.0: ``make signoff`` on a clean clone
of the repository, with an empty build folder, building every level of
both revisions and signing each off. The build machine had been
replaced, so nothing of the earlier runs was at hand. The run found
faults in the schedule of ``make signoff`` and in the slice's clock
tree, and it ended with revision B's slice routed and revision A's at
global route. No level was signed off by it.

1. Schedule
===========

A serial ``make signoff`` (slice A, top A, slice B, top B, then four
sign-off runs) would take about eight hours. Commit b3cf418 moved the
schedule into ``flow/signoff_all.sh``: revision B's slice starts once
revision A's scan-inserted netlist exists and builds beside revision A,
the slices' detailed routes take a lock so that one router (about
26 GB) runs at a time (the ECO stage too, since b6cddda), and each slice's sign-off run ends before its top's,
whose levels check reads it. The route stage runs at 12 threads
(``ROUTE_THREADS``), the other stages at eight, the top at four and the
sign-off runs at three jobs.

The run was started four times in one clone, which began empty and was
pulled to each new commit. Stages whose inputs had not changed were kept
by their content stamps, so the later starts reused the earlier ones' synthesis (commit b3cf418) and
floorplan, scan, power grid and placement (commit 3ec0c52).

==========  ========  =================================================
Start       Commit    Stopped because
==========  ========  =================================================
09:43       b3cf418   the slice views were picked when make started, so
                      a clean run would have built the top on views of
                      the placed slice (fixed in 3ec0c52)
09:51       3ec0c52   three SRAMs of A and one of B hung alone on BUFx2
                      balance buffers 42 um from their clock pins
                      (fixed in cf9a7aa, section 2)
10:39       1acfb83   the route's thread count reached the stages before
                      it (fixed in 37241fb)
10:40       37241fb   the ECO stage met an SRAM clock pin at 76.8 ps of
                      TT slew behind a BUFx2 (section 3); the schedule
                      was stopped at 13:00 during B's ECO, and A's route,
                      left running, was killed at 13:55 (section 3)
==========  ========  =================================================

Placement came out bit-identical to that of the earlier machine (md5 of
``place.odb``), so the flow repeats at a fixed thread count.

2. SRAM clock pins in the leaf balance
======================================

The leaf balance of the tree stage puts a BUFx2 ahead of an early leaf,
and for a leaf that also drives tree buffers or gates it puts the BUFx2
ahead of the leaf's own sinks, at their centre. It took each sink's
place as its instance's origin, which for a line-memory SRAM is the
macro's south-west corner, about 42 um from its clock pin on the west
edge. The rebuild at commit 3ec0c52 showed the following clock drivers
of SRAM clock pins after the tree stage (read from ``cts.odb``)::

   u_line_mem/g_bank[0].g_lane[2] .../clock_balance13347 BUFx2 loads 1 pin 42.4 um  input from clkbuf_2_1_0_core_clk 92.1 um
   u_line_mem/g_bank[1].g_lane[0] .../clock_balance13348 BUFx2 loads 1 pin 41.8 um  input from .../clock_balance13603 34.0 um
   u_line_mem/g_bank[1].g_lane[1] .../clock_balance13349 BUFx2 loads 1 pin 42.1 um  input from clkbuf_2_0_0_core_clk 59.8 um
   (revision B) u_line_mem/g_bank[1].g_lane[1] clock_balance18764 BUFx2 loads 1 pin 42.1 um  input from clkbuf_2_0_0_core_clk 61.3 um

Revision B's is the pin of run s19 (130.2 ps at TT). Commit cf9a7aa
counts a macro at its clock pin. The tree stage's figures before and
after are given in the following table (``cts.clock.txt`` and the
stage log, slow corner unless marked).

====================================  ===========  ===========  ===========  ===========
Figure                                A, 3ec0c52   A, cf9a7aa   B, 3ec0c52   B, cf9a7aa
====================================  ===========  ===========  ===========  ===========
balance buffers / leaf moves          405 / 46     290 / 3      not read     185 / 5
hold buffers                          2,300        2,427        not read     2,122
setup / hold after the tree           +11.8/+9.6   +13.2/+9.5   +12.6/+9.6   +11.9/+10.0
register spread, SS / FF              50.7 / 32.4  40.3 / 26.3  46.4 / 36.0  43.9 / 37.4
SRAM clock spread, SS                 22.8         124.5        29.6         34.3
SRAM pin to its driver                42 um (3)    0.3-2.2 um   42.1 um      0.5 um
====================================  ===========  ===========  ===========  ===========

Revision A's SRAM spread rose to 124.5 ps because one balance buffer,
``u_line_mem/clock_balance13633``, drives the clock pins of two SRAMs
(``g_bank[2].g_lane[1]`` and ``g_lane[2]``, 50 fF) and brings them
112.7 ps after the mean in the stage's balance table. The eighth and
last round still changed four leaves. Why the rounds left this one late
was not analysed in this run.

3. Balance buffers that drive an SRAM clock pin
===============================================

Revision B's slice reached its ECO stage at 12:44 with one router
marker (M2 spacing at an SRAM pin, net ``u_line_mem/bank_rdata[182]``)
and, on its own extraction, setup at -28.4 ps (SS) and hold at +2.9 ps
(FF). The stage's typical-corner check read 14 clock pins over 57 ps on
three drivers (``eco.clock_slew_before.rpt``)::

   u_slice_ctrl/grp_at_edge$_DFFE_PP_/CLK                62.1  clkbuf_leaf_70_core_clk_regs BUFx12_ASAP7_75t_L
   u_line_mem/g_bank[1].g_lane[1].u_sram/u_ram/clk       76.8  clock_balance18764 BUFx2_ASAP7_75t_L
   u_rate_buffer/u_sram/u_regfile/wclk                   58.1  clkbuf_leaf_73_core_clk_regs BUFx12_ASAP7_75t_L

The SRAM pin is now half a micron from its buffer, but a BUFx2 driving
the 25 fF of an SRAM clock pin gives 76.8 ps at TT whatever the wire,
and a faster flavor gains 6 to 8%. Commit b6cddda sizes such a driver
up instead (BUFx2 to BUFx5 here) and routes its nets with the repair's.
That ECO was run by hand at four threads on a copy of the routed
database, at 13:00. The stage sized ``clock_balance18764`` from BUFx2 to BUFx5 and swapped
the two BUFx12 leaves to SLVT. With the sized buffer the SRAM's clock
came earlier, setup read -42.5 ps before repair, and the repair added
11 slew buffers and 132 hold buffers and resized 18 cells, touching 333
nets, with 2,653 more over new or changed cells::

   clock_balance18764 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L for 76.8 ps
   2 clock drivers swapped to a faster flavor, 1 sized up
   333 nets touched by the repair (0 of them left without wires by it), 159 cells new, moved or resized

Its route of those nets at four threads ended its passes with 6,326,
1,216, 936, 54, 14, 13, 13 and then six times 5 markers, and was still
running at 15:01, when this record was written, with a limit of 30
passes. So the sized
buffer meets the cause, but the repair that follows it brings the
ECO's route back to the markers of runs s17 and s19, and no final
database came of it. A smaller repair (the hold margin, or sizing
without the repair's full route) was not tried.

While it ran, its router held 24 GB beside revision A's route, and at
13:55 the kernel killed A's route for lack of memory::

   Out of memory: Killed process 25580 (openroad.bin) total-vm:27980180kB, anon-rss:27270512kB

The ECO stage now takes the route lock as well (b6cddda).

4. Stage figures
================

The figures of both slices are given in the following table (the
flow's own reports, func mode; setup at SS, hold at SS before the route
and at FF after it; the routed row is extracted).

=================================  ================  ================
Figure                             Revision A        Revision B
=================================  ================  ================
placement setup / hold             +7.3 / +7.5 ps    +8.7 / +7.6 ps
cells / area after placement       73,903 / 9,424.8  73,379 / 9,391.6
tree setup / hold                  +13.2 / +9.5 ps   +11.9 / +10.0 ps
global route before repair         -21.6 / -13.2 ps  -56.6 / -17.3 ps
global route after repair          +26.6 / +7.7 ps   +27.6 / +10.0 ps
global route usage, overflow       41.65%, 0         44.03%, 0
register spread at global route    41.6 ps           67.5 ps
router markers                     killed            1
routed setup / hold                not reached       -28.4 / +2.9 ps
=================================  ================  ================

Revision B lost 56 ps of setup from global route to the extracted
route, on paths into the SRAMs' ``ce_in``, and its register spread rose
from 43.9 ps after the tree to 67.5 ps at global route. Neither was
analysed further in this run.

The stage wall times are given in the following table, in seconds
(``*.time``). Revision A's placement ran beside a CI run, and every
stage from the tree on ran beside the other revision's.

==========  ========  ========
Stage       A         B
==========  ========  ========
synth       456.2     (A's)
floorplan   23.3      14.3
scan        17.4      (A's)
pdn         63.5      63.6
place       1,308.9   409.4
cts         1,025.6   812.6
grt         1,543.1   1,458.3
route       killed    5,099.5
==========  ========  ========

The route at 12 threads took 85 minutes for revision B, against 77 at
eight threads for the same slice in run s17, with the other slice's
global route beside it for its first minutes. Its peak was 27.2 GB.

5. What was not run
===================

Revision A's slice stopped at global route, when its route was killed.
Neither slice reached its final stage, so no GDS, view or top of the
present scripts exists, and no sign-off run, project check, flat timing
or pin comparison was run on them. ``signoff run --release`` was not
run. The wall time of a whole ``make signoff`` is therefore not known.
From the stage times above, the two routes one after the other and the
ECO stages under the same lock put it above five hours on this machine.

The second start's placement ran beside a CI run of commit 3ec0c52
(``.ci/run`` at three threads a job), which passed in 16 minutes. A CI
run of commit 92374b7 passed in 23 minutes beside both slices' global
routes, and one of commit ccc7848 in 21 minutes beside the ECO run.
