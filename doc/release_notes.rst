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

Run w14 rebuilt both revisions from an empty build folder by ``make
signoff`` on the present RTL and flow, in two runs of the command: the
first stopped in revision A's top route, and the second, at commit
1aa42c1, found the slices up to date by the content of their inputs and
built the tops, the sign-off runs and the checks. ``signoff`` gave
SIGNOFF PASS for revision A's slice. Revision A's top misses hold at FF
by 1.2 ps on one scan input path, revision B's slice fails its RTL
equivalence check, and revision B's top fails only its levels check,
which needs a passing run of its slice. The project's checks of both
revisions passed on their final databases, but for revision A's flat
timing, which reads the top's hold miss. ``signoff run --release``
has not run on them. Release 1.0 has not been made. Release 1.0 is one
``make signoff`` from a clean checkout that gives SIGNOFF PASS at every
level of both revisions, with the flat timing, the project's checks and
the pin comparison passing, within six hours on the build machine.

2. Sign-off verdicts
====================

The verdicts on record are given in the following table.

==========  ========  ================  ================================================
Level       Revision  Verdict           Run and commit
==========  ========  ================  ================================================
dscd_slice  A         SIGNOFF PASS      w14 (b4ca3e3, 1aa42c1); ``--release`` not run
dscd_top    A         SIGNOFF FAIL      w14 (1aa42c1); hold at FF, -1.2 ps
dscd_slice  B         SIGNOFF FAIL      w14 (b4ca3e3, 1aa42c1); rtl
dscd_top    B         SIGNOFF FAIL      w14 (1aa42c1); levels
==========  ========  ================  ================================================

Revision A's slice reads setup +21.6 ps at SS, hold +2.9 ps at FF,
clock slew 54.9 ps at TT, port skew 15.5 ps and IR drop 0.532% (run
w14). The pending list (``signoff/pending``) has a row for each failed
check.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. Run w14 built every view of both revisions by ``make
signoff``; ``make views`` as one command was not run on it.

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
revision A's top: hold at FF, -1.2 ps on one   w14
scan input path; the route stage's delay cell
margin of commit 11d1983 has not run
revision B's slice: the RTL equivalence check  w14
pairs too few registers, cause not found; its
top's levels check follows
``make signoff`` of both revisions as one run  w14
from a clean checkout within six hours
``signoff run --release`` not run              w14
three surviving mutants on the present RTL,    m03, m05
found not catchable within the interface
=============================================  ==========================
