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
