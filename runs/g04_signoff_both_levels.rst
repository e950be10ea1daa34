.. ----------------------------------------------------------------------
.. g04_signoff_both_levels.rst
.. Sign-off of revision A on runs s18 and t13
.. ----------------------------------------------------------------------

================================================
g04: revision A signed off on runs s18 and t13
================================================

The slice of run s18 (run s15's route with the ECO and final stages of
commit 03531d3) and the top of run t13 were signed off with the commands
below, the slice at three jobs and the top at four, beside revision B's
ECO route and top runs::

   signoff run signoff/dscd_slice.toml -j 3 --record --out build/signoff/dscd_slice
   signoff run signoff/dscd_top.toml -j 4 --record --out build/signoff/dscd_top

Both gave SIGNOFF PASS::

   SIGNOFF PASS dscd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dscd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending list was empty for both runs: the slice's clock slew row
was removed before the slice's run, and the top's levels row before the
top's run, which started once the slice had passed.

1. Top rebuild (run t13)
========================

The slice's views were written again from run s18's final database,
each corner in a session of its own, and the top was rebuilt from its
floorplan on them at four threads (``make final-top views-top
views-top-modes``, commit 03531d3). Its stage figures (the flow's own
reports, slow corner, func mode) are given in the following table.

==========================  ============  ============
Figure                      t11           t13
==========================  ============  ============
setup after the tree        +58.2 ps      +52.0 ps
hold after the tree         +4.9 ps       +4.8 ps
setup, final                +61.3 ps      +78.6 ps
hold, final                 +4.6 ps       +3.3 ps
router markers              0             0
route stage                 695.3 s       701.9 s
==========================  ============  ============

2. Sign-off figures
===================

The figures of both runs (``report.json``) are given in the following
table beside run g03.

=================================  ==============  ==============
Figure                             g03             g04
=================================  ==============  ==============
slice setup, func, SS              +16.5 ps        +16.5 ps
slice hold, FF                     +4.0 ps         +4.9 ps
slice port skew, SS                55.7 ps         45.8 ps
slice clock slew, TT               62.0 ps, 2 pins 57.3 ps, 0 pins
slice register spread, SS          76.9 ps         67.0 ps
slice IR drop                      0.47%           0.47%
slice power, TT                    64.5 mW         64.5 mW
top setup, func, SS                +117.0 ps       +112.4 ps
top hold, SS / FF                  +10.6 / +4.6    +20.6 / +3.3 ps
top setup, shift, SS               +5.43 ns        +5.42 ns
top port skew                      26.1 ps         30.1 ps
top clock slew, TT                 24.5 ps         28.1 ps
top IR drop                        0.36%           1.01%
DRC, judged rules, slice / top     0 / 0           0 / 0
LVS, slice / top                   traced clean    traced clean
=================================  ==============  ==============

The top's IR drop rose because the two slices now enter its analysis
with the 64.5 mW that their own passing run measured (129.0 mW of
macro power in the top's report), where run g03 had no passing slice
run to take it from. It stays within the top's share of 2%.

The mutant runs left two control survivors in the slice, both reported
by the check, which passes at 90% of control mutants::

   survivor 93 (control): rtl/dscd_rate_buffer.sv:76: u_demux.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_rate_buffer.beat_ready
   survivor 94 (control): rtl/dscd_pps_regs.sv:259: u_pps_regs.step[0] inverted in '(index % 2) == int'(step[0]) && thresh[index] > thresh[index + 1]', in the logic of u_pps_regs.thresh_next

No better test for them was written in this run.

3. Project checks and flat timing
=================================

``make -k check-phys check-scan check-xprop-final`` and ``make
flat-timing FLAT_SPEF=signoff`` ran on the final databases of both
levels and passed::

   PASS utilization: block 48.6%
   PASS vt: SLVT 24.4% of cells, limit 28%
   PASS m7: 3026 of 4725 tracks free, 0 of 79 stripes taken
   PASS pin edges: 0 problems
   SCAN FLUSH PASS
   XPROP PASS

Flat timing, with the sign-off runs' parasitics:

==========  ==============  ==================
Corner      Mode            Setup / hold
==========  ==============  ==================
slow        func            +16.5 / +20.6 ps
slow        shift           +1,983.2 / +20.6 ps
fast        func            +318.8 / +4.1 ps
fast        shift           +3,550.8 / +4.1 ps
==========  ==============  ==================

4. Not covered here
===================

These databases come from stages run at different commits: the slice's
tree, global and detailed route stages of run s15 ran before commit
a665257 changed the tree stage, and its ECO and final stages ran at
03531d3. A clean rebuild (``make signoff`` from a clean checkout) would
build the tree anew and has not been run. The stray start of a second
sign-off run during this run emptied the folder of run g03's top before
it was stopped, so g03's top figures above come from its record.
