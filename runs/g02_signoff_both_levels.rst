.. ----------------------------------------------------------------------
.. g02_signoff_both_levels.rst
.. Sign-off of the slice of run s14 and the top of run t08
.. ----------------------------------------------------------------------

==================================================
g02: sign-off of both levels on runs s14 and t08
==================================================

The slice of run s14 (final stage of commit 2c15886, views of commit
00281bd) and the top of run t08, built on those views with the flow of
commit 4c740d4, were signed off with four jobs each::

   signoff run signoff/dscd_slice.toml -j 4 --record --out build/signoff/dscd_slice
   signoff run signoff/dscd_top.toml -j 4 --record --out build/signoff/dscd_top

The verdicts were::

   SIGNOFF FAIL dscd_slice (not signed off): 23 passed; failed: routing, slack; open: clocks, electrical
   SIGNOFF FAIL dscd_top (not signed off): 24 passed; failed: macros, grid, ir, drc; open: levels

The slice's ``slack`` and the top's ``macros``, ``grid`` and ``ir``
failed only because their pending rows had nothing left under them
("nothing fails under the pending row ... remove the row"). Those rows
were removed. The real misses are listed below and in
``signoff/pending``. A second slice run on the same databases, with the
corrected pending list, gave::

   SIGNOFF OPEN dscd_slice (not signed off): 24 passed; open: routing, clocks, electrical

The top was run again with the corrected list and its own output folder
(``build/signoff/dscd_top_g02b``), without ``--record``, and gave::

   SIGNOFF OPEN dscd_top (not signed off): 28 passed; open: drc, levels

1. Top build (run t08)
======================

The top's floorplan, power grid, placement, tree and route took about
17 minutes at four threads. Its grid stage placed both ties for the
first time since run t05::

   VDD tie on M6 at 0.454 um with 78 vias to M7
   VSS tie on M6 at 188.146 um with 79 vias to M7
   VDD grid: 1 groups, 0 without a supply pin
   VSS grid: 1 groups, 0 without a supply pin

Two faults stopped the first try. The slice abstract's M6 obstruction
started at 0.133 um, because the abstract writer bloats each layer's
shapes by about 0.78 um, so the band looked too narrow. The abstract
stage now starts that obstruction at the slice's first M6 strap (commit
00281bd). The top's own grid check then refused the ties, because it
compared each top supply shape with the slices' obstructions on every
layer. It now compares on the shape's own layer (commit 4c740d4).

2. Figures
==========

The figures of both runs are given in the following table.

===================================  =====================  =====================
Figure                               dscd_slice (s14)       dscd_top (t08)
===================================  =====================  =====================
setup WNS, func, SS                  +10.8 ps               +122.6 ps
hold WNS, func, SS / FF              +20.8 / +2.4 ps        +0.5 / +4.2 ps
setup WNS, shift, SS                 +5.42 ns               +5.42 ns
port skew, SS                        40.8 ps (58.8)         17.1 ps, link 32.2 ps
clock slew, TT                       62.0 ps (60), 5 pins   28.9 ps
clock skew                           63.0 ps                39.3 ps
data slew, SS                        0.372 ns (0.32), 14    0.284 ns
IR drop VDD / VSS                    0.47 / 0.47% (1%)      0.40 / 0.39% (2%)
DRC                                  0                      4 (M2.S.6)
router markers                       1                      0
LVS                                  traced clean           traced clean
mutants, all / control               30 of 30 / 18 of 20    27 of 30 / 20 of 20
cells                                66,930                 3,375
power, workload at TT                65.0 mW                1.6 mW
===================================  =====================  =====================

The slice's worst setup path is a line-memory read address into a
macro (u_line_mem/read_word[1] to g_bank[1].g_lane[1] addr_in[4]). The
slice's IR drop is worst at the rate buffer macro (3.29 mV at x 4.6 um,
y 17.5 um), and the top's at the strip's clock buffers (2.83 mV at x
12.3 um, y 112.1 um).

3. Flat timing and project checks
=================================

The project's checks on the final databases gave::

   PASS utilization: block 48.6%
   PASS vt: SLVT 22.3% of cells, limit 28%
   PASS m7: 3027 of 4725 tracks free, 0 of 79 stripes taken
   PASS pin edges: 0 problems
   SCAN FLUSH PASS (slice and top)
   XPROP PASS

The first scan flush and four-state runs stopped on the split clock
gates, whose ICGx4 cell had no simulation model (Verilator MODMISSING).
The model was added (commit 64b4988) and both passed.

The flat timing script (``make flat-timing FLAT_SPEF=signoff``) read
both final netlists with the sign-off runs' parasitics, with the
reference pins of run t07. It gave the figures in the following table,
all positive.

============  ==============  ==============  ==================================
Corner, mode  Setup WNS       Hold WNS        Mean arrival, top / slices
============  ==============  ==============  ==================================
slow, func    +10.8 ps        +0.4 ps         383.3 / 408.0 and 406.2 ps
slow, shift   +1,704.4 ps     +0.4 ps         as above
fast, func    +323.8 ps       +2.4 ps         227.8 / 255.7 and 254.4 ps
fast, shift   +3,389.1 ps     +2.4 ps         as above
============  ==============  ==============  ==================================

The top's registers arrive 24 ps (slow) and 27 ps (fast) before the
slices' registers, where run g01 had them 150 ps after.

The clock report of the final slice (extracted) gave the registers'
arrivals in the following table.

==========  ======  ========  ========  ========  ========
Registers   Corner  Min       Mean      Max       Spread
==========  ======  ========  ========  ========  ========
port        slow    305.6 ps  341.6 ps  370.3 ps  64.7 ps
all         slow    301.4 ps  326.9 ps  370.3 ps  68.9 ps
port        fast    189.7 ps  212.6 ps  231.8 ps  42.1 ps
all         fast    185.3 ps  201.5 ps  231.8 ps  46.5 ps
==========  ======  ========  ========  ========  ========

4. Misses
=========

* Slice ``routing``: one M2 spacing marker between a line-memory macro
  and u_line_mem/bank_rdata[184], left by the detailed route at its
  30-pass bound.
* Slice ``clocks``: clock slew of 62.0 ps at TT on 5 pins.
* Slice ``electrical``: 14 scan enable pins of split clock gates at
  0.372 ns.
* Top ``drc``: 4 markers of M2.S.6 in the east column at x 300.67 um,
  y 130.67 to 131.48 um, which the top's router did not report.
* Top ``levels``: open while the slice's own run fails.

None of these was repaired in this session. The fixes written for the
next build (commits 7700898 and a47933b) were not run.
