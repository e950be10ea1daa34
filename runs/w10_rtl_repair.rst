.. ----------------------------------------------------------------------
.. w10_rtl_repair.rst
.. The repaired slice RTL through synthesis, placement and global route
.. ----------------------------------------------------------------------

=====================================================================
w10: repaired slice RTL, revision A to global route
=====================================================================

Run w10 built revision A's slice engine from the RTL repair of commits
4badb47 to 3e2c363 in a new build folder under ``/var/cache`` (15 cores
of an EPYC, 47 GB). The build machine was new, so no database of runs
w07 to w09 was at hand, and every stage ran from synthesis. Each stage
ran at eight threads. Figures come from the stages' logs, time files
and path reports, and from ``signoff run --only size``.

1. The repair
=============

The three defects, each found at the ports, and the checks that now
catch them are the following. Each check fails on the RTL of commit
f3f83f2 with the message given.

==========================================  ==============================  =================================================
Defect                                      Check                           Message on the RTL before the repair
==========================================  ==============================  =================================================
A slice's first line takes G + 2 or G + 3   ``odd_groups``, ``workload``    ``line 1 took 1282 cycles for 1280 groups``
A group waits after three word requests     ``diverse``                     ``line 0 took 109 cycles for 107 groups``
A mid-frame core reset pulses sts_error[1]  ``core_reset``                  ``sts_error[1] pulsed ... from short reset 0``
==========================================  ==============================  =================================================

The rate buffer's window now shows six mux words from a prefetch queue
of eight 64-bit words, and the demultiplexer routes up to six words a
cycle, one to each substream (specification, section 7.1). At a slice
end the owed words are dropped and the next slice's start words routed
in the same cycle, and the VLDs take a word pushed in their restart
cycle as the new slice's first. Frame control counts a fall of the FIFO
side's reset as a link reset alone only once it has seen that reset low
since its own reset.

2. Area
=======

The slice grew by the window, the wider prefetch queue and the six-way
word selection. The outline is frozen (specification, section 9.1), so
the starting utilization rises. The following table gives the figures
of the syntheses of this run, with the RTL before the repair (commit
f3f83f2) synthesized in this run for its module areas. The cell counts
are ``signoff run --only size`` figures, except the first, which is run
w09's.

============================  ===========  ==========  ==========  ==========  ==========
Figure                        f3f83f2      4badb47     6066481     3e2c363     0e3860d
============================  ===========  ==========  ==========  ==========  ==========
cells after synthesis         66,930       not run     78,396      79,221      78,868
rate buffer, um2              318.3        734.9       738.0       738.0       see text
demultiplexer, um2            54.4         384.0       277.1       277.9       see text
scan-inserted cell area, um2  about 9,310  10,027.5    9,849.3     9,934.7     9,924.2
slice starting utilization    48.8%        52.5%       51.6%       52.1%       52.0%
============================  ===========  ==========  ==========  ==========  ==========

Commit 4badb47 gave each substream two words a cycle. Commit 79f3df7
gave it one, which is all that a group can use, and took the
demultiplexer from 384.0 to 216.0 um2. The two routing outcomes of
commit 6066481 (section 3) added 61 um2 back.

3. Placement timing
===================

The first complete placement of the repaired RTL (commit 51af9a8) read
a setup WNS of -219.1 ps. Every one of the 20 worst paths started at
``u_rate_control/update_skip`` and passed the decode enable into the
demultiplexer::

   u_slice_ctrl/_1077_/Y (INVx3_ASAP7_75t_SL)          255.1
   u_demux/_2261_/Y (INVx2_ASAP7_75t_SL)               699.8
   u_rate_buffer/excess_owed[3]$_SDFF_PN0_/D          1337.3
                                                       -219.1   slack (VIOLATED)

The routing logic took the decode, which selects the slice-end case,
and gave the count of words taken 445 ps later. That count then fed the
excess-beat sums through the count of beats touched, the prefetch shift
and the read pointer. Commit 6066481 forms both cases' routing from
registers and lets decode select, and takes the touched count into the
excess sums a cycle late. The second placement read -46.6 ps: synthesis
had merged the select back into the routing, and the count still left
the demultiplexer 386 ps after decode, now on paths to the read pointer
and the prefetch registers. Commit 3e2c363 marks the two cases' results
as kept nets, and takes the demultiplexer's busy output, read only in
cycles without a decode, off the decode path, which removed the
frame-end flush from the credit sums' paths.

The following table gives the stage results of revision A's slice. The
first row is run w03's, on the RTL before the repair.

=========================  =========  ==========  ==========  =========  ==========
Stage, commit              WNS (ps)   TNS (ps)    hold (ps)   overflow   area (um2)
=========================  =========  ==========  ==========  =========  ==========
place, w03 (e4af7d2)       +7.3       0.0         +7.5                   9,424.8
place, 51af9a8             -219.1     -63,166.6   +9.2
place, 6066481             -46.6      -3,443.8    +7.8
place, 3e2c363             +6.9       0.0         +9.4                   10,113.2
cts, w03 (e4af7d2)         +13.2      0.0         +9.5                   9,789.9
cts, 3e2c363               -9.4       -10.5       +4.6                   10,490.7
grt, w03 (e4af7d2)         +26.9      0.0         +6.7        0          9,833.1
grt, 3e2c363               +9.2       0.0         +10.0       0          10,527.2
place, 0e3860d             +8.1       0.0         +7.9                   10,051.8
cts, 0e3860d               +9.4       0.0         +9.9                   10,419.7
grt, 0e3860d               +23.0      0.0         +9.0        0          10,449.3
=========================  =========  ==========  ==========  =========  ==========

At commit 3e2c363 the clock tree stage's worst paths still ran from
decode through the demultiplexer into the rate buffer's read pointer and
the prefetch queue's clock gates. Before its repair the gates' enables
read -208.5 ps with a slew of 313 ps, on a net that the tree had split
over the gates' parts. The synthesized netlist showed that the kept nets
had not stopped the merge: decode entered the demultiplexer's logic nine
cells before its output::

   u_slice_ctrl/_1094_/Y (INVx6_ASAP7_75t_SL)          593.4
   u_demux/_2995_/Y (INVx5_ASAP7_75t_SL)               917.5
   u_rate_buffer/read_pointer[7]$_SDFFE_PP0P_/D       1428.5
                                                        -9.4   slack (VIOLATED)

Commit 0e3860d therefore brings both counts out of the demultiplexer and
selects one in the slice, across a module boundary that synthesis keeps,
and forms the rate buffer's pop count from a table of phase and count.
Global route of commit 3e2c363 repaired to +9.2 ps with no overflow, 17.7
ps less than the RTL before the repair.

Commit 0e3860d ran in a second build folder at six threads a stage. Its
placement's worst paths start at the VLDs' registered requests and end
in the prefetch queue (13 of the 20 worst) or in the VLDs' own loops,
and no path of the 20 passes the decode enable. Its global route read
+23.0 ps of setup at SS and +9.0 ps of hold in its own report, with no overflow,
3.9 ps of setup less than run w03 on the RTL before the repair. The
module areas of this synthesis were not read.

The global-route database of commit 0e3860d, drawn by ``flow/image.tcl``
and reduced to 1,000 pixels wide, is ``runs/w10_slice_grt.png``.

4. Detailed route
=================

A route of commit 3e2c363's global-route database was started by hand
(``flow/route.tcl`` at nine threads, beside the second build folder)
and stopped in its early passes once commit 0e3860d had reached global
route, so that the router served the later RTL. It left no result.

Commit 0e3860d's slice was then routed by make in the second build
folder (``make eco-slice``, route and ECO at 12 threads). The route
stage took 2,050 s and left no router violation. Its ECO stage read
the extracted route at +23.0 ps of setup (SS) and +1.9 ps of hold
before its swaps, and::

   1 clock drivers get a twin before the route: clkbuf_leaf_72_core_clk_regs
   297 nets touched by the repair (0 of them left without wires by it), 139 cells new, moved or resized
   step detailed route            1567 s
   149 router violations left: marker round 1 follows in a session of its own

The first session took 1,990 s. Its 149 markers lie across the slice (x
3.0 to 258.3 um, y 17.7 to 80.1 um), not in the west-edge corner of
runs w07 and w09, and were not analysed further.

The marker round took 2,919.6 s (its detailed route 2,646 s, 4,931
nets routed again) and ended with no router violation, so the ECO stage
took 4,909 s in all (run w09 on the RTL before the repair: 5,692 s on a
slower machine). Its own report read::

   router violations 0
   setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 1.0 ps
   core_clk   slow   registers    6070    289.1    318.4    342.2     53.0
   core_clk   slow   srams          10    209.3    289.8    331.0    121.7

These are the ECO stage's figures, not sign-off's.

5. Not run
==========

The slice's final stage, GDS and views, revision A's top, revision B,
every sign-off run, the project's checks, the flat timing and the pin
comparison of the repaired RTL were not run in this session, since they
could not end within it. The gate-level simulation of the repaired
netlists was not run.
