.. ----------------------------------------------------------------------
.. e01_slice_eco_incremental.rst
.. ECO stage of the routed slice made incremental
.. ----------------------------------------------------------------------

=============================================
e01: an incremental ECO stage for the slice
=============================================

The ECO stage of run s12 (slew, setup and hold repair on the routed
slice, then a detailed route) never finished. This run found why, made
the stage route only the nets that its repair touches, and ran it through
make on the routed database of run s12 (copied into the worktree's own
build folder) with OpenROAD 26Q2 at six threads, on a machine shared with
other runs.

1. What the tools reported
==========================

The failed attempt of run s12 (its ``eco.log`` and ``eco.time``)::

   [INFO DRT-0157] Number of guides:     901818
   [INFO DRT-0184] Done with 416700 vertical wires in 11 frboxes and 294487 horizontal wires in 4 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:02:22, memory = 25786.55 (MB).
       Completing 30% with 1298782 violations.
       Completing 100% with 3339657 violations.
   Error: net1182 36 pin not visited #guides = 223
   Command terminated by signal 11

It read the guides of every net and track-assigned all of them (the main
route of s12 assigned 416,513 and 294,382 wires), and 17,139 "pin not
visited" lines followed the first pass, then a crash. The record of s12
called net1182, net1178 and net1130 new nets. They are not.

A copy of the stage that stops before the detailed route (same repairs:
15 slew buffers, 4 + 5 resizes, 1 clone, 30 pin swaps, 67 hold buffers)
gave, from the databases themselves:

* ``route.odb`` holds global routes: ``grt::have_routes`` is 1, and
  86,645 of the 86,671 signal nets have both guides (901,509) and wires,
  so ``global_route -start_incremental`` has the routes it needs. After
  ``-end_incremental`` 86,728 nets have guides (916,964) and every pin of
  every touched net lies under one of its net's guides.
* net1182 (40 pins), net1178, net1130, net9306, u_vld_cg/_01905_,
  u_ich/_12901_ and u_recon/net9758 were not touched: each still had its
  wire and its guides when the router reported it.
* The stage said "186 nets rerouted", but 247 nets were without wires:
  61 more had lost theirs in the repair, on instances whose master and
  place did not change (which was all the stage compared) but whose pins
  were connected elsewhere, for instance u_recon/_05019_ and _05022_ on
  pins A1 and A2 of u_recon/_25441_.

The s12 attempt and two detailed routes on that repaired database each
stopped or failed in their first pass:

==============================  ===================  =============  ==========
Router input                    markers              memory         end
==============================  ===================  =============  ==========
s12 as it was                   1,298,782 at 30%,    25.8 GB at     signal 11
                                3,339,657 at 100%    20%, ~33 GB
guides on unwired nets only     1,298,807 at 30%     29.4 GB        stopped
far wires detached              606,065 at 100%      14.9 GB        signal 11
==============================  ===================  =============  ==========

In the second, only the 247 nets without wires kept their guides (track
assignment then made 1,267 and 889 wires). In the third, also the wires
of 70,511 nets whose guides stay 10 um clear of a 60 x 25 um box at the
west pins were detached, 15,970 routed nets were kept and 22 nets routed;
3,466 "pin not visited" lines followed its first pass.

Track assignment of the untouched nets was therefore not the cause: with
their guides gone the markers were the same to 25 in 1.3 million. The
markers grow with the number of routed nets that the router reads from
the database (about 38 per net in both runs), not with the nets it
routes (247 or 22), and pins of untouched nets end unconnected.

2. How the router treats routed nets
====================================

In this OpenROAD (source of ``src/drt``): a net whose dbWire is ROUTED
or FIXED is read as initial routing (``hasInitialRouting``); if any net
has it, ``FlexDR::main`` runs the first three passes, which otherwise
rip up everything, in INCR mode; in the first pass a worker leaves such
nets out of its own nets (``initNets_initDR``), routes the nets that
have guides and no routing, and the pass still visits every worker over
the whole slice. ``canRipup`` refuses a net without guides in every
pass. So the router can route only the dirty nets, but it needs each
routed net it reads to come back intact from a first pass over the
whole die, and on this slice it does not. A check of ``route.odb`` read
alone (``drt::check_drc_cmd`` over 30 x 20 um at the west pins) already
finds 39 markers (EOL keep-out, corner spacing, metal spacing, one min
width) where the route ended with none. The exact mechanism inside the
worker was not traced further.

3. Fix
======

The stage now hands the router the untouched routing as fixed geometry
only (``flow/eco_fence.tcl``):

* Touched nets: every net of a new, moved or resized cell, and the old
  and the new net of every pin that the repair connects elsewhere (pin
  swaps, loads moved behind a new buffer), so the 61 nets are included
  (commit cf43a6d; runs 1 and 2 below took every net of such a cell).
  Their wires are destroyed and global route regenerates their guides.
* Each untouched wire is detached from its net for the route. Where the
  net's guides come within 6 um of a touched net's guides
  (``eco_fence_margin``), the wire's shapes (segments with their
  extensions, vias, patches) are copied onto a special net of its own,
  which the router reads as it reads the supply grid's wires: fixed
  shapes, never ripped up, never initial routing. Farther nets are not
  read at all.
* A near net with a shape on M1 or M2 (or a via from them) over a new,
  moved or resized cell would sit on that cell's pin access, and is
  routed again instead (from its guides).
* After the route, inside the shared proc's hook, the special nets are
  destroyed and the same dbWire objects attached again; the stage stops
  if any of them changed (entry count) or if any net is unrouted or any
  router violation is left.

``route_in_detail`` in ``flow/common.tcl`` now holds the detailed route,
the violation count, the routed, legality and supply checks and the area
file for both the route and the ECO stage. The ECO stage writes its
timing summary before the repair and after the route, both corners
(``eco.before_repair.corners.txt``, ``eco.corners.txt``).

4. Results
==========

The stage was run twice through make (``make -o .../route.odb
FLOW_THREADS=6 eco-slice``), each time with the same repair as s12.

Run 1 ran commit f764e72 without its rule for nets over changed cells
and before the pin rule, so it touched every net of a reconnected cell
(897 nets). Its router passes::

   pass  flow           markers  elapsed  memory (peak)
      0  optimization     1,406   6:42    20.6 GB
      1  optimization       272   7:32    21.5 GB
      2  optimization       135   1:01    21.6 GB
      3  optimization        29   0:36
    4-6  guides tiles    20, 15, 15   0:05 to 0:08
    7-10 stubborn/guides     13   4:05, 0:05, 3:27, 0:05   35.3 GB

The 13 markers that stayed were all on M2: 8 shorts, 2 metal spacing,
3 EOL keep-out. In pass 11, a stubborn-tiles pass, the kernel stopped the
process for memory (36.2 GB resident) while another job's router held
about 23 GB on the machine. Its report of the markers was never written.

Run 2 (commit f764e72) added the nets over new, moved or resized cells:
144 of them were routed again with the 897. It was stopped by my own
guard at 20% of its first pass (19.6 GB resident) when the machine had
2.4 GB left, the other job then holding 24 GB. No later run fitted before
the time limit for detailed routes.

The figures are given in the following table.

==================================  ====================  ====================
Figure                              s12 ECO attempt       e01 run 1
==================================  ====================  ====================
threads                             8                     6
nets the router routed              247, and TA of all    897 touched
                                    901,818 guides
guides read, TA wires               901,818, 416,700 +    23,790, 7,773 +
                                    294,487               7,178
routed nets read                    86,481 as initial     64,006 as fixed
                                    routing               shapes (1,397,975),
                                                          21,824 not read
pin access                          2:42                  4:59
first pass                          13:05                 6:42
markers after the first pass        3,339,657             1,406
fewest markers                      3,339,657             13 (passes 7 to 10)
memory, first pass                  25.8 GB at 20%,       20.6 GB
                                    about 33 GB
memory, later passes                --                    21.6 GB, then 35.3
                                                          GB in stubborn tiles
end                                 signal 11 after the   killed for memory in
                                    first pass            pass 11
==================================  ====================  ====================

The repair takes the standard-cell area from 10,439.3 to 10,445.8 um2.
The runs table has the 13 markers of run 1 and its area, and no timing,
as none was measured after the route.

The fence takes 24 s (14 s on the diagnosis database) and the restore
1 s. Detaching and attaching the 86,481 untouched wires without a route
left every one with its entry count (0 changed).

The decoder that copies a wire's shapes was compared with odb's own path
iterator (Python ``dbWirePathItr``) over all 86,645 wires of
``route.odb``: all 1,760,917 segment and via shapes agree, the vias per
net and name too, and the decoder adds the 156,973 patches, which the
iterator does not give.

A copy of the stage stopped before the route (with the pin rule of
commit cf43a6d) touched 245 nets with 91 new, moved or resized cells,
routed 155 more over those cells (400 in all), copied 57,395 nets as
1,302,711 shapes, and attached all 86,326 wires again unchanged
(5:06, 5.2 GB).

Timing that the stage writes before the repair, both corners loaded in
one session (``eco.before_repair.corners.txt``), func mode::

   slow: setup WNS -34.8 ps, TNS -111.7 ps, hold WNS 25.8 ps
   fast: setup WNS 286.2 ps, TNS 0.0 ps, hold WNS 10.4 ps

The stage's summary after the route (``eco.corners.txt``) was not
reached in either run, so no timing after the ECO exists. The repair's
own figures are setup +0.1 ps (without clock reconvergence pessimism
removal) and hold +10.0 ps in the flow mode, but on parasitics that the
repair does not update (see below).

5. Not run or still open
========================

* The stage has not yet finished a run: no ``eco.odb``, no router
  violation count of 0, no timing after the route. Its next run needs
  about 22 GB for its first passes and more if stubborn-tiles passes
  come; run it when no other router holds 20 GB or more.
* Whether the nets over changed cells (run 2's rule) remove the 13 M2
  markers of run 1 is unchecked: the markers' report was never written,
  so their nets and places are not known. My reading is new cells placed
  under M2 wires of untouched nets, which the fence keeps fixed.
* The pin rule (commit cf43a6d, 245 touched nets against 897) was checked
  only up to the route.
* The cause inside the router of the 38 markers per pre-routed net was
  not traced; a minimal case on an ISPD-size design (route, save, reload,
  destroy one wire, route again) would show whether it belongs in an
  OpenROAD issue.
* The router's first pass still visits every worker of the slice (its
  INCR and ALL passes both do); only the nets it routes and reads are
  fewer. Pin access still covers every instance (4:59).
* The stubborn-tiles passes took 35 GB, more than the 31 GB of s12; a
  margin of under 6 um or fewer passes may be needed.
* ``repair_design`` and ``repair_timing`` warn EST-0027 (no estimated
  parasitics, wire load models): the repair times new and changed nets
  without wires, so its +0.1 ps is not the routed result.
* The fence keeps nets farther than 6 um (by their guides) out of the
  router's view. A touched net that the router takes farther than that
  from its guides could meet them unseen; the final checks of the stage
  (every net routed, violation count) do not see that either, only a
  sign-off DRC would.
* The final stage, views and sign-off were not rebuilt; the final
  database stays the routed one of s12.
