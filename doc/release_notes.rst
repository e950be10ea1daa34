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

Release 1.0 has not been made, and the design is not signed off as the
repository now builds it. Release 1.0 is one ``make signoff`` from a
clean checkout that gives SIGNOFF PASS at every level of both revisions,
with the flat timing, the project's checks and the pin comparison
passing. The one attempt, run w02, was stopped after the slices' routes,
and no level was signed off by it. Run w03 continued its build folder,
rebuilt both slices on a new power grid, and signed off revision B's
slice once, which failed. Run w04 routed revision A's slice on that grid
and started ``make signoff`` on the same folder at commit fe8e6b7.

2. Sign-off verdicts
====================

The verdicts on record are given in the following table. Revision A's
were given by run g04 on databases that the present scripts no longer
build, because the slice's tree and ECO stages have changed since.

==========  ========  ================  ===============================
Level       Revision  Verdict           Run and databases
==========  ========  ================  ===============================
dscd_slice  A         SIGNOFF PASS      g04, tree of 0c4ed25 (s15, s18)
dscd_top    A         SIGNOFF PASS      g04, top of 03531d3 (t13)
dscd_slice  B         SIGNOFF FAIL      w04, ECO of fe8e6b7, see below
dscd_top    B         no run            last built in t12
==========  ========  ================  ===============================

Revision B's slice run of w04 passed every judged check but one. The
slew at FF on two loads of ``net15181`` read 320.6 ps and 320.3 ps
against 320 ps, and stands in the pending list (``signoff/pending``)
with its cause. Routing, DRC, LVS, slack and clocks failed only on their
pending rows of run w03, whose misses (709 markers, 53 shorts, 11 DRC
errors, setup -0.7 ps, port skew 60.1 ps) the ECO stage of fe8e6b7 had
removed; those rows are gone. Commits 3db8fa9 to d9d793b split such a
wire-limited net with a buffer, and the ECO stage has not yet run to its
end with them.

3. Hand-off views
=================

``make views`` writes the hand-off views of both revisions, which are
listed in the following table. Revision A's stand in
``build/dscd_top/views`` and revision B's in ``build/dscd_top_b/views``.
Each Liberty view is written in an OpenROAD session with its corner
alone loaded. No view of the present scripts has been built.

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
rebuild and sign-off of both revisions         w02, w03, w04
revision B's slice slew on one net, 0.6 ps     w04
setup lost from global route to the routed    w02, w03
slice (56 ps on revision B, 18 ps on the new
grid)
register spread after global route (67.5 ps    w02
on revision B, about 50 ps asked)
two SRAMs 112.7 ps late behind one balance     w02
buffer (revision A)
four surviving mutants, found not catchable    m03, m04, m05
within the interface
=============================================  ==========================
