.. ----------------------------------------------------------------------
.. s14_slice_clock_tree.rst
.. Slice clock tree from the gate placement
.. ----------------------------------------------------------------------

==============================================
s14: slice clock tree from the gate placement
==============================================

The slice of commit 8f57127 (RTL of commit d8dad8e, unchanged since run
s11) was built from the floorplan to its final GDS at eight threads. It
is the first build with the clock tree of the specification's section
2.4, the fitted wire model and the M6 tie band.

1. Cause
========

Run s12 missed setup by 34.8 ps at the slow corner on the line-memory
window into the reconstruction's first stage. Its worst path shows that
the miss was skew, not logic. The launch register sat behind the
window's gate, three tree levels and two of the tree builder's delay
buffers, and the capture register behind the first stage's gate, which
the balancing of run s12 had moved up to the root::

   416.1 ^ clkbuf_leaf_11_u_line_mem/clk_window/Y      launch (above_delta[4])
   246.4 ^ u_line_mem/delaybuf_2_core_clk/Y
  1421.0 ^ u_recon/g_comp[0].s1_k1b[13]$_DFF_P_/CLK     capture, 245.0 ps after the edge
  -34.8    slack (VIOLATED)

The launch clock came 172 ps after the capture clock on a path with
990 ps of logic. The delay buffers that the stage meant to remove were
those whose names begin with ``delaybuf_``, but the builder names them
after the module (``u_line_mem/delaybuf_2_core_clk``), so the ones
inside modules were kept. The ungated registers alone spread by 120.7 ps
and all registers by 151 ps.

2. Fix
======

The stage now builds the tree from the placement of the registers and
the 44 stage clock gates:

* Each gate whose registers number more than 24, or spread over more
  than 16 um, is split into parts with the same enables, by halving its
  registers along the longer side of their spread. Each part is an ICGx4
  placed at the centre of its registers (314 parts were added). The
  enables are then buffered for their new fanout.
* The tree is built on the root net alone, so every part is one sink and
  drives its registers directly. The builder inserted no delay buffer.
* Every leaf net is then compared with the mean arrival of all sinks at
  the slow corner, in rounds. An early leaf gets a BUFx2 ahead of its
  clock input, and a late one moves its input up the tree. Eight rounds
  added 323 buffers and 22 moves, and left every leaf within -13.1 and
  +20.6 ps of the mean.

On the placement of run s12 a first trial without the span limit left a
part of 23 registers spread over 112 um, with 95 ps of clock slew at TT.
The span limit of 16 um came from that case.

The placement stage's wire model was fitted to the extraction of the
routed slice of run s12. Over a sample of 3,347 signal nets of 2 to 12
pins, the extracted wire capacitance was 17.7% above the placement
estimate (21.3% on the longest fifth, 8.6% below it on the shortest
fifth), so the signal wire capacitance went from 0.173 to 0.208 fF/um.
The resistance of 34.3 ohm/um is the layer mix of that route (M2 to M6,
by the global router's demand) times the same detour. Global route
repairs setup to +20 ps and slew with a 20% margin.

3. Clock tree
=============

The clock report of each stage gives the registers' arrivals in the
following table (func mode, extracted parasitics for the final row).

==========================  ==========  ==========  ==========  ==========
Stage                       Mean, SS    Spread, SS  Mean, FF    Spread, FF
==========================  ==========  ==========  ==========  ==========
s12, routed and extracted   321.1 ps    151.0 ps    204.6 ps    103.3 ps
s14, tree stage             315.2 ps    35.0 ps     193.9 ps    25.1 ps
s14, global route           331.2 ps    49.0 ps     204.8 ps    34.0 ps
==========================  ==========  ==========  ==========  ==========

The hold repair of the tree stage found 5,701 endpoints and added 9,391
buffers (run s12: 4,723), 5,097 of them ending on scan inputs. It ran
without clock reconvergence pessimism removal, which then derates the
whole clock path of both registers. A separate session on the same tree
database with the removal on found 1,306 endpoints and added 2,292
buffers in 326 s at three threads, so commit b6bf45b repairs hold with
it on. That change was not in this run.

The SRAM clock pins hang on leaf buffers that drive registers and arrive
with the registers (spread 27.0 ps at SS at global route).

One net went wrong. A late leaf moved its clock input onto a net between
two balance buffers of another leaf, so one BUFx2 drove four gate parts
37 um apart, with 75 ps of slew at TT on the placement estimate (4 clock
pins over the 60 ps limit). Commit 3e0f0c1 keeps such moves on nets of
the built tree. That change was not in this run either.

4. Global and detailed route
============================

Global route had no overflow (42.4% of the capacity, as in run s12),
with M6 blocked from 0 to 0.909 um along the south edge for the top's
supply tie. Its repair took setup from -94.3 ps (adv into the window's
above_delta registers) to +20.1 ps without clock reconvergence pessimism
removal, and added 216 hold buffers.

The detailed route at eight threads ran its 30 passes in 4,687 s and
ended with one marker, an M2 spacing between a line-memory macro and
its read data net (u_line_mem/bank_rdata[184] at x 125.12 um, y 32.00
um). The macros' GDS is empty in this kit, so the stream holds no shape
for that marker to break::

   pass   0      1     2     3    4    5    6   7   8   9 ... 29
   marks  26052  5156  4565  456  251  143  74  14  12  3 ... 1

The peak memory was 26.2 GB.

5. Timing at each stage
=======================

The worst setup slack of each stage at the slow corner is given in the
following table (func mode, with clock reconvergence pessimism removal).
The placement and tree figures rest on the stage's wire model, the
global route figures on its guides and the last row on extracted
parasitics.

=================================  ==============  ==============
Stage                              s12             s14
=================================  ==============  ==============
placement                          +11.5 ps        +7.3 ps
tree, before repair                -94.5 ps        -26.1 ps
tree, after repair                 +12.8 ps        +13.7 ps
global route, before repair        -107.2 ps       -94.3 ps
global route, after repair         -27.8 ps        +14.5 ps
routed and extracted               -34.8 ps        +10.8 ps
routed and extracted, hold FF      +11.3 ps        +2.4 ps
=================================  ==============  ==============

The placement estimate was 46.3 ps above the extracted slack in run s12
and 3.5 ps below it in this run. The cell area grew from 9,424.8 um2
after placement to 10,358.3 um2 after global route (73,903 cells after
placement).

6. Final stage and sign-off
===========================

The final stage filled the routed database and streamed the GDS. Its
first timing views stopped on their own SPEF check::

   [WARNING STA-1652] build/dscd_slice/views/dscd_slice_slow.spef line 277229, pin clock_balance13650:10 not found.

The balance step had named 252 nets after their buffers
(``insert_buffer -net_name clock_balance``), and a SPEF node name cannot
tell a net from an instance of that name, so those clock nets went
without parasitics. The final stage now renames such nets, and the tree
stage names them apart (commit 2c15886). After that the extracted slice
read +10.8 ps of setup and +20.8 ps of hold at SS, and +2.4 ps of hold at
FF. Run g02 gives the sign-off figures. Setup, hold, port skew (40.8 ps
against 58.8) and IR drop (0.47%) pass. Open are the clock slew at TT
(62.0 ps on 5 pins against 60), 14 scan enable pins of the split gates
at 0.372 ns (0.32 allowed), and the router's one marker.

Extracted, the registers spread by 68.9 ps at SS and 46.5 ps at FF,
against 35.0 and 25.1 ps at the tree stage. The target of about 50 ps
at SS is met on placement and global-route parasitics but not once
extracted. The cause was not looked into in this run.

The 14 slow scan enable pins belong to parts of u_line_mem/u_cg_half.
Global route repaired slew in func mode, where scan_en is held at 0, so
its nets were taken as constant and left alone. Commit 7700898 repairs
slew in the flow mode. It was not run.

7. Not run
==========

The ECO stage was not run on this database. A make run that was meant
to redo only the final stage was given ``-o build/dscd_slice/route.odb``
with a relative path, which make did not match to its own absolute
target, so it rebuilt the slice from the floorplan. It was stopped in
its tree stage, after it had overwritten place.odb and cts.tree.odb with
a placement of the same inputs. cts.odb, grt.odb and route.odb of this
run were not touched. ``-o`` needs the absolute path of the target.

8. Picture
==========

``runs/s14_slice_final.png`` is drawn from this run's final GDS by
``make image-final-slice``: cells in grey, the SRAM row in orange along
the south edge.
