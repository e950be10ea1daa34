.. ----------------------------------------------------------------------
.. s12_slice_gate_balance.rst
.. Slice with balanced stage gates, tree to final GDS
.. ----------------------------------------------------------------------

========================================================
s12: slice with balanced stage gates, to its final GDS
========================================================

The slice of commit 0b79640 (RTL of commit d8dad8e, as in run s11) was
built from synthesis at eight threads. Placement repeated run s11
exactly (72,929 cells, 9,314.9 um2, setup +11.5 ps), so the difference
below comes from the clock-tree stage alone.

1. Cause
========

Run s11 left -36.6 ps of setup on the qlevel paths into the first stage
of reconstruction. The path report of the first attempt of this run
showed that the capture side was not early but late, and that the launch
side carried four hold buffers::

   296.3 ^ u_rate_control/grp_qlevel_y[1]$_DFFE_PP_/CLK
   387.8 v hold11676/Y (BUFx2_ASAP7_75t_R)
   ...
   477.6 v hold19022/Y (BUFx2_ASAP7_75t_R)
  1380.5 ^ u_recon/u_cg_s1/u_icg/GCLK (ICGx2_ASAP7_75t_L)

The tree builder hangs each stage clock gate three buffers down the
tree and builds a subtree below it, so the reconstruction's first stage
(663 registers) arrived 93.6 ps after the mean of the ungated registers.
Hold repair then buffered the short paths into that stage at their
launch flop, which also lengthened the long paths. A new report of each
gate's mean arrival against the ungated mean (the stage's balance table)
gave the following offsets before any change, at the slow corner.

==================================  ==========
Gate                                Offset
==================================  ==========
``u_recon/u_cg_s1``                 +93.6 ps
``u_out/u_cg_head``                 +76.4 ps
``u_recon/u_cg_rec``                +75.2 ps
``u_pps_regs/g_range_gate[5]``      +27.6 ps
four VLD stage and record gates     -14.6 to -20.3 ps
==================================  ==========

2. Fix
======

The clock-tree stage now moves each gate that is late by more than
12 ps up the tree, to the net whose arrival best removes the offset,
and puts a BUFx2 ahead of each gate that is early by more than 12 ps.
One round moved four clock pins and added five buffers::

   u_recon/u_cg_s1/u_icg: 93.6 ps late, clock pin moved to clknet_0_core_clk (92.2 ps earlier)
   u_out/u_cg_head/u_icg: 76.4 ps late, clock pin moved to clknet_leaf_7_core_clk (76.0 ps earlier)
   balance round 2: ungated mean 290.8 ps, 0 gates changed

Every gate then lies within 18.7 ps of the ungated mean.

The first hold repair after the change stopped at -95.3 ps with a
warning (RSZ-0064). Its worst endpoints were scan enables, reached from
the scan_en port in the flow mode, where that port is free and misses
setup at its budget, so hold buffers could not be added on those paths.
Both sign-off modes hold scan_en by case analysis, so these paths are
never timed at sign-off. The flow mode now sets them false for hold
repair only, and a trial on the tree database then repaired every hold
path (5,192 buffers, hold +10.0 ps in the flow mode). The stages' own
constraint check now runs in func mode, since the false path leaves the
scan enables unconstrained in the flow mode, which the check rejects.

3. Results
==========

The figures are given in the following table (func mode, slow corner,
clock reconvergence pessimism removal on).

=================================  ==============  ==============
Figure                             s11             s12
=================================  ==============  ==============
setup WNS before repair            -97.8 ps        -94.5 ps
setup WNS after the stage          -36.6 ps        +12.8 ps
setup TNS after the stage          -145.4 ps       0.0 ps
hold WNS after the stage           -26.8 ps        +13.8 ps
hold buffers of the stage          not recorded    4,723
cell area after the stage          not recorded    10,305.8 um2
register arrival spread, slow      131.0 ps        120.7 ps
=================================  ==============  ==============

The worst setup path is now a PPS constant into the rate control's
candidates (+12.8 ps), and the qlevel paths have +18.2 ps.

4. Global route
===============

Global route used the per-layer capacity cuts of commit 0b79640 (M2
0.45, M3 0.35, M4 0.25, M5 and M6 0.15). M2's demand fell from 313,001
(run s03) to 249,865 and the difference went mostly to M4 to M6::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         378378   249865      66.04%       0 /  0 /  0
   M3         585885   305438      52.13%       0 /  0 /  0
   M4         542728   263247      48.50%       0 /  0 /  0
   M5         665203   131844      19.82%       0 /  0 /  0
   M6         498473   168880      33.88%       0 /  0 /  0

On global-route parasitics setup read -107.2 ps before repair and
-27.8 ps after it (TNS -88.3 ps), on line-memory window registers into
the reconstruction's first stage, with hold at +5.1 ps.

5. Detailed route and final database
====================================

The detailed route at eight threads converged in 22 passes and 6,636 s,
against run s03, which was stopped at about 9,000 markers after 2 hours
25 minutes::

   pass   0      1     2     3    4    5    6   7   8   9  10  11 ... 21
   marks  26541  5073  4571  423  217  162  150 77  76  56  52  30 ... 0

The last markers sat in one spot by the slice's west pins (x 5 to 8 um,
y 73 to 76 um), where the PPS registers meet the beat data pins. The
final stage added fill and streamed a GDS with no warning.

The final database was first reported at +160.1 ps of setup, which was
wrong: the stage report extracted the parasitics but never read them
into the timer. With the SPEF read back (commit 8f4c827) the slow corner
gives -34.8 ps of setup (TNS -111.7 ps, the same paths as at global
route) and +25.8 ps of hold, and the fast corner +11.3 ps of hold.

6. ECO stage
============

The ECO stage on the routed database repaired 15 slew violations, brought
setup from -46.8 ps to +0.1 ps (without clock reconvergence pessimism
removal) with five resized cells and one clone, and added 67 hold
buffers for +10.0 ps of hold, touching 186 nets. Its detailed route was
killed by the kernel for memory (31 GB) while both levels' sign-off runs
were running beside it. A second attempt, run alone at eight threads,
made the same repairs (the same 186 nets), but its detailed route went
from no marker at 20% of the first pass to 3,339,657 markers at its
end, with warnings around new nets such as net1182::

   Completing 20% with 0 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
   Completing 30% with 1298782 violations.
   Completing 100% with 3339657 violations.

It was stopped there and its cause was not found. No ECO database
exists, and the final database is the routed one.

7. Picture
==========

``s12_slice_final.png`` shows the slice's final GDS in the colours of
the top's picture (run t06), as ``make image-final-slice`` draws it with
``flow/gds_image.py`` from the same GDS that run g01 read. Logic
cells are dark grey and fill, decap and tap cells light grey. The orange
boxes along the south edge are the macro row, the rate buffer at the
west end and then the nine line memories, drawn from their LEF sizes
since the kit's SRAM models have no GDS. The white edge above each macro
is its halo, where no row was made. The logic is densest by the west
pins.

8. Not run or still open
========================

* The spread of the ungated registers alone is still 120.7 ps at the
  slow corner, which costs hold buffers on scan paths between
  neighbouring flops (most of the 4,723).
* The flow-mode report at the fast corner reads -16.3 ps of hold on the
  scan_en paths, which that report still times.
* Shift mode was not reported at this stage.
* The ECO stage's detailed route has to be made to work (second
  attempt above), and the final database, views and sign-off runs
  rebuilt after it.
