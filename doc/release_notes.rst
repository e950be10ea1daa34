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

Every level of both revisions has SIGNOFF PASS from one build folder,
and ``signoff run --release`` passed on every level of both revisions. Release 1.0 has
not been made. Release 1.0 is one ``make signoff`` from a clean
checkout that gives SIGNOFF PASS at every level of both revisions, with
the flat timing, the project's checks and the pin comparison passing,
within six hours on the build machine. No such run has ended: run w02
was stopped after the slices' routes, and run w07 after revision A's
placement, when the stage times of its build machine (about half as
fast as run w06's) put the whole run over six hours. Revision A was
then rebuilt by its own make targets in run w07 (commit 853ea5f), and
run w08 finished revision B in the same build folder; its top was built
again after a floorplan fix (commit 4a5694f). On that machine the
measured stage times add up to about seven and a half hours.

2. Sign-off verdicts
====================

The verdicts on record are given in the following table.

==========  ========  ================  ================================================
Level       Revision  Verdict           Run and commit
==========  ========  ================  ================================================
dscd_slice  A         SIGNOFF PASS      w07 (853ea5f); ``--release`` PASS in w08
dscd_top    A         SIGNOFF PASS      w07 (853ea5f); ``--release`` PASS in w08
dscd_slice  B         SIGNOFF PASS      w08 (853ea5f); ``--release`` PASS in w08
dscd_top    B         SIGNOFF PASS      w08 (4a5694f); ``--release`` PASS in w08
==========  ========  ================  ================================================

Revision A's slice reads setup +7.4 ps at SS, hold +3.5 ps at FF, clock
slew 58.1 ps at TT, port skew 37.4 ps and IR drop 0.532%; revision B's
slice setup +15.6 ps, hold +6.0 ps, clock slew 56.5 ps, port skew
45.0 ps and IR drop 0.532%. Revision A's top reads setup +129.1 ps at
SS, hold +3.2 ps at FF and IR drop 1.005%; revision B's top setup
+109.0 ps, hold +3.2 ps and IR drop 0.949%. The flat timing passes for
revision A and revision B. The project's checks and the pin comparison
pass on both revisions' final databases. The pending list
(``signoff/pending``) is empty.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. Run w07 built revision A's views and run w08 revision
B's, in the same build folder; ``make views`` on that folder then found
every view up to date (run w08, section 6).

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
``make signoff`` of both revisions within six  w07, w08
hours on the build machine (about seven and
a half hours at runs w07 and w08's stage
times); release 1.0 waits for it
the ECO's clock twin step drops the wires of   w06, w07
57 nets that the same session's swaps
touched (setup +19.2 to +7.4 ps on revision A)
setup lost from global route to the routed    w02, w03, w08
slice (56 ps on revision B in w02, 18 ps on
the new grid in w03 and w08)
register spread of the slice at SS by the      w07, w08
project's clock report: 71.3 ps (A), 78.8 ps
(B), about 50 ps asked
two SRAMs 112.7 ps late behind one balance     w02
buffer (revision A)
four surviving mutants, found not catchable    m03, m04, m05
within the interface
=============================================  ==========================
