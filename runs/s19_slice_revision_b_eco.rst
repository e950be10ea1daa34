.. ----------------------------------------------------------------------
.. s19_slice_revision_b_eco.rst
.. ECO stage of revision B's slice and its clock slew
.. ----------------------------------------------------------------------

===================================================
s19: revision B's slice through the ECO stage
===================================================

Run s19 took revision B's routed slice of run s17 (0 router markers,
setup +8.1 ps at SS, hold -3.3 ps at FF, extracted) through the ECO and
final stages again. The aim was a final database with no marker, hold
met without new wires, and the clock slew limit of 60 ps at TT met. The
routed database was taken as built (``make -o``) in every attempt, so
placement, tree and route are those of run s17. The databases of this
run were lost when the build machine was replaced, and the figures below
come from the stage logs read during the run.

1. Hold without a route
=======================

Run s17's ECO added 147 hold buffers and its route of the touched nets
left two shorts against the fixed wires of untouched nets. Two further
tries with more route passes did not converge. With commit 03531d3 the
first pass again left two shorts (``pps_data[116]`` against a clock net
and against a hold buffer's net), and the second pass started at about
18,000 markers. With the router's guide flags of commit 8ecc76a the
second pass still stood at 22,149 markers for 721 nets in its first
iteration, and the extra passes were taken out again. Their cause was
not found.

Commit e3f81bd meets a hold miss first by giving the cell with the most
setup slack on the failing path (or its launching register) a slower
flavor. A swap keeps the footprint and every wire, so nothing is routed.
A first version crashed, because the slack query freed the path objects
that the loop still held, and the loop now copies the figures it needs
before the next query. Six swaps then took hold at FF from -3.3 to
+0.3 ps, with setup at +8.1 ps at SS and no net rerouted.

2. Clock slew at TT
===================

The stage's typical-corner clock check (run s18) found the worst pin at
139.1 ps, ``u_line_mem/g_bank[1].g_lane[1].u_sram/u_ram/clk``. Giving
its driver a faster flavor brought it to 130.2 ps, still over the limit
of 60 ps, and it was the only pin left over the limit.

The pin hangs alone on ``clock_balance18764``, a BUFx2 that the tree
stage placed at (86.7, 0.5) um on the macro row's south edge, with 60 um
of wire back to its driver ``clkbuf_2_0_0``. The buffer is one of the
tree stage's balance delays, which bring the SRAM clock pins level with
the registers. Its input arrives slowly over that wire, and its small
drive gives the slow edge at the pin.

Two edits were tried by hand in a copy of the routed database. Their
Tcl was not committed and was lost with the machine, so they are not
part of the flow. Each was routed incrementally and read with the same
extraction and TT check.

=====================================  ===========  =========  =========  ===========
Attempt                                Worst slew   Setup SS   Hold FF    Markers
=====================================  ===========  =========  =========  ===========
ECO stage, faster flavor (e3f81bd)     130.2 ps     +8.1 ps    +0.3 ps    0
BUFx12 in the buffer's place           91.6 ps      not read   -0.5 ps    0 (17 nets)
BUFx12 beside the pin, hold swaps      60.0 ps      -34.0 ps   met        0
=====================================  ===========  =========  =========  ===========

The last edit met the slew but took the buffer's delay out of the
SRAM's clock, which then came 97 ps early, and the SRAM's read path
missed setup. The row ``dscd_slice_b:clocks`` in the pending list kept
the first figure.

The cause lies in the tree stage. Its leaf balance puts the buffer
ahead of an early leaf's own sinks at their centre, and it took each
sink's place as its instance's origin. For a line-memory SRAM that is
the macro's south-west corner, about 42 um from its clock pin, so the
SRAM hung alone on a BUFx2 at the macro row's edge, whose input came
from a tree buffer 61 um away once the balance rounds had ended.
The rebuild of revision A's tree at commit 3ec0c52 showed the same for
three of its SRAMs (inputs 18 to 92 um away). Commit cf9a7aa counts a
macro at its clock pin. In the tree stage of the next rebuild, revision
B's pin hangs on a BUFx2 0.5 um from it (run w02).

3. Results
==========

The figures of the stage's database before and after are given in the
following table (flow reports, extracted, func mode).

====================================  ===========  ===========
Figure                                s17          s19
====================================  ===========  ===========
setup, SS                             +8.1 ps      +8.1 ps
hold, FF                              -3.3 ps      +0.3 ps
router markers                        0            0
cells added                           0            0
cells swapped                         0            6 and the driver
worst clock pin slew, TT              139.1 ps     130.2 ps
====================================  ===========  ===========

Revision B's slice views were written from this final database, and a
sign-off run of the slice was started, but the machine was replaced
before it ended, and no report of it is kept.
