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
Revision A is the full block, 310.176 x 193.050 um. Revision B cedes a
strip of 9.720 um along the north edge, 310.176 x 183.330 um, and keeps
every west, south and east pin where revision A has it.

Run w13 rebuilt both revisions from an empty build folder on the
present RTL and flow. ``signoff`` gave SIGNOFF PASS for revision A's
slice; revision A's top sign-off run had passed 25 checks and failed
none when the run was stopped, so it has no verdict. Revision A's
project checks passed on its final databases; its flat timing did not
run. Revision B's slice
was still in its ECO stage's marker rounds when the run was stopped, so
revision B has no final database, sign-off or checks of the present
RTL, and the pin comparison of the two revisions did not run. The
run's schedule was stopped three times and its remaining parts ran by
their make targets in the same build folder, so it is not one ``make
signoff`` from a clean checkout. ``signoff run --release`` has not run on its databases.
Release 1.0 has not been made. Release 1.0 is one ``make signoff`` from
a clean checkout that gives SIGNOFF PASS at every level of both
revisions, with the flat timing, the project's checks and the pin
comparison passing, within six hours on the build machine.

2. Sign-off verdicts
====================

The verdicts on record are given in the following table.

==========  ========  ================  ================================================
Level       Revision  Verdict           Run and commit
==========  ========  ================  ================================================
dscd_slice  A         SIGNOFF PASS      w13 (3952e24); ``--release`` not run
dscd_top    A         no verdict        w13 (3952e24); run not ended
dscd_slice  B         not run           run w13 stopped in its ECO stage
dscd_top    B         not run           not built on the present RTL
==========  ========  ================  ================================================

Revision A's slice reads setup +38.5 ps at SS, hold +4.0 ps at FF,
clock slew 55.8 ps at TT, port skew 26.4 ps and IR drop 0.532% (run
w13). The pending list (``signoff/pending``) has one row,
``check-utilization``, for revision B.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. Run w13 built every view of both revisions in one build
folder, by ``make signoff`` and then by the make targets of each level;
``make views`` as one command was not run on it.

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
revision B's layout, sign-off and checks on    w13
the present RTL, and the pin comparison
``make signoff`` of both revisions as one run  w13
from a clean checkout within six hours; run
w13 was stopped three times and did not
finish revision B; release 1.0 waits for it
``signoff run --release`` not run on run       w13
w13's databases
both slices' ECO stages need marker rounds     w13
(A: two, 1,449 s of route in the first; B:
round 1 of 5,619 s left 8 violations)
register spread of the slice at SS by the      w13
project's clock report: 71.7 ps (A),
about 50 ps asked
three surviving mutants on the present RTL,    m03, m05
found not catchable within the interface
=============================================  ==========================
