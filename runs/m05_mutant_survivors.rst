.. ----------------------------------------------------------------------
.. m05_mutant_survivors.rst
.. Survivors of the mutant draws after run m04
.. ----------------------------------------------------------------------

==============================================
m05: survivors of the draws after run m04
==============================================

Run m04 caught slice survivor 93 and left survivor 94 in the slice's draw
and survivors 2, 5 and 19 in the top's. Each of the four was taken again
on commit 16e136b to find a check that the interface or the design
specification supports and that the sign-off bench can make. None was
found. Survivors 94, 2 and 5 need an input that the documents rule out or
that no input gives, and survivor 19 changes only ``px0_data`` while
``px0_valid`` is low and the register file's read pins, which the
sign-off bench cannot see. The bench, the cases and the RTL are
unchanged, and the four survivors stand.

1. Method
=========

Each survivor's change was applied by hand to a copy of the RTL outside
the repository. The copy changes the module, so that every instance
carries it, where sign-off's top draw changes one instance. Each copy
ran the twelve bench runs with ``tests/tb/run.sh`` (Verilator, three build
jobs). The changes are given in the following table.

========  ==========================  =================================================
Survivor  Line                        Change in the copy
========  ==========================  =================================================
94        ``dscd_pps_regs.sv:259``    ``int'(step[0])`` made ``int'(step[0] == 1'b0)``
2         ``dscd_recon.sv:403``       ``~lt_c`` made ``1'b1`` in ``take_a0``
5         ``dscd_vld.sv:296``         ``start_high`` made ``start_high ^ 7'b0010000``
19        ``dscd_sram_rb.sv:17``      ``.ren_in`` of ``u_regfile`` tied to ``1'b1``
========  ==========================  =================================================

A probe, bound into every ``fakeregfile_128x64`` instance of a separate
build, records each write and fails a read of an address that has not
been written since its last read. Reads are judged from 60 ns, after the
power-up reset has cleared the pointers. The probe reaches inside the
design, which the sign-off bench may not do, so it stays in the build
folder.

The mutant runs of both levels were read to see what they simulate. The
top's draw is built from a flattened ``dscd_top`` (``mutants/mutated.v``)
beside the unmutated RTL of ``dscd_slice``, so the standalone slice of the
bench carries no top mutant. The slice's draw replaces ``dscd_slice`` in
all three copies.

2. Results
==========

The following table gives the runs of section 1.

==========================================  ===================================================
Run                                         Result
==========================================  ===================================================
twelve runs, RTL                            0 of 12 failed, 5.9 s
twelve runs, survivor 94 copy               0 of 12 failed
twelve runs, survivor 2 copy                0 of 12 failed
twelve runs, survivor 5 copy                0 of 12 failed
twelve runs, survivor 19 copy               0 of 12 failed
twelve runs with the probe, RTL             0 of 12 failed, no read without an unread word
twelve runs with the probe, survivor 19     12 of 12 failed, first at 60.564 ns in ``u_slice0``
``core_reset``, PPS in mid-frame, RTL       FAIL at the standalone slice's group 336 of 1,280
``core_reset``, PPS in mid-frame, 94 copy   FAIL at the same group with the same pixels
==========================================  ===================================================

The last two runs used a copy of the bench in the build folder that
offers the frame's eight PPS beats again to the standalone slice once 320
groups of its last frame have left, with ``frame_active`` high.

In the ``core_reset`` run of the survivor 19 copy, the standalone
slice's register file made 2,403 reads, 1,610 of them without an unread
word. The probe's first failing line reads::

   BENCH FAIL probe dscd_tb.dut.u_slice0.u_rate_buffer.u_sram.u_regfile.rb_read_probe: register file read of address 0 at 60.564 ns, which holds no word written since its last read

3. Survivors
============

3.1 Slice survivor 94, threshold sort order
-------------------------------------------

Only the rate control reads ``cfg_thresh``, and only the updates of a
frame use what it reads. The two sort orders differ only during the 14
sort rounds, as run m03's trial of all 16,384 inputs of zeros and ones
found. A frame starts on ``pps_done``
(``rtl/dscd_slice_ctrl.sv`` lines 79 and 84), which follows the check
sequence's sixteenth step, two steps after the last sort round
(``rtl/dscd_pps_regs.sv`` lines 247 and 299 to 306). However soon the
data beats follow the PPS, the sort has ended when the frame starts.

A sort inside a frame needs a first PPS beat while ``frame_active`` is
high, in DECODE or DRAIN, where ``dscd_pps_regs`` takes the beats although
``dscd_slice_ctrl`` ignores them (line 78), or in CAPTURE in the cycle
before the previous PPS's ``pps_done``. "Datolite-DSCD design
specification", section 3.4, gives frame control's hold for this case,
and section 5.2 states that the static fields of the PPS are stable while
a frame is in progress. In either case the new check sequence clears
``cfg_groups`` while the frame decodes (``rtl/dscd_pps_regs.sv`` lines
222 to 234), so the unmutated engine leaves its stated behaviour as well
and no expected output exists to check. The unmutated RTL, given the
frame's own PPS again in mid-frame, gave wrong pixels 16 groups later
(section 2). The standalone slice could be given such a PPS, but it would
be outside the engine's use, and the survivor stands. Section 4 of the
specification did not state at the engine boundary when a first PPS beat
may be offered. It now states that this is only while ``frame_active``
is low.

3.2 Top survivor 2, pixel 0 median selection
--------------------------------------------

The mutant differs only where ``a > b'``, ``a < c'`` and ``b' > c'`` hold
together, which needs a blended luma value outside 0 to 2047. The line
memory gives each luma sample as a 10-bit field (``rtl/dscd_line_mem.sv``
lines 271 to 285), so the sample v and its neighbours l and r lie in 0 to
1023 whatever the memory holds. The offset ``(l + r - 2v + 2) >>> 2``
lies in -511 to 512, and v plus the offset is ``(l + 2v + r + 2) / 4``
rounded down, in 0 to 1023. The mask tests of ``rtl/dscd_recon.sv`` lines
207 and 208 find an offset above h or below -h exactly when h is a power
of two, and at qlevel 0 both clamps give v. A clamped blend therefore
moves v by h towards v plus the offset only when the offset is larger
than h, and lies between the two (lines 193 to 217). The sample and the
offset load through the same clock gate (``rtl/dscd_line_mem.sv`` lines
236 to 240 and 289 to 290), so they belong to the same group. No input
reaches the condition, and no check is added. The blend script of run m03
was not run again.

3.3 Top survivor 5, start of the Cg unit at the size clamp
----------------------------------------------------------

The argument of run m03 was read again against the RTL. ``high`` needs a
Cg qlevel above the sample depth, which needs QP 18 at 8 bits or QP 22 at
10 bits (``rtl/dscd_vld.sv`` lines 50 to 64). A supported PPS holds every
range's largest QP to 15 or 19 (``rtl/dscd_pps_regs.sv`` lines 285 to
292), the start QP is range 0's largest, and every QP step of the rate
control stays within the range's limits or takes the flatness QP, which
is limited to the same value (``rtl/dscd_pps_regs.sv`` line 295,
``rtl/dscd_rate_control.sv`` lines 274 to 320). No input reaches the
condition, and no check is added. The probe of run m03 was not run
again.

3.4 Top survivor 19, read enable of slice 0's rate buffer
---------------------------------------------------------

"Datolite-DSCD design specification", section 7.1, states that the read
side reads one word a cycle into the prefetch queue while the queue,
counting a read in flight, has room. The mutant reads the register file
in every cycle, which the probe of section 2 catches in every run. The
sign-off bench cannot make that check, because it may not reach inside
``dut``. The top's mutant runs also simulate a flattened netlist, in
which the register file is the instance
``\u_slice0.u_rate_buffer.u_sram.u_regfile`` of ``dscd_top`` and not the
RTL's hierarchical path. At the ports the mutant changes ``px0_data``
only while ``px0_valid`` is low, which "Datolite-DSCD interface",
section 3, leaves undefined. The survivor stands. Section 7.1 now states
the read enable directly (low in every cycle that loads no word into the
queue), as ``rtl/dscd_rate_buffer.sv`` lines 113 to 115 and 119 implement
it, so that a unit testbench of the rate buffer can check it. No such
testbench was written.

4. Sign-off runs
================

Both levels were run on the unchanged bench at three jobs::

   signoff run signoff/dscd_slice.toml --only lock,design,bench -j 3 --out build/so_slice
   signoff run signoff/dscd_top.toml --only lock,design,bench -j 3 --out build/so_top
   signoff run signoff/dscd_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_slice_full
   signoff run signoff/dscd_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/so_top_base

The verdict lines were::

   SIGNOFF PARTIAL dscd_slice (not signed off): 2 passed; not applicable: lock; ...
   SIGNOFF PARTIAL dscd_top (not signed off): 2 passed; not applicable: lock; ...
   PASS  mutants      2 of 2 items passed, 443 s
   SIGNOFF PARTIAL dscd_slice (not signed off): 4 passed; not applicable: lock; ...
   PASS  mutants      2 of 2 items passed, 748 s
   SIGNOFF PARTIAL dscd_top (not signed off): 4 passed; not applicable: lock; ...

The lock check found no lock to compare with. The top's draw again
replaced mutants 27 and 106 as proved equivalent. The following table
compares the mutant counts with run m03.

==========================  ===================  ===================
Figure                      m03                  m05
==========================  ===================  ===================
slice, all modules          30 of 30             30 of 30
slice, control              18 of 20             19 of 20
slice survivors             93, 94               94
top, all modules            27 of 30             27 of 30
top, control                20 of 20             20 of 20
top survivors               2, 5, 19             2, 5, 19
==========================  ===================  ===================

5. Not checked
==============

The arguments for survivors 94, 2 and 5 rest on reading the RTL and the
documents, and are not machine proofs. The hand-made copies change every
instance of a module, not the one instance of sign-off's top draw, and
ran from one start state and one seed. The probe ran only in the build
folder, and no unit testbench of the rate buffer was written. No
gate-level run was made.

6. Rate buffer unit testbench
=============================

The rate buffer testbench (``make unit-rate-buffer``, added to ``make
ci``) drives ``dscd_rate_buffer`` and its register file model with random
beat arrival, random back-pressure at the stream window and random frame
ends, and compares it every cycle with a scoreboard built from "Datolite-DSCD
design specification", sections 4 and 7.1. The read enable, read address,
write enable, write address and write data of the register file are
observed at the pins of ``u_regfile``, which a unit bench may do. On the
RTL of commit fe8e6b7 the five runs of about 20,000 cycles each (seeds 1
to 5) passed with no error, and the target took 23 to 29 s including the
Verilator build. With the read enable tied high (survivor 19's change)
all five runs failed, the first at cycle 5 with ``read_idle: register
file read while no unread word is held``. The following table gives the
altered copies of the RTL that were run against it outside the
repository.

=====================================================  =====================================================
Copy                                                   Checks that failed
=====================================================  =====================================================
read enable tied high                                  read_idle, read_stalled, read_address and 5 more
credit returned at the upper half                      credit_return_early, credit_return_late, word_first
lower half written first                               write_data
PPS beats written                                      write_enable
no pointer restart at a frame end                      write_address
no credits returned at a frame end                     credit_return_late, credit_total
read address off by one                                read_address
``!read_pending`` dropped from ``stream_empty``        none
=====================================================  =====================================================

Every one of the bench's 25 checks failed on at least one of 21 copies.
The copy that passes drops the read-pending term from ``stream_empty``.
After a delayed read the queue still holds at least two words, so no
state that the term changes was found, but that rests on reasoning and on
seven runs of a scratch bench, two of 100,000 cycles, not on a proof. Of
the 39,596 reads of the five runs, 68 came in the cycle before a frame
end, whose queue reset discards the word read. The bench counts them and
does not fail them. It bounds the credit and excess pulse latency at two
cycles plus one for each pulse queued ahead, a bound that section 7.1
does not give, and it does not cover a reset during traffic or a change
of ``beat_keep`` or ``beat_excess`` while a beat is held.
