.. ----------------------------------------------------------------------
.. w06_rebuild_signoff.rst
.. Revision A rebuilt from a clean folder; both levels of A and B's slice signed off
.. ----------------------------------------------------------------------

=================================================================
w06: revision A rebuilt from a clean folder, sign-off of A and B
=================================================================

Run w06 started on a new build machine with an empty build folder, at
commit 3497c90. Revision A's slice was built by one ``make final-slice``
from synthesis to the final database, ECO stage and its marker rounds
included, then its views, its sign-off and the top. Revision B's slice
followed from A's scan-inserted netlist. Every figure below was read
from that run's logs and ``signoff`` reports.

1. Stage wall times
===================

Slice stages at eight threads, route and ECO at twelve, top at four,
as the Makefile sets them (seconds, from each stage's time file):

=================  ===========  ===========
Stage              Revision A   Revision B
=================  ===========  ===========
synth              190.5        (A's netlist)
floorplan          7.9          7.7
scan               7.0          (A's chains)
pdn                36.7         35.5
place              693.7        158.4
cts                385.4        350.4
grt                455.0        497.2
route              1,577.0      1,842.7
ECO, first route   1,378.4      not read
ECO, round 1       990.2        none
ECO, round 2       554.7        none
=================  ===========  ===========

Revision A's ``make final-slice`` ran from 11:26 to 13:13 UTC, its views
took 3.5 minutes, and its sign-off at ``-j 8`` 15 minutes. The router's
peak in A's route was 26.9 GB. This machine routed about four times
faster than the one of run w01 (A's route 6,636 s there).

2. Revision A's slice
=====================

The route and the ECO stage's first session gave the same marker counts
as run w05 (27 markers after 15 passes, 0 after round 1), and round 1
moved 7 of the 15 loads of ``clkbuf_leaf_74`` behind
``eco_clock_twin0``. Round 2 ran inside the same make run. It found 60
nets without wires, not the 3 of run w05's hand-run round, and routed
792 nets (1721 342 219 5 3 3 0 markers per pass). Setup fell from
+19.2 ps after round 1 to +7.4 ps after round 2; the cause of the 60
unwired nets was not analysed. Hold read -6.8 ps at FF, and five hold
swaps in two rounds gave +3.5 ps.

``signoff run signoff/dscd_slice.toml -j 8 --record``::

   SIGNOFF PASS dscd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +7.4 ps (SS), hold +3.5 ps (FF), clock slew 58.1 ps at TT, port
skew 37.4 ps at SS, worst data slew 278.3 ps, IR drop 0.532%, 0 routing
violations, shorts and opens, DRC and LVS passed.

3. Revision A's top
===================

The first top on those views failed ``slack`` alone::

   fail hold/func/FF: -0.000365 ns (at least 0), scan_in[3] to u_fifo/g_entry[0].data[2]$_DFF_P_/SI
   SIGNOFF FAIL dscd_top (not signed off): 28 passed; failed: slack

The path has one cell, the port's input buffer ``input356`` (BUFx2,
LVT). The route stage's repair had read +6.8 ps on global-route
parasitics and the final stage +1.0 ps extracted. Commit 09ba137 extracts
the routed top in its own session at the end of the route stage and
gives paths under 3 ps of hold the next slower flavor of their cell
with the most setup slack. The rebuilt top (route to GDS in about six
minutes) made 8 swaps in one round, from +1.0 to +3.2 ps::

   SIGNOFF PASS dscd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +129.1 ps (SS), hold +3.2 ps (FF, both modes), clock slew
28.1 ps, port skew 8.0 ps (core clock) and 23.1 ps (link clock), IR
drop 1.005%.

4. Revision B's slice
=====================

Built from A's scan-inserted netlist of this run, with the ECO stage of
3497c90 (one session, no marker round)::

   SIGNOFF PASS dscd_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, goals, record

Setup +15.6 ps (SS), hold +6.0 ps (FF), clock slew 56.5 ps, port skew
45.0 ps, IR drop 0.532%: the figures of run w05.

5. Not done
===========

Revision B's top, the project's checks and flat timing of either
revision on these databases, the pin comparison, ``make views`` and
``make signoff`` as one run were not run in w06. The top's fix was
made after revision A's slice had been built, so revision A's top was
built twice in this run.
