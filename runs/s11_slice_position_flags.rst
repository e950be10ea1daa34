.. ----------------------------------------------------------------------
.. s11_slice_position_flags.rst
.. Slice of the current RTL, placement and clock tree
.. ----------------------------------------------------------------------

==================================================
s11: slice of the current RTL, placed with its tree
==================================================

The slice of commit fe255ae (RTL of commit d8dad8e, which adds the
line-edge flags to the qlevel change of run s10) was built in its own
build folder with five threads, from synthesis through the clock-tree
stage, at the placement density of 0.55 that commit 1d6af5c set.

1. Results
==========

The figures at the slow corner, func mode, are given in the following
table beside run s10 (RTL of commit 4346cdc, density 0.60).

=================================  ==============  ==============
Figure                             s10             s11
=================================  ==============  ==============
cells after placement              72,269          72,929
cell area after placement          9,278.9 um2     9,314.9 um2
setup WNS at placement             +6.7 ps         +11.5 ps
setup WNS after the tree           +3.1 ps         -36.6 ps
setup TNS after the tree           0.0 ps          -145.4 ps
hold WNS after the tree, slow      -2.8 ps         -26.8 ps
register arrival spread, slow      115.5 ps        131.0 ps
=================================  ==============  ==============

At placement the worst paths ran from the VLDs' used-bit counts into the
rate control's candidates (24 levels) and no position path was among
them. After the tree the qlevel paths into the first stage of
reconstruction came back, now through the dequantization shift::

   -36.6   27  u_rate_control/grp_qlevel_y[1] -> u_recon/g_comp[0].s1_offset_y1[13]
   -27.4   29  u_rate_control/grp_qlevel_y[1] -> u_recon/g_comp[0].s1_k2d[13]

These paths launch on the ungated register tree and capture on the
reconstruction's gated first stage, so they carry the register skew
(131.0 ps of spread), which moves by tens of picoseconds from one tree
to the next.

2. Next step
============

Balance the gated branches against the ungated tree by hand, or hold
the qlevel in a decoded shift form registered a cycle earlier (tried at
module level during commit 4346cdc, 30 ps faster for about 5% more
reconstruction area). Hold after the tree also needs a look, since the
stage left -26.8 ps at the slow corner.

3. Not run
==========

Global route, detailed route and every sign-off check were not run on
this RTL.
