.. ----------------------------------------------------------------------
.. s17_slice_revision_b_route.rst
.. Revision B slice with moved east pins, routed
.. ----------------------------------------------------------------------

=================================================
s17: revision B slice with its east pins moved
=================================================

Run t09 found that revision B's top cannot route its pixel nets with
revision B's slice pins at revision A's places: the north slice (MX)
stands lower by twice the 4.86 um that each slice cedes, so all 94 of
its pixel nets turned 9.72 um north in the 1.728 um east column, and
global route overflowed there. Commit 0b7fcf6 (with f4686a4) places each
east pin of revision B's slice 4.86 um south of revision A's place, so
that the pixel nets of both slices turn north by the same 4.86 um. The
pins are 0.096 um apart, so about 50 nets of each slice cross any one
line in the column, against 94 before. Commit 261cb84 has the top's
floorplan count the crossings of both slices.

The slice was then built again from its floorplan, from revision A's
frozen scan-inserted netlist, at four threads (eight for the detailed
route), with the clock tree of commit a665257::

   revision A outline: die 287.712 x 94.230 um
   outline: die 287.712 x 89.370 um, 17692.2 um2 placeable (49.4%), top 301.712 x 178.740 um
   east pins 4.860 um south of revision A's

The moved pins lie 4.848 um south of revision A's (the nearest track).

The stage figures are given in the following table (func mode, slow
corner, the flow's own reports; the routed row is extracted, both
corners loaded).

=====================  ==============  ==============
Figure                 s16             s17
=====================  ==============  ==============
placement setup        +8.7 ps         +8.7 ps
tree setup / hold      +11.2 / +20.3   +12.6 / +9.6 ps
hold buffers, tree     not recorded    2,229
register spread, tree  not recorded    46.4 ps (SS)
global route setup     +19.6 ps        +15.3 ps
global route spread    62.8 ps (SS)    57.8 ps (SS)
global route usage     44.4%, 0        44.09%, 0
routed, extracted      not routed      setup +8.1 ps, hold -3.3 ps (FF)
router markers         not routed      0
=====================  ==============  ==============

Stage wall times: placement 263 s, tree 600 s, global route 978 s,
detailed route 4,623 s (77 min, eight threads).

The ECO stage found no slew miss that a swap could not meet, but hold at
the fast corner was -3.3 ps, so it repaired (147 hold buffers) and
routed the 363 touched nets and 2,696 nets over their cells among fixed
shapes. Its route took 54 minutes and ended with two shorts, both on the
rerouted net ``pps_data[116]`` against fixed shapes of untouched nets, on
M3 near the west edge::

   violation type: Short
   	srcs: net:pps_data\[116\] net:eco_keepout_27546
   	bbox = (2.9160, 69.5470) - (2.9340, 69.5570) on Layer M3

The fixed shapes are the wires of other nets, which the fence keeps in
place, so the router had no way round them. Timing after the ECO,
extracted in a session of its own::

   slow: setup WNS 24.6 ps, TNS 0.0 ps, hold WNS 1.3 ps
   fast: setup WNS 264.5 ps, TNS 0.0 ps, hold WNS 6.4 ps

The final stage and the GDS of revision B's slice were written from this
database. Its views, its sign-off run and revision B's top were not run
in this session.
