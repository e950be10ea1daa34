.. ----------------------------------------------------------------------
.. s03_slice_route.rst
.. Global and detailed route of the slice
.. ----------------------------------------------------------------------

=========================================
s03: global and detailed route of the slice
=========================================

The database of s02 was routed globally on M2 to M6 (clock nets on M4 to
M6) with a layer adjustment of 0.25, repaired on global-route
parasitics, and then routed in detail at eight threads.

1. Global route
===============

Pin access and the first route took 747 s. The router needed 10 of its
50 extra iterations to clear the overflow, and ended at::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         526329   313001      59.47%       0 /  0 /  0
   M3         702490   328648      46.78%       0 /  0 /  0
   M4         542728   233522      43.03%       0 /  0 /  0
   M5         588478   105507      17.93%       0 /  0 /  0
   M6         437107   131850      30.16%       0 /  0 /  0
   Total     2797132  1112528      39.77%       0 /  0 /  0

On global-route parasitics the worst paths moved to the slice
controller's group position into the line memory's stored deltas::

   -78.6   1522.2     24  u_slice_ctrl/grp_pos[5]$_DFFE_PP_ -> u_line_mem/above_delta[142]$_DFF_P_/D

repair_design fixed 31 slew violations with 57 buffers, setup repair
took 405 s (273 resized, 71 buffers) and hold repair 348 s (8 hold
buffers). Each repair was followed by an incremental route, which
stops the stage if it overflows. The figures are given in the following
table (func mode, slow corner for setup, with clock reconvergence
pessimism removal on).

===========================  ==============  ===============
Figure                       s02 (tree)      s03 (global)
===========================  ==============  ===============
Setup WNS                    -23.8 ps        -15.4 ps
Setup TNS                    -164.5 ps       -121.2 ps
Hold WNS, both corners       13.1 ps         14.0 ps
Overflow                     (estimate 225)  0
Cell area                    10,331.5 um2    10,386.9 um2
Mean insertion delay, slow   324.8 ps        343.0 ps
Register skew, slow          124.7 ps        139.8 ps
===========================  ==============  ===============

2. Detailed route
=================

Pin access took about 7 minutes. The router's first pass took about 40
minutes and its second about 55, on a machine shared with other runs
(load average 14.5 on 15 cores)::

   [INFO DRT-0199]   Number of violations = 37601.
   [INFO DRT-0199]   Number of violations = 9937.

The third pass had reached 70% with 9,048 markers after 36 minutes
when the stage was stopped at 09:59, 2 hours 25 minutes in, because the
marker count had nearly levelled off (9,937 to 9,048 in most of a pass)
and the route could not end within the session. No route database was
written, so the fill, the final database, the GDS and the sign-off run
were not reached. M2 carried 59.5% of its capacity in global route, and
most markers were shorts and spacing on M2 and M3, so the next run needs
less demand on M2 (a larger M2 adjustment in global route, or a lower
placement density, which commit 1d6af5c sets to 0.55) rather than more
router time.

3. What failed or went unchecked
================================

* Setup misses by 15.4 ps at global route, on the rate-control to
  reconstruction paths.
* The register skew grew to 139.8 ps on global-route parasitics.
* Detailed routing did not finish, so there are no router, extraction
  or sign-off figures. At its pace here (40, 55 and over 45 minutes for
  the first three passes) the stage needs well over three hours on a
  shared machine.
* The GDS rule and the fill were tried only on the global-route
  database (93,592 fill cells, a GDS with vias on V1 to V5 and the two
  SRAMs as empty cells, since the kit ships no GDS for either).
