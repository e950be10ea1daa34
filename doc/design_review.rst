.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------

==============================
Datolite-DSCD plan review
==============================

1. Method
=========

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it (area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, the design's own
hazards), recomputed its budgets and reported only faults they could show.
Every finding below changed the plan, and each names the bench run or flow
run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in the top-level testbench.

2. Findings
===========

The findings, their failing cases, fixes and coverage are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 6 33 18

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - At 3,840 pixels and 12 bpp with the recommended parameters the
       decoder's rate-buffer model needs rbsMin = 8,192 - 2,048 + 341 x 12
       + 1,280 x 15 = 29,436 bits per slice, against 8,192 bits of SRAM.
       With the link at the stream rate about 21 kbit per slice has nowhere
       to wait.
     - high
     - Engines decode as soon as bits are present and are flow-controlled
       at both ends. The link layer holds rbsMin - 8,192 bits per slice and
       the chunk de-interleave (integration notes, section 2).
     - ``paced``: link at the stream rate, longest credit wait reported
   * - R2
     - A 3,840-pixel slice line takes 1,280 groups, 1.506 us at 850 MHz.
       A CVT reduced-blanking v2 line at 7680 x 4320 and 144 Hz lasts
       1.501 us, so an engine falls behind by about four groups a line.
     - high
     - The design basis is full pace for a vertical blank of up to 291
       lines, with no per-line stall at even group counts. Longer blanks
       need buffering in the scaler (integration notes, section 3).
     - ``odd_groups`` and ``workload``: clocks per line asserted equal to
       the group count; ``workload``: pixel rate figure
   * - R3
     - In a 185 x 63 um slice with a 44 um macro row, 22,000 cells fill
       81% of the logic band while the top strip is at 25%. Revision B
       takes 96%.
     - high
     - Utilization is counted over placeable area, per region as well as
       for the block, and each region stays within 5 points of the block.
       The top strip shrinks to 12 um and the slice grows.
     - floorplan check in CI (utilization per region)
   * - R4
     - Ten macros with a channel and halo on every edge make a 198.84 um
       row against a 185 um slice.
     - high
     - Pinless edges abut with no halo. The row is 178.84 um in a 211 um
       slice.
     - floorplan check in CI, ``signoff run --early`` on the placed slice
   * - R5
     - 12,000 scan flops at 0.3645 um2 take 4,374 of the 6,400 um2 that
       were assumed for all cells, and hold buffers at about 750 SRAM
       inputs per slice were in no count.
     - medium
     - Area is estimated as flops x 0.3645 plus other cells x 0.09 um2,
       and hold buffers are counted on their own line. The outline is
       derived again from measured area at RTL freeze.
     - first synthesis counts in the run records
   * - R6
     - The stock abstract writer obstructs M7 over the whole outline, so
       the hand-off LEF shows none of the reserved M7 tracks free.
     - high
     - The hand-off LEF obstructs M7 only over the top's own shapes, and a
       project check counts the free tracks.
     - M7 check on the hand-off LEF (not yet built)
   * - R7
     - At 1,280 pixels (427 groups) parity gives 214 read slots and 213
       write slots, so one write per line is lost. At 24 pixels the read
       of line n + 1's first word meets the write of line n's.
     - high
     - The lone last group of an odd line is kept in a register that the
       next line's window reads, so an odd line needs no extra write slot
       and no stall. The advance enable stalls while the word that the
       read-ahead needs is not yet written, and a line of one or two groups
       is followed by one empty record.
     - ``odd_groups``, ``narrow``, ``paced``
   * - R8
     - An engine stalled on a link gap has its stage clock gates closed.
       A synchronous reset then leaves loop state at the old frame's
       values.
     - high
     - Each stage clock gate is enabled by the advance enable or by the
       synchronized reset.
     - ``core_reset`` (reset during a link gap)
   * - R9
     - With full rate buffers at the end of frame f, frame f + 1's PPS
       arrives within nine cycles and would change the constants under
       frame f's tail. A frame short by one beat would shift an engine's
       data for every later frame.
     - high
     - A frame's first beat waits at the FIFO head until every engine has
       ended the previous frame. A starved engine then ends its frame with
       an error, and an unsupported PPS drops its frame the same way.
     - ``pps_change``, ``short_frame``, ``unsupported``
   * - R10
     - After ``core_rst_n`` falls, ``in_ready`` stayed high for up to three
       link edges and those beats were lost. A link reset alone restarted
       the write pointer while the read side did not know. ``pxN_valid``
       stayed high into a core reset.
     - high
     - The FIFO, credits and dispatcher reset from synchronizers fed by
       both reset pins, and ``in_ready`` rises only when both sides have
       left reset. The gates after the ``in_ready`` and ``pxN_valid`` flops
       were later replaced by an ordered, synchronized assertion (S3).
     - ``core_reset``, ``link_reset`` (a beat offered in the first cycle
       after each reset)
   * - R11
     - With strict alternation of beats between engines, an engine that
       needs more bits waits behind the other's beat at the FIFO head for
       about 120 clocks.
     - medium
     - Each beat names its engine (``in_slice``) and ``in_ready`` is a
       credit per engine, so the FIFO never holds a beat that cannot be
       delivered.
     - ``diverse`` (one stream held off), ``ten_bit`` (back-pressure on one
       stream)
   * - R12
     - A P-mode group g makes a new color X, and group g + 1 in ICH mode
       with index 0 must read X. With the history updated a cycle late,
       g + 1 reads the previous color and every later group drifts.
     - medium
     - The history update and the next group's lookup form a one-cycle
       loop beside the reconstruction loop.
     - ``ich_text``

A further point was taken into the interface specification without a
plan change: a pixel stream held off for long stalls the other stream once
the link layer's queue for that slice is full.

3. Second review of the plan
============================

A second reading of the plan against the requirements found the six
cases below. Each held for the plan as written. The table gives how the
design answers each, and the bench check that shows it. Checks are named
by the run that hosts them, and the reset-edge assertions hold in every
run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 6 33 18

   * - ID
     - Failing case
     - Sev.
     - Answer in the design
     - Covered by
   * - S1
     - On a link paced at the stream rate, a frame's last beat leaves the
       FIFO and the next frame's first beat reaches the head one cycle
       later. An engine still working on the last beat counts as waiting
       for data, so the short-frame rule would cut off a good frame.
     - high
     - An engine is ended early only when it needs a mux word that neither
       its rate buffer nor its read prefetch holds, with no beat for it
       between the FIFO head and its rate buffer, for 16 consecutive
       cycles. The count was two cycles long and now ends the engine in
       exactly the sixteenth cycle.
     - ``paced`` (four frames back to back on a paced link, each next
       first beat offered right behind the last data beat), ``short_frame``
   * - S2
     - Credits counted rate-buffer room only. A run of beats for one
       engine at the full link rate fills the 8-entry FIFO, which drains
       one beat per two core cycles, and later beats are lost.
     - high
     - ``in_ready`` also needs a FIFO entry, counting the beat in the input
       register and the beat transferring in the same cycle.
     - ``short_frame`` and ``unsupported`` (bursts of 48 beats for one
       engine at each frame start, both rate buffers empty)
   * - S3
     - Reset synchronizers asserted asynchronously, and ``in_ready`` was
       gated after its flop, so it could fall at any point of a
       ``link_clk`` cycle. ``link_rst_n`` reached core flops' D inputs
       unsynchronized.
     - high
     - Every reset is synchronized on assertion and release. ``in_ready``
       falls first from its own flop, and the FIFO, credits, dispatcher and
       engines reset only after a handshake from the link side.
       ``pxN_valid`` is the engine's own flop.
     - every run (port edges only at clock edges), ``core_reset``,
       ``link_reset`` (pins moved off the clock edges, short pulse)
   * - S4
     - After a core reset alone, the link layer goes on with the old
       frame's data beats. Steered as usual they fill the rate buffers and
       the next frame's first beat never arrives.
     - high
     - An engine with no frame in progress takes each beat, drops it,
       returns its credit and pulses ``sts_error[2]``. The interface states
       this.
     - ``core_reset`` (old frame continued, then a new frame)
   * - S5
     - The packing of chunks into 128-bit beats was open. A slice whose
       chunk is not a multiple of 16 bytes decodes padding as data if the
       link layer and the engine read it differently.
     - medium
     - The bytes of a column form one stream across chunks, lines and
       slices, first byte in ``in_data[127:120]``. Only the column's last
       beat in a frame is padded.
     - the case generator (packing checked per column of every case),
       ``pps_change`` (600 pixels at 10 bpp, 750-byte chunks), ``narrow``
       (19.5-byte chunks)
   * - S6
     - A slice narrower than the distance from line-memory read to write
       stalls on a word that stages frozen by the same stall must write.
     - high
     - Lines of one or two groups load one empty record after their last
       group, so the word is written before the next line reads it.
     - ``narrow`` (3- and 6-pixel slices)

4. Faults found later
=====================

The following faults were found by sign-off and flow runs after the
reviews. Each is fixed at its cause, and the table names the run or check
that found it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 6 33 18

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Found by
   * - L1
     - From an all-ones power-up state ``in_ready`` is high until the
       power-up reset reaches it at the third ``link_clk`` edge. A link
       layer that offers beats from time zero has some taken and then
       lost, and the rest of that frame pulses ``sts_error[2]``.
     - medium
     - The interface requires the link layer to wait until it has seen
       ``in_ready`` low in the power-up reset, and the testbench does.
     - gate-level runs of the top from all ones (run t03)
   * - L2
     - The flow found synchronizer stages by a glob on instance paths, so
       ``g_engine[0]`` in a path was read as a character class. The
       credit synchronizers' first stages were not known, and scan chain
       2 ended on one.
     - medium
     - Paths are compared as literal prefixes.
     - crossings check of the top (run t03)
   * - L3
     - The tree builder's latency balancing put about 100 ps of delay
       buffers above the ungated registers, so rate control launched late
       against the gated first stage of reconstruction (-106.6 ps).
     - high
     - The clock-tree stage removes the balancer's delay buffers.
     - run s02
