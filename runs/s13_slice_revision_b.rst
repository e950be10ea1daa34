.. ----------------------------------------------------------------------
.. s13_slice_revision_b.rst
.. Revision B slice through global route
.. ----------------------------------------------------------------------

========================================
s13: revision B slice to global route
========================================

The revision B slice (287.712 x 89.370 um, 4.860 um lower than revision
A) was built from the scan-inserted netlist of run s12 with the flow of
commits 0b79640 and 9c3a66a at four to six threads, through placement,
the clock tree and global route. It is the first build of revision B.

1. Floorplan
============

The floorplan check passes on the placed database::

   PASS outline: revision B, slice 287.712 x 89.370 um, top aspect 1.688
   PASS macro row: 10 macros, 178.86 um long, 107.98 um east of it
   PASS utilization: block 52.5%, band 52.3%, east 52.8%
   PASS scan chains: 8 chains of 725 to 726 flops

The derived figure of the specification (about 52.6%) is met within 0.1
point.

2. Clock tree
=============

The gate balancing of run s12 moved three clock pins up the tree, among
them the reconstruction's first stage, which arrived 113.7 ps late::

   u_recon/u_cg_s1/u_icg: 113.7 ps late, clock pin moved to clknet_0_core_clk (98.4 ps earlier)
   balance round 3: ungated mean 284.2 ps, 0 gates changed

3. Results
==========

The figures are given in the following table beside revision A of run
s12 (slow corner, func mode, clock reconvergence pessimism removal on).

=================================  ==============  ==============
Figure                             A (s12)         B (s13)
=================================  ==============  ==============
setup WNS at placement             +11.5 ps        +14.3 ps
setup WNS after the tree           +12.8 ps        +12.1 ps
hold WNS after the tree            +13.8 ps        +13.8 ps
setup WNS at global route          -27.8 ps        +6.2 ps
setup TNS at global route          -88.3 ps        0.0 ps
hold WNS at global route           +5.1 ps         +14.0 ps
global route usage, overflow       41.9%, 0        46.0%, 0
cell area at global route          10,439.3 um2    10,293.5 um2
register arrival spread, slow      120.7 ps        142.9 ps
=================================  ==============  ==============

4. Not run
==========

Detailed route, fill, GDS, the top of revision B, its sign-off and the
comparison of the two revisions' pins were not run.
