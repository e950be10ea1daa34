.. ----------------------------------------------------------------------
.. release_notes.rst
.. Release state of both revisions
.. ----------------------------------------------------------------------

==================================
Datolite-DSCD release notes
==================================

1. State
========

Datolite-DSCD comes in two revisions with the same netlist and ports.
Revision A is the full block, 302.400 x 188.730 um. Revision B cedes a
strip of 9.450 um along the north edge, 302.400 x 179.280 um, and keeps
every west, south and east pin where revision A has it.

Release 1.0 has not been made, and the design is not signed off as a
whole. Release 1.0 is one ``make signoff`` from a clean checkout that
gives SIGNOFF PASS at every level of both revisions, with the flat
timing, the project's checks and the pin comparison passing, within six
hours on the build machine. No such run has ended: run w02 was stopped
after the slices' routes, and run w07 after revision A's placement,
when the stage times of its build machine (about half as fast as run
w06's) put the whole run at about seven hours. Revision A was then
rebuilt by its own make targets in run w07.

2. Sign-off verdicts
====================

The verdicts on record are given in the following table.

==========  ========  ================  ================================================
Level       Revision  Verdict           Run and commit
==========  ========  ================  ================================================
dscd_slice  A         SIGNOFF PASS      w06 (3497c90) and w07 (853ea5f), same figures
dscd_top    A         SIGNOFF PASS      w06 (09ba137) and w07 (853ea5f), same figures
dscd_slice  B         SIGNOFF PASS      w06 (3497c90)
dscd_top    B         no run            last built in t12, on older slice views
==========  ========  ================  ================================================

Revision A's slice reads setup +7.4 ps at SS, hold +3.5 ps at FF, clock
slew 58.1 ps at TT, port skew 37.4 ps and IR drop 0.532%; revision B's
slice setup +15.6 ps, hold +6.0 ps, clock slew 56.5 ps and port skew
45.0 ps. Revision A's top reads setup +129.1 ps at SS, hold +3.2 ps at FF and IR drop 1.005%. The pending list (``signoff/pending``) is empty.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. Run w07 built revision A's views with the present
scripts; revision B's views of the present scripts have not been built.

==============================  ==========================================
File                            Contents
==============================  ==========================================
``dscd_top.gds``                layout, both slices merged
``dscd_top.lef``                abstract, M7 obstructed only over the
                                block's own shapes
``dscd_top_slow.lib``           timing model, SS 0.63 V 100 C
``dscd_top_typical.lib``        timing model, TT 0.7 V 25 C
``dscd_top_fast.lib``           timing model, FF 0.77 V 0 C
``dscd_top.v``                  netlist of the final database
``dscd_top_slow.spef``          parasitics of the final extraction (one
                                set of rules, copied for each corner)
``dscd_top.func.sdc``           constraints, function mode
``dscd_top.shift.sdc``          constraints, scan shift mode
``dscd_top.pins.txt``           pin table: name, layer, edge and centre
==============================  ==========================================

The kit's SRAM models have one typical view, so every figure of the
slow and fast views that includes a memory access is an estimate.

4. Known open items
===================

The items that stand between the repository and release 1.0 are listed
in the following table, with the run that found each.

=============================================  ==========================
Item                                           Run
=============================================  ==========================
``make signoff`` of both revisions within six  w07
hours on the build machine (about seven
hours at run w07's stage times)
revision B's top, its sign-off and checks,     w06, w07
the pin comparison and ``signoff --release``
the ECO's clock twin step drops the wires of   w06, w07
57 nets that the same session's swaps
touched (setup +19.2 to +7.4 ps on revision A)
setup lost from global route to the routed    w02, w03
slice (56 ps on revision B, 18 ps on the new
grid)
register spread of the slice, 71.3 ps at SS    w02, w07
by the project's clock report (about 50 ps
asked)
two SRAMs 112.7 ps late behind one balance     w02
buffer (revision A)
four surviving mutants, found not catchable    m03, m04, m05
within the interface
=============================================  ==========================
