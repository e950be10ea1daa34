.. ----------------------------------------------------------------------
.. s10_slice_qlevel_rtl.rst
.. Slice with the earlier qlevel decode, placement to global route
.. ----------------------------------------------------------------------

================================================================
s10: slice with the earlier qlevel decode, placed to global route
================================================================

After the clock tree of s02 every failing path ran from the rate
control's qlevel registers into the reconstruction's first stage (28 to
31 levels), through the blend limit, its mask and the above and below
tests. Commit 4346cdc decodes the limit, the mask and a zero-qlevel bit
per component type in the rate control's record stage, one cycle ahead,
under the same enable. ORFS synthesis with an ideal clock put the worst
path into the first stage at 925.6 ps against 1,009.7 ps before.

The slice of commit 1141e22 was built in its own build folder with the
stages of that commit at six threads (five for global route): synthesis,
floorplan, scan, grid, timing-driven placement with setup repair, clock
tree and global route with repair. Detailed routing was started and
then stopped after a few minutes, because it could not end before the
session's landing while the s-series run of the earlier RTL held eight
threads in its own detailed route.

1. Results
==========

The stage results at the slow corner are given in the following table,
beside the same stages on the RTL before the change (runs s01 and s02,
and the slice flow's global route of that RTL).

=================================  ===================  ===================
Figure                             before (4346cdc~)    after (1141e22)
=================================  ===================  ===================
cells after placement              73,836               72,269
setup WNS at placement             +9.5 ps              +6.7 ps
setup WNS after the clock tree     -23.8 ps             +3.1 ps
setup WNS at global route          -15.4 ps             -18.3 ps
setup TNS at global route          -121.2 ps            -36.9 ps
hold WNS at global route           +14.0 ps             +14.0 ps
global route overflow              0                    0
cell area at global route          not read             10,266.6 um2
=================================  ===================  ===================

The qlevel paths no longer appear among the worst. At global route the
failing paths all start at the group position register and end in the
line memory::

   -18.3   18  u_slice_ctrl/grp_pos[10] -> u_line_mem/g_bank[1].g_lane[0].u_sram/u_ram/ce_in
   -10.8   25  u_slice_ctrl/grp_pos[10] -> u_line_mem/above_delta[129]
    -6.8   27  u_slice_ctrl/grp_pos[10] -> u_line_mem/above_delta[130]

2. Next step
============

The line memory compares the registered position with the line-edge
positions (11-bit equality against cfg_groups - 2 and - 3) in the same
cycle as the buffer pop, the window select and the SRAM read request.
The compares can be made one cycle earlier and registered beside the
position.

3. Not run
==========

Detailed route, fill, GDS and every sign-off check were not run on this
RTL. The insertion delay at global route was 283.7 to 407.0 ps at the
slow corner (spread 123.3 ps over the registers).
