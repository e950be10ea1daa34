.. ----------------------------------------------------------------------
.. e02_slice_eco_route.rst
.. First complete route of the incremental ECO stage
.. ----------------------------------------------------------------------

===========================================
e02: the ECO stage routes to the end
===========================================

The incremental ECO stage of run e01 (``flow/eco.tcl`` at commit
0c4ed25) was run on a copy of run s14's routed slice, in a build folder
of its own, at six threads with nothing else routing on the machine.
Only the slice's clock tree and global route stages of the next build
(eight threads, under 6 GB) ran beside it.

1. Repair
=========

Timing before the repair, both corners in one session, extracted, func
mode (``eco.before_repair.corners.txt``)::

   slow: setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 19.5 ps
   fast: setup WNS 308.3 ps, TNS 0.0 ps, hold WNS 1.9 ps

The repair in the flow mode found the scan enable slews of run s14 and
two data slews::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 18 hold buffers.
   56 nets touched by the repair (0 of them left without wires by it), 25 cells new, moved or resized

The route stage's marker net (``u_line_mem/bank_rdata[184]``) was among
the touched nets. The fence copied 44,663 near wires as 1,017,025 fixed
shapes and routed 47 nets over changed cells again.

2. Route
========

The router's passes are given in the following table.

=====  ================  =======  ========  ===========
Pass   Kind              Markers  Elapsed   Peak memory
=====  ================  =======  ========  ===========
pin    access            --       5:29      5.5 GB
0      optimization      408      7:23      17.1 GB
1      optimization      20       4:55      17.1 GB
2      optimization      11       0:11      17.1 GB
3-30   guides, stubborn  1        under 1   17.1 GB
=====  ================  =======  ========  ===========

The stage took 24 min 47 s in all (``/usr/bin/time``: 17.5 GB resident
at most, 384% of a core). Run e01's first try was stopped at 35 GB in its
stubborn-tiles passes; this run's passes after the third touched one
marker only and stayed at 17.1 GB.

The one marker left is the route stage's marker again, on the same net
and macro, 6.2 um further south::

   violation type: Metal Spacing
   	srcs: inst:u_line_mem/g_bank\[2\].g_lane\[0\].u_sram/u_ram net:u_line_mem/bank_rdata\[184\]
   	bbox = (125.1230, 25.7580) - (125.1360, 25.7760) on Layer M2

The net leaves pin ``rd_out[56]`` (M4, at the macro's west edge) on an
M3 wire at x 125.109 um that runs 9 um north along the macro's edge, and
drops to M2 at y 25.767 um. The M2 end of that via lies 13 nm from the
macro's M2 obstruction. The net's load (``u_line_mem/_11388_``) stands
104 um east of the macro, so the route also climbs to M5 and M6 in the
4 um channel between bank 1 and bank 2.

3. Changes that followed
========================

* The stage wrote no database, because it stopped on any marker. It
  now keeps the database and prints the count, as the route stage does,
  and sign-off's routing and DRC checks judge what is left.
* With nothing touched, the stage keeps the routed wiring and repeats
  only the route stage's checks.
* The final stage now fills the ECO stage's database by default, so
  ``make signoff`` runs the ECO on every build.

4. Not run
==========

Timing after the route was not measured, since the stage stopped on
the marker before its last section. The final stage, views and sign-off
were not run on this database; it served to try the stage.
