.. ----------------------------------------------------------------------
.. g03_signoff_both_levels.rst
.. Sign-off of the slice of run s15 and the top of run t11
.. ----------------------------------------------------------------------

==================================================
g03: sign-off of both levels on runs s15 and t11
==================================================

The slice of run s15 (ECO and final stages of commit 968b7bb) and the top
of run t11, built on that slice's views, were signed off with the
commands below, the slice with four jobs and the top with three, beside
revision B's routing and ECO runs::

   signoff run signoff/dscd_slice.toml -j 4 --record --out build/signoff/dscd_slice
   signoff run signoff/dscd_top.toml -j 3 --record --out build/signoff/dscd_top

1. First try: patches lost
==========================

The first slice run, on the final database of the ECO stage as it then
was, failed DRC, LVS and routing on thousands of markers that run g02
had not shown (``V1.M2.EN.2`` 18,265 in the deck's sample,
``Corner_Spacing/M3`` 7,250). The ECO stage had extracted parasitics in
its own session, which reorders every wire and drops its patches. Run
s15 gives the diagnosis and the fix (commit 968b7bb); the top's first
run was stopped, as its merged GDS held that slice.

2. Slice
========

The second slice run gave::

   SIGNOFF FAIL dscd_slice (not signed off): 24 passed; failed: routing, electrical; open: clocks

Routing and electrical failed only on their pending rows, which nothing
failed under any more::

   fail pending/*: nothing fails under the pending row dscd_slice:routing: remove the row
   fail pending/*: nothing fails under the pending row dscd_slice:electrical: remove the row

Both rows were removed afterwards. The one miss left is clock slew::

   fail slew/func/TT: 62.004 ps (at most 60), u_slice_ctrl/grp_pos[0]$_DFFE_PP_/CLK; 2 of 5801 pins over

The run was not repeated with the corrected pending list, so no OPEN
verdict of this slice was seen. Its figures (``report.json``) are given
in the following table beside run g02.

==========================  ==============  ==============
Figure                      g02 (s14)       g03 (s15)
==========================  ==============  ==============
setup, func, SS             +10.8 ps        +16.5 ps
hold, FF                    +2.4 ps         +4.0 ps
port skew                   40.8 ps         55.7 ps
clock slew, TT              62.0 ps, 5 pins 62.0 ps, 2 pins
router markers              1               0
DRC, judged rules           0               0
LVS                         traced clean    traced clean
IR drop                     0.47%           0.47%
power, TT                   65.0 mW         64.5 mW
cell area                   10,358.3 um2    9,826.7 um2
==========================  ==============  ==============

3. Top
======

The top's second run gave::

   SIGNOFF OPEN dscd_top (not signed off): 28 passed; open: levels

   fail dscd_slice: no run of its own has judged this GDS; see 'signoff help levels'

Its figures are given in the following table beside run g02.

==========================  ==============  ==============
Figure                      g02 (t08)       g03 (t11)
==========================  ==============  ==============
setup, func, SS             +122.6 ps       +117.0 ps
hold, func, SS / FF         +0.5 / +4.2 ps  +10.6 / +4.6 ps
setup, shift, SS            +5.42 ns        +5.43 ns
port skew                   32.2 ps         26.1 ps
clock slew, TT              28.9 ps         24.5 ps
DRC, judged rules           4 (M2.S.6)      0
IR drop                     0.40%           0.36%
==========================  ==============  ==============

The deck ran on 118 of the die's 589 windows, as sign-off samples them.

4. Project checks and flat timing
=================================

``make -k check-phys check-scan check-xprop-final`` and ``make
flat-timing FLAT_SPEF=signoff`` ran on the final databases of both
levels and passed::

   PASS utilization: block 48.6%
   PASS vt: SLVT 24.3% of cells, limit 28%
   PASS m7: 3033 of 4725 tracks free, 0 of 79 stripes taken
   PASS pin edges: 0 problems
   SCAN FLUSH PASS
   XPROP PASS

Flat timing, with the sign-off runs' parasitics:

==========  ==============  ==============
Corner      Mode            Setup / hold
==========  ==============  ==============
slow        func            +16.5 / +10.6 ps
slow        shift           +1,802.9 / +10.6 ps
fast        func            +333.0 / +4.0 ps
fast        shift           +3,389.1 / +2.4 ps
==========  ==============  ==============

In the flat netlist the top's registers average 389.0 ps at SS and the
south slice's 408.1 ps.
