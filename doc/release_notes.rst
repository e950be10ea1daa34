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

No level of the present RTL is signed off. The slice engine's RTL was
repaired after run w09 (commits 4badb47 to 0e3860d, record of run w10),
and only revision A's slice has been built from it, through its ECO stage. On
the RTL before the repair (commit b655fee), every level of both
revisions had SIGNOFF PASS from one build folder, and ``signoff run
--release`` passed on every level of both revisions on run w08's
databases. The verdicts below are those of that RTL. Release 1.0 has
not been made. Release 1.0 is
one ``make signoff`` from a clean checkout that gives SIGNOFF PASS at
every level of both revisions, with the flat timing, the project's
checks and the pin comparison passing, within six hours on the build
machine. No such run has ended: run w02 was stopped after the slices'
routes, and run w07 after revision A's placement, when the stage times
of its build machine (about half as fast as run w06's) put the whole
run over six hours. Revision A was then rebuilt by its own make targets
in run w07 (commit 853ea5f), run w08 finished revision B in the same
build folder (its top after a floorplan fix, commit 4a5694f), and run
w09 ran both slices' ECO stages and every stage after them again with
the ECO's clock twins made before its route (commit b655fee). Revision
B's ECO gave the same database as in run w08, so its slice kept run
w08's final database and views. On that machine the measured times,
arranged as ``make signoff`` of commit 9a95fb8 runs them, add up to
about eight hours.

2. Sign-off verdicts
====================

The verdicts on record, all on the RTL before the repair, are given in
the following table.

==========  ========  ================  ================================================
Level       Revision  Verdict           Run and commit
==========  ========  ================  ================================================
dscd_slice  A         SIGNOFF PASS      w09 (b655fee); ``--release`` PASS in w08 on w07's
                                        database, not run on w09's
dscd_top    A         SIGNOFF PASS      w09 (b655fee); ``--release`` PASS in w08 on w07's
                                        database, not run on w09's
dscd_slice  B         SIGNOFF PASS      w09 (b655fee), same database as w08;
                                        ``--release`` PASS in w08
dscd_top    B         SIGNOFF PASS      w09 (b655fee); ``--release`` PASS in w08 on w08's
                                        database, not run on w09's
==========  ========  ================  ================================================

Revision A's slice reads setup +9.6 ps at SS, hold +2.7 ps at FF, clock
slew 49.6 ps at TT, port skew 34.2 ps and IR drop 0.532%; revision B's
slice setup +15.6 ps, hold +6.0 ps, clock slew 56.5 ps, port skew
45.0 ps and IR drop 0.532%. Revision A's top reads setup +133.8 ps at
SS, hold +1.7 ps at FF and IR drop 1.005%; revision B's top setup
+131.0 ps, hold +4.3 ps and IR drop 0.949%. The flat timing passes for
revision A and revision B. The project's checks and the pin comparison
pass on both revisions' final databases (all run w09). The pending list
(``signoff/pending``) is empty.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. Run w08 built revision B's slice views, and run w09
revision A's slice views and both tops' views, in the same build
folder. ``make views`` on that folder found every view up to date in run
w08; it was not run again after run w09.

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
``make signoff`` of both revisions within six  w07, w08, w09
hours on the build machine (about eight
hours at the measured times, with the
router's stages 4.8 hours one after the
other); release 1.0 waits for it
a sign-off run beside a slice ECO brings the   w09
free memory near zero; the schedule now
keeps them apart
revision A's ECO needs a marker round for      w07, w09
markers in one corner at the west edge
(1,621 s in w09)
setup lost from global route to the routed     w02, w03, w08
slice (56 ps on revision B in w02, 18 ps on
the new grid in w03 and w08)
register spread of the slice at SS by the      w08, w09
project's clock report: 64.4 ps (A), 78.8 ps
(B), about 50 ps asked
two SRAMs 112.7 ps late behind one balance     w02
buffer (revision A)
four surviving mutants, found not catchable    m03, m04, m05
within the interface
=============================================  ==========================
