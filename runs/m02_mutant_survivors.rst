.. ----------------------------------------------------------------------
.. m02_mutant_survivors.rst
.. Surviving mutants, top unit bench and four-state check
.. ----------------------------------------------------------------------

========================================================
m02: surviving mutants, top unit bench, four-state check
========================================================

The mutant runs of run m01 were repeated on commit 2380d3b, at four jobs,
before any change::

   signoff run signoff/dscd_top.toml --only bench,mutants -j 4 --out build/signoff/mut_top
   signoff run signoff/dscd_slice.toml --only bench,mutants -j 4 --out build/signoff/mut_slice

They gave the same six survivors as run m01. The read-enable mutant that
run m01 lists as top 20 is number 19 in this draw. The reports gave::

   dscd_top    all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   dscd_top    survivor 11 (all): rtl/dscd_frame_ctrl.sv:155: bit 1 of a constant inverted in
               'quiet <= 4'd0;', in the logic of u_frame_ctrl.g_abort[0].quiet
   dscd_slice  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

One survivor, top 11, is reachable and is now caught. The other five are
shown below to change no output in any state that the top can reach, and
stay listed as survivors.

1. Early-end pulse (top 11)
===========================

The mutant restarts engine 0's quiet count at 2 instead of 0, so an
engine that runs out of data is ended after 12 counted cycles instead of
14, and the ``sts_error[1]`` pulse and the engine's reset come two cycles
earlier. The bench counted the pulse but not its time, and the interface
gave no time at the ports.

The count follows from frame control and the engine. The engine raises
``starved`` one cycle after the first cycle in which its decoder cannot
take the next group, frame control samples it once more, counts 14
cycles (0 to ``QUIET_CYCLES``), ends the engine in the last of them and
registers the pulse. The pulse is therefore high 17 cycles after the
engine's last decode. With the pixel port ready, that last group
transfers 5 cycles after its decode. In the ``short_frame`` run, engine
0's last group of frame 0 transferred at core cycle 686 and the pulse
was sampled at cycle 698. The interface now gives this count in its
table of status outputs ("Datolite-DSCD interface", section 4): high at
the twelfth ``core_clk`` edge after the edge on which the engine's last
group transfers, while ``pxN_ready`` stays high and the next frame's
first beat already waits at the head of the input FIFO.

The bench times each expected early end against that count
(``EARLY_END_EDGES``) and fails a ``short_frame`` run in which not every
expected early end was timed. It was run once with the mutant made by
hand (both engines' counts restarting at 2) and once each with the count
changed to 11 and 13::

   BENCH FAIL engine 0: sts_error[1] pulse 10 core edges after the last group of frame 0, 12 expected
   BENCH FAIL engine 0: sts_error[1] pulse 12 core edges after the last group of frame 0, 11 expected
   BENCH FAIL engine 0: sts_error[1] pulse 12 core edges after the last group of frame 0, 13 expected

In the sign-off run after the change, mutant 11 is caught by
``test=short_frame``.

2. Survivors shown equivalent
=============================

Each of the following arguments was made by reading the RTL. The
sign-off command proved none of them equivalent, and no other proof was
run.

=============================  ================================================================
Mutant                         Why no reachable state shows it
=============================  ================================================================
Top 2, ``~lt_c`` stuck at 1    The term is ``gt_b & ~lt_c & s1_b_gt_c``, that is a > b',
in pixel 0's median            b' > c' and not a < c'. The line memory holds reconstructed
                               samples, which are clipped to the sample range, and each
                               blended value b' or c' lies between a stored sample and its
                               filtered value. Both therefore fit the 11-bit registers
                               unchanged, and the registered b' > c' agrees with the
                               comparison of those registers. Where a > b' and b' > c', a > c'
                               holds and ``lt_c`` is 0, so the stuck value changes nothing.
Top 5, bit 4 of                ``start_high`` is selected only when the required size r of
``start_high`` inverted        the last non-ICH unit exceeds depth less that unit's qlevel.
in the Cg decoder              r is at most that unit's size, and its size is at most the
                               largest size at its qlevel, depth less qlevel. Both registers
                               are taken from the same unit and held across ICH units. The
                               support check limits every QP to 15 at 8 bits and 19 at 10
                               bits, so the qlevel stays below the depth, and after a restart
                               r is 0. The selection never happens.
Top 19, rate buffer read       The register file then reads the word at the read pointer in
enable stuck at 1              every cycle. The prefetch queue takes read data in the cycle
                               after a real read, when both versions read the same address,
                               or into its last slot on a pop with no fill. That slot then
                               lies beyond the queue's count, only a fill makes a slot valid,
                               and only valid slots are offered as mux words.
Slice 93, lost reset of        An engine enters and leaves a link or core reset two cycles
the rate buffer's input        after the dispatcher, and the input FIFO stays empty until
register                       ``in_ready`` rises. After an early end the FIFO head is the next
                               frame's first beat, which waits for ``frame_active`` to fall. No
                               beat reaches the engine in or right after its reset, so the
                               register clears within two cycles as before and its high
                               ``beat_ready`` meets no beat. At the slice's own ports the
                               difference shows, so no proof from those ports can find it.
Slice 94, threshold sort       Fourteen rounds of odd-even transposition sort fourteen
started on the other phase     entries from either phase. All 16,384 inputs of zeros and
                               ones were run through the RTL's comparator order here, for
                               both phases, and every one came out sorted, which covers all
                               inputs by the 0-1 principle. Decoding starts only after the
                               support check's last step, when the sort has ended.
=============================  ================================================================

3. Top unit bench
=================

The unit bench of the top (``tests/unit/top``) needed an engine model
that the repository did not hold, and its reset checks expected
``in_ready`` and the pixel valids to fall with the pin, which the
synchronized resets of the interface no longer do. It was kept, because
it runs the crossings under random clock ratios and jitter, and frame
control over many short random frames with excess and junk beats and
random ``frm_enable`` and ``frm_vsync`` changes, where the top-level
bench runs fixed clock periods and a few real streams.
``slice_standin.sv`` now models the engine's ports: PPS capture with a support result after a set
latency, beat credits, a rate buffer that must never hold more than 64
beats, starvation, groups that carry their engine, frame and index, and
excess beats flushed with one pulse each. It checks beat order and the
credit limit itself. The reset checks follow section 6 of the interface
(``in_ready`` low by the fourth link edge, one more than the third for
pins that move at random instants, the valids low by the sixteenth core
edge, and ``in_ready`` rising no earlier than five link and three core
edges after the release), and four mutants whose text no longer exists
in the RTL were rewritten for it.

``tests/unit/top/run.sh all`` at four threads gave lint 7 of 7, synthesis
with the engines as black boxes (3,118 cells, 595.3 um2), 32 of 32 cases
and 19 of 19 mutants caught. Mutant ``no_core_live`` survived until the
release check was added, which then failed three of its cases::

   ERROR: in_ready rose 4 link_clk and 5 core_clk edges after the release, at least 5 and 3 expected

The stand-in's own checks fail under mutants ``credit_limit`` and
``pps_tag_short``::

   ERROR: engine 1 stand-in: 65 beats held, more than the credits allow
   ERROR: engine 0 stand-in: data beat 0 arrived as beat 1

The unit benches stay outside CI.

4. Four-state check
===================

The check judged ``pxN_sof`` and ``pxN_eol`` only while ``pxN_valid``
was high, but it drove no traffic, so the valids never rose and that
half of the rule could not fail. Every run before the change gave::

   XPROP QUALIFIED px0_sof unknown in 64 of 64 samples, each with its valid low

The bench now sends frame 0 of the ``narrow`` case after its idle check,
keeps every control output under check to 64 cycles after the frame
ends, judges ``pxN_data`` like ``pxN_sof`` and ``pxN_eol``, and fails an
output of that kind that is never sampled with its valid high.
``make check-xprop`` passed on the RTL and on the synthesized netlists in
both modes, each run with 40 groups on each stream::

   XPROP QUALIFIED px0_sof unknown in 110 of 241 samples, each with its valid low, and known in all 40 with it high

``make check-xprop-faults`` gained a slice whose port register never
loads ``px_sof``. All four fault runs are caught, and the two that leave
``in_ready`` unknown also report each qualified output as never sampled
with its valid high::

   caught xprop_no_reset: XPROP UNKNOWN in_ready in 94 of 94 samples from 16.700 ns, 94 of them with valid not low
   caught xprop_x_pulse: XPROP UNKNOWN in_ready in 76 of 95 samples from 47.100 ns, 76 of them with valid not low
   caught xprop_no_slice: ... error: Unknown module type: dscd_slice
   caught xprop_sof_unloaded: XPROP UNKNOWN px0_sof in 241 of 241 samples from 16.112 ns, 40 of them with valid not low

5. Results
==========

The CI sign-off groups ran on commit 8d6a6fb at four jobs::

   signoff run signoff/dscd_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
   signoff run signoff/dscd_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_slice

Both passed every group (SIGNOFF PARTIAL, as ``--only`` leaves checks
out). The mutant scores are given in the following table.

==============  =========================  =========================
Configuration   Before (2380d3b)           After (8d6a6fb)
==============  =========================  =========================
dscd_top        all 26 of 30 (86.7 %)      all 27 of 30 (90.0 %)
dscd_top        control 20 of 20           control 20 of 20
dscd_slice      all 30 of 30               all 30 of 30
dscd_slice      control 18 of 20 (90 %)    control 18 of 20 (90 %)
==============  =========================  =========================

Coverage after the change was 99.7 % of lines and 97.6 % of branches at
the top, and 99.7 % of lines and 97.9 % of branches in the slice. The
bench group took 52 s at the top and 46 s in the slice, against 24 s and
26 s before, with other jobs on the machine. The twelve simulations took
2.8 s together in ``tests/tb/run.sh``.

6. Not checked
==============

* The early-end count is timed in one run only, engine 0 of the
  ``short_frame`` case. Engine 1, other places of the missing data and
  the cases outside the interface's conditions were not run. The bench
  takes the next frame's first beat as waiting once it has transferred
  before the engine's last group, since the head of the input FIFO is
  not seen at the ports.
* Gate-level simulation was not run with the new bench check, and
  ``check-xprop-final`` was not run, as this build holds no final
  database.
* The five remaining survivors rest on the arguments above, not on a
  completed proof.
