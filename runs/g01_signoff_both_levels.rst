.. ----------------------------------------------------------------------
.. g01_signoff_both_levels.rst
.. First full sign-off runs of both levels
.. ----------------------------------------------------------------------

=========================================
g01: first full sign-off of both levels
=========================================

``signoff run`` (every check, both modes, every corner) ran on the final
databases and GDS of the slice (run s12, routed, no ECO stage) and of the
top (run t06, on the slice's views from that database), at four jobs
each::

   signoff run signoff/dscd_slice.toml -j 4 --out build/signoff/dscd_slice
   signoff run signoff/dscd_top.toml -j 4 --out build/signoff/dscd_top

The first pair of runs gave these verdicts::

   SIGNOFF FAIL dscd_slice (not signed off): 23 passed; failed: structure, slack, clocks, electrical, record
   SIGNOFF FAIL dscd_top (not signed off): 22 passed; failed: macros, grid, power, drc, lvs, record; open: ir, levels

The slice's ``structure`` failure was its ``test_mode`` input, which no
slice register reads, and which is now listed with its reason. The top's
``power``, ``drc`` and ``lvs`` failures were pending rows from run t03
under which nothing failed any more, and were removed. Both ``record``
failures asked for the figures to be written, so the second pair of runs
took ``--record`` and wrote ``runs/signoff.csv``. With the pending list
of commit 97115f0 they gave::

   SIGNOFF OPEN dscd_slice (not signed off): 24 passed; open: slack, clocks, electrical
   SIGNOFF OPEN dscd_top (not signed off): 25 passed; open: macros, grid, ir, levels

The figures below come from the first pair, on the same databases; the
second pair repeated them.

1. Slice
========

The slice passed DRC (258 rules, no violation beyond the 22,010 markers
in the 15 rule classes that stock blocks break, on 58 of its 290
windows), LVS as far as the kit allows (metal and vias traced to the
cells' pins), equivalence with the RTL, the bench and every gate-level
run, crossings, IR drop and power. Its misses::

   slack    setup/func/SS: -0.034803 ns (at least 0), u_line_mem/above_delta[4]$_DFF_P_/QN to u_recon/g_comp[0].s1_k1b[13]$_DFF_P_/D; 7 of 12391 endpoints miss
   clocks   port_skew/func/SS/core_clk: 0.065272 ns (at most 0.0588); 4 of 254 port registers over
   clocks   slew/func/TT: 152.38 ps (at most 60), u_line_mem/write_half[75]$_DFF_P_/CLK; 53 of 5801 pins over
   electrical  slew/func/SS: 14 pins over; worst u_line_mem/place8342/A 0.4198 ns (at most 0.32)

Its other figures are given in the following table.

===============================  ====================================
Figure                           Value
===============================  ====================================
setup slack, func, SS / TT / FF  -34.8 / +279.5 / +391.7 ps
hold slack, func, SS / TT / FF   +25.8 / +18.5 / +11.3 ps
shift mode setup, SS             +5.47 ns
cells (buffers and ties aside)   66,930 of 69,000
placed cells                     86,318
IR drop, VDD / VSS               0.80% / 0.76% (1% allowed)
power, workload run at TT        65.5 mW (41.4 mW in the SRAMs)
mutants, all / control           30 of 30 / 18 of 20
coverage, lines / branches       99.7% / 97.9%
===============================  ====================================

2. Top
======

The top passed timing in both modes at every corner (setup +112.6 ps
at SS, hold +4.1 ps at FF), port register skew (core_clk 18.5 ps, link
clock 24.1 ps at SS), clock slew, DRC on the merged GDS (no violation
beyond 74,509 stock-class markers), LVS, crossings, equivalence, the
bench and every gate-level run, with 3,375 cells (12,000 allowed) and
26 of 30 and 20 of 20 mutants caught. Its misses come from the missing supply
ties of run t06::

   macros   supply/dscd_slice: u_slice0/VSS does not reach the grid of VSS, u_slice0/VDD does not reach the grid of VDD, ...
   grid     connected/VDD: 2000 pins and shapes are cut off: u_slice0/VDD, u_slice1/VDD, PHY_EDGE_ROW_1_2_Left_2778/VDD, ...
   ir       drop/VDD: VDD is not in one piece; see the check grid
   levels   dscd_slice: no run of its own has judged this GDS

``levels`` stays open because the slice's own run fails. The top's
power (1.69 mW) counts only its own cells, since the slice's Liberty
carries no power.

3. Flat timing
==============

The project's flat timing script (``make flat-timing FLAT_SPEF=signoff``)
read both levels' final netlists and the second sign-off runs' SPEF of
each corner into one sta session per corner and mode. Its figures are
given in the following table.

=================  ==============  ==============
Corner and mode    Setup WNS       Hold WNS
=================  ==============  ==============
slow, func         -34.8 ps        -14.0 ps
slow, shift        +2,281.4 ps     -68.1 ps
fast, func         +369.4 ps       -8.4 ps
fast, shift        +3,742.3 ps     -77.3 ps
=================  ==============  ==============

The setup miss is the slice's own. Every hold miss starts at a scan
port (``scan_in[1]`` into a dispatcher slot's scan input, ``scan_en``
into a slice's clock gate). A port's budget is referenced to the
register clock pin nearest the mean arrival of all registers. Flat, that
pin lies inside a slice and arrives about 150 ps before the top's strip
registers (398.2 ps at the reference against 548.8 ps at the capture
flop in the worst slow func path), while the top's own run takes the
mean over the top's registers alone and passes. These paths were not
repaired.

4. Clock arrival at the port registers
======================================

The project's clock report (``make clock-report``) read each final
database with its extracted parasitics and gave the late arrival of the
active edge at the port registers, in the following table (func mode).

===========  ========  ======  ==========  ==========  ==========
Level        Clock     Corner  Mean        Max - min   All regs
===========  ========  ======  ==========  ==========  ==========
dscd_slice   core_clk  slow    321.1 ps    101.8 ps    151.0 ps
dscd_slice   core_clk  fast    204.6 ps    63.2 ps     103.3 ps
dscd_top     core_clk  slow    520.9 ps    31.8 ps     36.7 ps
dscd_top     core_clk  fast    308.9 ps    22.3 ps     24.9 ps
dscd_top     link_clk  slow    218.5 ps    31.7 ps     35.3 ps
dscd_top     link_clk  fast    130.8 ps    24.1 ps     26.1 ps
===========  ========  ======  ==========  ==========  ==========

The slice's clock pins sit 126.9 ps (slow) into the top's tree, so a
slice register's arrival at the top is that plus its slice figure.

5. Not run
==========

Revision B has no routed database, so neither level of revision B was
signed off. No run took the slice's ECO stage.
