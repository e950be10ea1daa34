.. ----------------------------------------------------------------------
.. m03_mutant_survivors.rst
.. Survivors of the mutant runs of sign-off run g04
.. ----------------------------------------------------------------------

==============================================
m03: survivors of run g04's mutant runs
==============================================

Run g04 left two control survivors in the slice's mutant draw and three
in the top's. Each was worked through the RTL by hand, and each mutated
design was simulated in all twelve bench runs with every output port
printed at every clock edge and compared with the unmutated design.
None of the five can be caught by a check that the interface allows.
Four change no port in any state that the top can reach, and the fifth
changes ``px0_data`` only while ``px0_valid`` is low, where the
interface leaves the data undefined. The bench and the cases are
unchanged, and the survivors stand.

1. Method
=========

The mutated netlists and models of run g04 were copied from its sign-off
folder and built, as its mutant runs build them, with a copy of the
bench that prints ``pxN_data``, ``pxN_valid``, ``pxN_sof``,
``pxN_eol``, the status outputs and ``in_ready`` on every rising edge of
both clocks. Each survivor's twelve runs were compared line by line with
the runs of the unmutated design, from the same all-ones start that the
mutant runs use. A second copy of the bench, built on the RTL, counted
in every run the cycles in which each survivor's condition holds. Both
copies stay in the build folder, since the probes reach inside the
design, which the sign-off bench may not do.

The following table gives what the comparison found.

========  =========  ==============================================  ====================
Survivor  Level      Ports that differ in the twelve runs            Condition cycles
========  =========  ==============================================  ====================
93        slice      none                                            0
94        slice      none                                            0
2         top        none                                            0
5         top        none                                            0
19        top        ``px0_data`` with ``px0_valid`` low, in          not probed
                     ``core_reset`` (906 edges) and ``link_reset``
                     (98 edges)
========  =========  ==============================================  ====================

2. Survivors
============

2.1 Slice survivor 93, rate buffer input register reset
--------------------------------------------------------

::

   survivor 93 (control): rtl/dscd_rate_buffer.sv:76: u_demux.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_rate_buffer.beat_ready

The mutant drops the reset of ``hold_valid``, ``hold_half``,
``hold_keep`` and ``beat_ready``. Held in reset, these registers take
their next-state values instead, and with no beat offered they settle
in two cycles. A data beat taken just before the reset stays one more
cycle as its second half and is then gone. ``hold_half`` ends at 1
where the reset gives 0, which only matters while ``hold_valid`` is
high, and ``beat_ready`` is high in the reset and in the first cycle
after it. The mutant therefore shows at the slice's own ports only when
a reset of one or two cycles meets a data beat in the register, or when
a beat is offered while the slice is in reset.

The top gives neither. ``slice_rst_n`` is registered from
``fifo_rst_n``, which resets the dispatcher one cycle earlier, so no
beat is offered during a slice reset. ``fifo_rst_n`` cannot rise before
``core_live`` has crossed to the link side and ``link_live`` has crossed
back, three core and three link edges at the least. The probe measured
slice resets of 6, 14, 20 and 33 cycles in the runs, and in
``link_reset`` the slice is reset for 14 cycles with a data beat in the
register, which the mutant survives. The only shorter slice reset is
the one-cycle pulse of an early frame end. It follows 14 counted cycles
with the engine starved and the dispatcher's slot empty, so the input
register is empty too (``stream_empty`` holds its complement). One cycle of ``beat_ready``
high after that pulse changes nothing, since the next frame's first
beat waits for ``first_allow``, which stays low until the engine's
``frame_active`` has been sampled low.

2.2 Slice survivor 94, threshold sort order
-------------------------------------------

::

   survivor 94 (control): rtl/dscd_pps_regs.sv:259: u_pps_regs.step[0] inverted in '(index % 2) == int'(step[0]) && thresh[index] > thresh[index + 1]', in the logic of u_pps_regs.thresh_next

The threshold sort is an odd-even transposition sort of 14 values in 14
rounds. The mutant starts with the odd pairs instead of the even ones.
Both are networks of compare-exchange steps, so each sorts every input
if it sorts every input of zeros and ones. All 16,384 such inputs were
tried. Both orders sort every one in 14 rounds, and with 13 rounds 6 and
7 inputs are left unsorted, so the count is exact. The sorted list is
unique, so both designs hold the same thresholds once the sort ends.
The unsupported case's third frame, whose table is unsorted and repeats
a value, takes this path in the bench today.

The lists differ only during the 14 sort cycles. The rate control is
the only reader, and its priming and candidate registers are loaded
again at the frame's start, which follows the end of the check. A
slice sorts only in its IDLE, CAPTURE or DROP state, because the
dispatcher sends a first PPS beat only while no engine is active. The
probe found 14 to 56 sort cycles in each run and none in another state.
A PPS sent to a slice in the middle of a frame would show the mutant,
but the top never sends one.

2.3 Top survivor 2, pixel 0 median selection
--------------------------------------------

::

   survivor 2 (all): rtl/dscd_recon.sv:403: '~lt_c' stuck at 1 in 'gt_b & ~lt_c', in the logic of u_slice1.u_recon.g_comp[0].take_a0

The mutant takes ``a`` for pixel 0 where the median takes ``b'``. This
needs ``a > b'``, ``a < c'`` and ``b' > c'`` together. The first two
come from 11-bit compares of the registers ``s1_b`` and ``s1_c``, the
third from a signed 14-bit compare of the blended values. They conflict
unless a blended luma value lies outside 0 to 2047, where the 11-bit
register would wrap. The blend is the above sample moved towards its
filtered value by at most ``h``, so it lies between the two. A script
ran the RTL's blend, with its 12-bit offset, its mask test and the
limit and mask that the rate control gives for each qlevel, over every
10-bit sample and every sum of its two neighbours at each of the 16
qlevels. Every blended value lay in 0 to 1023. With the limit test
removed from the script, values reach 2046, so the script does report
a value out of range. The probe never saw the three conditions
together in any run.

2.4 Top survivor 5, start of the Cg unit at the size clamp
----------------------------------------------------------

::

   survivor 5 (all): rtl/dscd_vld.sv:296: u_slice1.u_vld_cg.start_high[4] inverted in 'high ? start_high : start_unclamped + 7'(3 * r)', in the logic of u_slice1.u_vld_cg.coded_start (Yosys's $mux, pin B, bit 4 of 7)

``start_high`` is picked for the required size ``r`` of the previous
unit only when ``r`` exceeds the depth less that unit's qlevel, that is
when ``r`` is larger than the unit's own largest size. A unit's size is
its predicted size plus its prefix, and a prefix past the room gives the
largest size, so the size never exceeds the largest. The required size
found from the unit's residual bits never exceeds its size. An ICH unit
leaves both the required size and the qlevel as they were, and a slice
start sets them to 0 and 0. So ``high`` is never true for the size
that ``required_hot`` selects, and the mutated mux input is always
masked. The one way round this is a qlevel above the depth, from QP 18
at 8 bits or 22 at 10 bits, which the range check of a supported PPS
and the flatness limits keep out. The probe never saw ``high`` for the
selected size in any of the three VLDs of either slice.

2.5 Top survivor 19, read enable of slice 0's rate buffer
---------------------------------------------------------

::

   survivor 19 (all): rtl/dscd_sram_rb.sv:15: u_slice0.u_rate_buffer.u_sram.read_enable stuck at 1 at pin ren_in of u_slice0.u_rate_buffer.u_sram.u_regfile

With the read enable held high the register file reads the word at
``read_pointer`` on every edge. A fill uses the data in the cycle after
a real read, when both designs hold the same word. The other reader of
``read_data`` is the last prefetch slot when the queue moves up, and
that slot then lies past ``prefetch_count`` and is replaced before it is
counted. The stream window reads past the count, and its words flow
through the pipeline without a valid. That is the difference the
comparison found, in ``px0_data`` after each reset with ``px0_valid``
low. "Datolite-DSCD interface", section 3, defines ``pxN_data`` only
while ``pxN_valid`` is high, so a check on it would hold the design to
more than its interface. No group that transfers changes.

3. Sign-off runs
================

The slice and the top were run one after the other at three jobs on
the unchanged bench::

   signoff run signoff/dscd_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff_slice
   signoff run signoff/dscd_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff_top

Every check passed in both runs, the mutant check with the same
survivors as in run g04::

   PASS  mutants      2 of 2 items passed, 246 s
   SIGNOFF PARTIAL dscd_slice (not signed off): 5 passed; not run: gatesim, size, ...
   PASS  mutants      2 of 2 items passed, 538 s
   SIGNOFF PARTIAL dscd_top (not signed off): 5 passed; not run: gatesim, size, ...

The top's draw again replaced mutants 27 and 106 as proved equivalent.
The bench runs took 79 s at the slice and 89 s at the top, and ``make
check-cases`` passed. The following table compares the mutant counts
with run g04.

==========================  ===================  ===================
Figure                      g04                  m03
==========================  ===================  ===================
slice, all modules          30 of 30             30 of 30
slice, control              18 of 20             18 of 20
slice survivors             93, 94               93, 94
top, all modules            27 of 30             27 of 30
top, control                20 of 20             20 of 20
top survivors               2, 5, 19             2, 5, 19
==========================  ===================  ===================

4. Not checked
==============

The arguments for survivors 93, 94, 2 and 5 rest on reading the RTL,
with the two scripts above for the sort and the blend. They are not
machine proofs of the whole design, and the scripts, the port
comparison and the probes ran in the build folder and are not part of
the repository. The sign-off's own proofs of these mutants ended at
their time limit in run g04 with empty logs. The slice-level effects of
survivors 93 and 94 were reasoned, not simulated, since the bench
drives only the top. The port comparison covers the twelve runs from
one start state and one seed.
