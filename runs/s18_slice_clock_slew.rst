.. ----------------------------------------------------------------------
.. s18_slice_clock_slew.rst
.. Clock slew at TT met by the slice's ECO stage
.. ----------------------------------------------------------------------

===============================================
s18: clock slew at TT met in the ECO stage
===============================================

Sign-off run g03 found the slice's clock slew over its limit at the
typical corner on two pins, with every other check of the slice passing::

   slew/func/TT  fail  62.004 ps (at most 60), u_slice_ctrl/grp_pos[0]$_DFFE_PP_/CLK; 2 of 5801 pins over

Run s18 repeated the ECO and final stages of run s15 on the same routed
database (``route.odb`` of run s15, taken as built with ``make -o``),
with the ECO stage of commit 03531d3. No RTL, placement, tree or route
changed.

1. Cause
========

Both pins hang on ``clkbuf_leaf_72_core_clk_regs``, an LVT BUFx12 leaf
that drives seven registers, one load cell and two line-memory clock
pins of 25 fF each. The net carries 63 fF, and the register of
``grp_pos[0]`` sits 23 um west of the buffer, at the far end of the
net's wire. The ECO stage timed only the slow and fast corners, where
the Liberty limit on the clock is far off, so nothing in the flow read
the typical-corner slew that sign-off limits.

2. Fix
======

The ECO stage now reads every clock pin's slew at TT in an OpenROAD
session of its own (``flow/clock_slew.tcl``), on the routed database and
the stage's own extraction. The script walks the clock network from the
clock port through every cell whose output carries the clock, and takes
the pins where it ends, 5,884 in the slice (sign-off counts 5,801 and
leaves out the 83 load cells). A pin within 3 ps of the 60 ps limit
(``clock_slew_margin``) gives its driver a faster flavor, which keeps
the cell's footprint and every wire. The stage reads the slews again on
the database that it writes and reports what is left.

On run s15's routed slice the first reading agreed with sign-off (62.0
and 60.8 ps over the limit) and found ten pins over 57 ps on two
leaves::

   10 of 5884 clock pins over 57.0 ps at TT, worst 62.0 ps
   2 clock drivers swapped to a faster flavor
   3 drivers swapped to a faster flavor; 0 slew and 0 load misses left, setup 16.5 ps, hold 4.9 ps func and 4.9 ps flow, 0 route markers: no repair or route needed
   0 of 5884 clock pins over 60.0 ps at TT, worst 57.3 ps

The second leaf (``clkbuf_leaf_88_core_clk``) drives two SRAM clock pins
and the three late gate parts of the line memory
(``u_cg_half/u_icg_part8``, ``9`` and ``12``). Its swap to SLVT brought
those parts earlier, and the register spread fell with it.

3. Results
==========

The stage's figures before and after are given in the following table
(flow reports on the extracted routed slice, func mode).

====================================  ===========  ===========
Figure                                s15          s18
====================================  ===========  ===========
worst clock pin slew, TT              62.0 ps      57.3 ps
clock pins over 60 ps, TT             2            0
setup, SS                             +16.5 ps     +16.5 ps
hold, FF                              +4.0 ps      +4.9 ps
register spread, SS                   76.9 ps      67.0 ps
register spread, FF                   53.2 ps      50.4 ps
SRAM clock pin spread, SS             26.7 ps      21.9 ps
cells swapped to a faster flavor      3            5
nets rerouted                         0            0
====================================  ===========  ===========

The ECO stage took 390 s at eight threads (``eco.time``), of which 276 s
went to loading, extraction and the swaps, and the final stage with its
GDS and reports about 6 minutes more.

The register spread is still above the 50 ps that the tree was meant to
reach at SS. The rest of it comes from the tree stage, which ran before
commit a665257 in run s15, and a rebuild of the slice from that stage
was not run here.

4. Not checked here
===================

The ECO's second and third route passes, which reroute the nets of the
markers that a route leaves, did not run, because this slice needed no
route. Revision B's ECO (run s19) is their first use.
