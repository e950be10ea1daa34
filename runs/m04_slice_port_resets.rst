.. ----------------------------------------------------------------------
.. m04_slice_port_resets.rst
.. Slice port reset checks against survivor 93
.. ----------------------------------------------------------------------

==============================================
m04: slice port resets and survivor 93
==============================================

Survivor 93 of run g04's slice draw drops the reset of the rate buffer's
input register (``rtl/dscd_rate_buffer.sv`` line 76, ``rst_n`` stuck at
1). Run m03 showed that it changes the slice's ports only when a beat is
offered to a slice in reset, which the top never does. Commit 2ea9f72
adds a standalone slice to the testbench, whose own ports the
``core_reset`` run drives beside the top. The bench stays at twelve
runs, the most that sign-off's design check allows.

1. Checks
=========

The standalone slice leaves its power-up reset, decodes 16 groups of
frame 0 of the case ``reset_traffic``, and is then reset for 12 cycles
with a data beat on its pins. It is reset again for one cycle and for two
cycles among stale data beats, and last for six cycles with the next
frame's first PPS beat offered from inside the reset. The run checks the
following at every edge of the standalone slice's clock:

- ``beat_ready``, ``px_valid`` and the pulse outputs are low after the
  engine's first reset edge, the second edge after ``rst_n`` falls
  (design specification, section 4), through the cycle after its last
  reset edge;
- a beat offered in the first cycle after ``rst_n`` rises is not taken;
- each stale data beat after a reset is dropped with one credit and one
  ``err_excess`` pulse, and no credit comes without a beat;
- the last frame decodes all 1,280 groups against the reference model's
  pixels, with one ``frame_end`` and no error pulse.

2. Results
==========

The runs below were made with ``tests/tb/run.sh`` (Verilator, three build
jobs) and with ``signoff run --only design,bench`` on both levels, before
the commit. The mutant was made by hand in a copy of the RTL outside the
repository.

==========================================  ===================================================
Run                                         Result
==========================================  ===================================================
all twelve runs, RTL                        0 of 12 failed, 4.8 s
``core_reset``, survivor 93 applied         FAIL at the power-up reset, core cycle 3
``signoff --only design,bench``, slice      PASS, 15 of 15 bench items, all three slice copies
``signoff --only design,bench``, top        PASS, 16 of 16 bench items
==========================================  ===================================================

The mutant's failing line reads::

   BENCH FAIL standalone slice: beat_ready is high at core edge 3 after rst_n fell (rst_n now 0, beat_valid 0), while the engine is in reset (test core_reset, 2.940 ns, core cycle 3)

3. Not covered
==============

A dry run of CI on commit 47cf476 then ran sign-off's mutant groups on
both levels. The slice's draw left survivor 94 alone, and the top's draw
left survivors 2, 5 and 19, which run m03 gives::

   note: survivor 94 (control): rtl/dscd_pps_regs.sv:259: u_pps_regs.step[0] inverted in '(index % 2) == int'(step[0]) && thresh[index] > thresh[index + 1]', in the logic of u_pps_regs.thresh_next No gate-level run of the new
checks was made outside sign-off's gatesim group.

The design specification does not state when ``beat_ready`` falls after
``rst_n`` falls. In the RTL it stays high for two edges, because the
engine registers its reset once more, so a beat offered at the first
edge transfers and is lost. Each scripted reset in the run took one such
beat. The top's dispatcher resets a cycle before the slice and offers
nothing then, so no beat is lost at the top. The check that
``beat_ready`` stays low in the cycle after the last reset edge follows
the RTL, not a stated rule, and a one-cycle reset is judged by it alone.
