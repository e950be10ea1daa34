.. ----------------------------------------------------------------------
.. s01_slice_place_revision_a.rst
.. Slice placement on the revision A outline with setup repair
.. ----------------------------------------------------------------------

============================================================
s01: slice placement on the revision A outline, setup repair
============================================================

The slice netlist of f04 (RTL of commit 522bb31, 73,702 cells) was taken
through the floorplan, scan swap, power grid and place stages at eight
threads, with timing-driven global placement and the new setup repair
after repair_design.

1. Cause and fix
================

The floorplan stage took revision B's ceded 5% off the slice height for
revision A too. The top is two full slices high in revision A, so the
strip was counted twice, and the slice started above 52% (f04). The
ceded share is now a setting of revision B alone (DSCD_REVISION=B, built
in its own folder), and revision A keeps the full slice::

   sizing: scan cells 9286.6 um2 at 49% need 18952.3 um2 placeable; die 287.712 x 94.230 um gives 19086.2 um2
   outline: die 287.712 x 94.230 um, 19086.2 um2 placeable (48.7%), top 301.712 x 188.460 um

Timing-driven placement alone missed the placement target on the
rate-control to reconstruction paths (f04). The place stage now runs
repair_timing after repair_design, with a 15 ps setup margin, in func
mode, where scan_en is held low. In the flow mode the scan enable's
paths, which no sign-off mode times, would take the repair's effort.
CI leaves the repair off (FLOW_REPAIR_TIMING=0). The repair worked on
144 endpoints for 49 s::

   Iter | Removed | Resized | Inserted | ... |   WNS    |   StTNS    |   EnTNS    | Viol
     0* |       0 |       0 |        0 | ... | -106.291 |    -1141.8 |    -5645.9 |  144
  final |       0 |      49 |        5 | ... |   16.164 |     -940.8 |        0.0 |    0

2. Results
==========

The stage logged these step times::

   step global placement          1826 s
   step scan stitching              23 s
   step repair                      62 s
   step setup repair                49 s
   step detailed placement          16 s

The figures of f04 and s01 are compared in the following table, both
at the slow corner with ideal clocks.

===============================  ===============  ===============
Figure                           f04 (rev. B)     s01 (rev. A)
===============================  ===============  ===============
Slice outline                    287.712 x 89.370 287.712 x 94.230
Starting utilization             52.5%            48.7%
Setup WNS, func                  -60.8 ps         9.5 ps
Setup TNS, func                  -1,924.4 ps      0.0 ps
Hold WNS, func                   7.5 ps           8.4 ps
Standard cells after placement   74,174           73,836
Cell area after placement        9,410.7 um2      9,390.9 um2
Routing usage, overflow (5 it.)  40.42%, 184      37.03%, 225
===============================  ===============  ===============

The worst paths still run from the rate-control QP level registers into
reconstruction's first stage, now with slack::

     9.5   1103.6     30  u_rate_control/grp_qlevel_c[2]$_SDFFCE_PP0P_ -> u_recon/g_comp[1].s1_offset_y2[13]$_DFF_P_/D
    10.3   1102.8     27  u_line_mem/above_delta[54]$_DFF_P_ -> u_recon/g_comp[1].s1_k1b[10]$_DFF_P_/D

The congestion estimate (five iterations) overflowed mostly on M4 (112)
and M6 (76), the layers of the pins and of the horizontal straps.

3. What failed or went unchecked
================================

* The floorplan check passed six of its seven checks. Utilization
  failed, because the east area is emptier than the block::

     FAIL utilization: block 49.2%, band 50.9%, east 43.4%

  The cause is the placement density of 0.60 against a starting
  utilization of 48.7%, which leaves room unused at the outline's far
  end. A placement by wire length at 0.60 (the CI path) failed the same
  way (east 43.8% against 50.0%), and one at 0.55 passed all seven
  checks (block 50.1%, band 49.6%, east 49.0%), so the density is now
  0.55. The stages of s02 and s03 still build on the placement at 0.60.
* All nine bad databases were caught, the new one among them (revision
  B's share taken off a revision A die, aspect 1.685 against 1.600).
  On s01 the placement itself already fails utilization, so the
  crowded_east case proves little there. On the placement at 0.55,
  which passes, all nine were caught again (crowded_east: band at 39.7%
  against the block's 50.0%).
* Revision B was not built.
