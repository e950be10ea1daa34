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
of each synthesis of this run.

===================================  ============  ============  ============
Figure                               f3f83f2       79f3df7       3e2c363
===================================  ============  ============  ============
cells after synthesis (``size``)     66,930        78,396        79,221
rate buffer, um2                     318.3         738.0         see below
demultiplexer, um2                   54.4          216.0         see below
scan-inserted cell area, um2         about 9,310   9,866.5       9,934.7
slice starting utilization           48.8%         51.7%         52.1%
===================================  ============  ============  ============

The first column's cell count is run w09's sign-off figure, and its
module areas come from a synthesis of commit f3f83f2 in this run. The
first version of the repair (commit 4badb47), with two words to each
substream a cycle, gave 10,027.5 um2 (52.5%).

3. Placement timing
===================

The first placement of the repaired RTL read a setup WNS of -219.1 ps.
Every one of the 20 worst paths started at ``u_rate_control/update_skip``
and passed the decode enable into the demultiplexer::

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
and the prefetch registers. Commit 3e2c363 keeps the two cases' results
as nets, so that decode drives only the last multiplexer, and takes the
demultiplexer's busy output, read only in cycles without a decode, off
the decode path.

===========================  ==========  ==========  ==========
Placement                    WNS (ps)    TNS (ps)    hold (ps)
===========================  ==========  ==========  ==========
run w03, RTL before repair   +7.3        0.0         +7.5
6066481 less its demux fix   -219.1      -63,166.6   +9.2
6066481                      -46.6       -3,443.8    +7.8
3e2c363                      PENDING
===========================  ==========  ==========  ==========
