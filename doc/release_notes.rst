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

The verdicts below are of the RTL of commit 0e3860d in that outline, not
of the present RTL and flow (commit 5bfb492), whose frame control leaves
a core reset only after the FIFO side has entered it and whose slice
outline is sized from the cell area at 49% again. Run
w11 built both revisions in one build folder at commit 87ef57c (RTL of
commit 0e3860d; revision B's top with the flow of commit 1616f41),
starting from revision A's slice of run w10, and ``signoff`` gave
SIGNOFF PASS at all four levels. The flat timing of both revisions, the
pin comparison and the project's checks pass, except the utilization
check, which fails on both revisions (section 4). ``signoff run
--release`` has not run on these databases. Release 1.0 has not been
made. Release 1.0 is one ``make signoff`` from a clean checkout that
gives SIGNOFF PASS at every level of both revisions, with the flat
timing, the project's checks and the pin comparison passing, within six
hours on the build machine. No such run has ended. On the build machine
of runs w10 and w11 the measured times add up to about 5.8 hours with
revision A's sign-off runs beside revision B's route and ECO, as run w11
ran them; ``flow/signoff_all.sh`` holds them until B's ECO has ended,
which adds an amount not measured. The utilization check fails.

2. Sign-off verdicts
====================

The verdicts on record are given in the following table.

==========  ========  ================  ================================================
Level       Revision  Verdict           Run and commit
==========  ========  ================  ================================================
dscd_slice  A         SIGNOFF PASS      w11 (87ef57c); ``--release`` not run
dscd_top    A         SIGNOFF PASS      w11 (87ef57c); ``--release`` not run
dscd_slice  B         SIGNOFF PASS      w11 (87ef57c); ``--release`` not run
dscd_top    B         SIGNOFF PASS      w11 (1616f41); ``--release`` not run
==========  ========  ================  ================================================

Revision A's slice reads setup +14.4 ps at SS, hold +2.4 ps at FF, clock
slew 53.6 ps at TT, port skew 18.1 ps and IR drop 0.533%; revision B's
slice setup +24.2 ps, hold +4.4 ps, clock slew 55.4 ps, port skew
30.0 ps and IR drop 0.533%. Revision A's top reads setup +138.7 ps at
SS, hold +4.0 ps at FF and IR drop 1.005%; revision B's top setup +74.4 ps, hold +3.6 ps, clock slew 34.7 ps and IR drop 0.951%.
The flat timing passes for revision A and revision B. The project's
checks pass on both revisions' final databases except the utilization
check, and the pin comparison passes (all run w11). The pending list
(``signoff/pending``) has one row, ``check-utilization``.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. Run w11 built every view of both revisions in one build
folder, by the make targets of each level; ``make views`` as one
command was not run on it.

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
layout and sign-off of the present RTL and     w12
flow in the sized outline (294.624 x 96.390
um a slice); run w12 stopped before revision
A's ECO ended
starting utilization: block 51.7% (A) and      w10, w11
52.3% (B) against 49% within one point, top
rows 6.0 and 6.6 points below the block; the
repair's cells came after the outline was
frozen, and the die area is a sign-off limit
``make signoff`` of both revisions within six  w10, w11
hours on the build machine (about 5.8 hours
at the measured times, not as one run);
release 1.0 waits for it
``signoff run --release`` not run on run       w11
w11's databases
both slices' ECO stages need marker rounds (A  w10, w11
one of 2,920 s, B two of 1,473 and 899 s)
register spread of the slice at SS by the      w11
project's clock report: 57.7 ps (A), 89.0 ps
(B), about 50 ps asked
two SRAMs 112.7 ps late behind one balance     w02
buffer (revision A)
three surviving mutants on the present RTL,    m03, m05
found not catchable within the interface
=============================================  ==========================
