.. ----------------------------------------------------------------------
.. t07_level_clock_offset.rst
.. Clock offset between the slices and the top
.. ----------------------------------------------------------------------

================================================
t07: clock offset between the slices and the top
================================================

Flat timing of run g01 missed hold by 8.4 to 77.3 ps on the scan_in and
scan_en port paths, and its worst path put the strip's capture register
150.6 ps after the reference register inside a slice (398.2 ps against
548.8 ps), while the top's own run had balanced its tree to the slices'
views. This run measured the slices' clock latency in the views and in
the flat netlist at both corners, rewrote the views' clock-tree arcs,
rebuilt the top on them and changed how the flat script picks its
reference pins, in a work build with copies of the s12 views and of the
g01 parasitics. Tools ran at three threads or one, and sign-off at three
jobs.

1. Cause
========

``write_timing_model`` fills the slice's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs with the earliest and the latest clock sink
of each edge. The earliest is an SRAM's clock pin and the latest a
register of the line memory, as a session of the slice alone with the
views' clock-only constraint shows at SS::

   rise -> rise
     198.5         network latency u_line_mem/g_bank[0].g_lane[2].u_sram/u_ram/clk
             383.6 network latency u_line_mem/edge_group[73]$_DFF_P_/CLK
   fall -> fall
     205.8         network latency u_line_mem/g_bank[1].g_lane[2].u_sram/u_ram/clk
             419.0 network latency u_line_mem/edge_group[73]$_DFF_P_/CLK

OpenROAD's tree builder takes the mean of the rise and fall maximum as a
block pin's insertion delay (``TritonCTS::computeInsertionDelay``), so
it clocked the strip's registers 401.3 ps after the slices' pins at SS.
The slices' registers take the rising edge, and on average they are
clocked about 95 ps earlier than that. The top of run t06 came out
410.6 ps after the slice pins at SS in its own clock report (537.5 ps
against 126.9 ps), and the tree builder had put 13 delay buffers on the
dispatcher's slot gate, which the g01 hold path shows::

   29.0  146.0 ^ u_dispatch/g_slot[0].u_slot_gate/delaybuf_13_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   24.5  432.7 ^ u_dispatch/g_slot[0].u_slot_gate/delaybuf_25_core_clk/Y (BUFx12_ASAP7_75t_L)

The latency from the slice's clock pin to its registers was measured in
three ways, given in the following table (ps, s12 slice). The flat
figures are the mean arrival at each copy's registers less the arrival
at the first cell on its clock port, plus the 7.2 ps (SS) and 7.7 ps
(FF) of the slice's own port wire. Every mean is taken midway between
early and late arrival, as the port budgets take it.

===============================================  ==============  ==============
Latency from the slice's core_clk pin            SS              FF
===============================================  ==============  ==============
view, earliest sink (rise)                       198.5           127.1
view, latest sink (rise / fall)                  383.6 / 419.0   250.2 / 264.9
tree builder's insertion delay                   401.3           257.6
registers' mean, slice alone, sharp clock edge   301.6           194.8
registers' mean, flat on top t06                 306.6 / 305.6   197.2 / 196.6
===============================================  ==============  ==============

The view thus overstated the slices' latency by about 95 ps at SS and
60 ps at FF. In the flat netlist of the t06 top the levels' mean
arrivals differed by 78 to 82 ps at SS (504.9 ps at the top's registers,
426.8 and 422.9 ps at the slices'). Of the 150.6 ps of the g01 path,
89.6 ps lie between the two registers' arrivals midway between early and
late (427.3 and 516.9 ps), and the rest is the 5% early and late derate
on the two clock paths, which sign-off applies alike.

The other candidates were measured and ruled out, as the following table
shows.

=============================================  ===================================================
Candidate                                      What was found
=============================================  ===================================================
driving cell or transition in the view SDC     none is set; the view's arcs equal a session with
                                               only the clock, so no cell delay is in them
corners mixed in one session                   each view has its own session; the fast view's tree
                                               arcs equal a session with the FF Liberty alone
estimated parasitics                           the s12 views read extracted parasitics, and equal
                                               a session on sign-off's SPEF
the clock port's buffer                        one BUFx12f at the slice's port, in both the view
                                               and the flat netlist; its slower input edge in the
                                               top adds 4 to 5 ps (SS) and about 2 ps (FF) to
                                               the flat latency
the flat script's reference pin                differs from sign-off's, see section 3
=============================================  ===================================================

2. Views
========

``flow/abstract.tcl`` now rewrites both clock-tree arcs of ``core_clk``
to the mean rising arrival at the slice's registers, from sign-off's
``mean_clock_arrival``, after ``write_timing_model``. The view logs
give::

   core_clk max_clock_tree_path as written: rise 383.6 ps, fall 419.0 ps
   core_clk clock-tree arcs set to the registers' mean rising arrival, 301.6 ps

The fast and typical views got 194.8 ps and 233.6 ps. Each new view
equals the s12 view in every line but the four clock-tree values, and
the LEF is unchanged. The tree builder reads no other part of these arcs,
and the timing arcs of the views are untouched.

The views of this run were written from sign-off's exported copy of the
s12 database, since the slice's build folder is being rebuilt. That copy
has the tree builder's escaped slashes renamed, and the first views from
it read back their own SPEF with over 2,000 warnings such as::

   [WARNING STA-1650] build/dscd_slice/views/dscd_slice_slow.spef line 276864, net clknet_leaf_15_u_line_mem/clk_window not found.

Those clock nets then had no parasitics, and the view came out 13.3 ps
short on its latest sink. The view writer now stops on any warning while
it reads its SPEF, and it stopped on that copy. The views used below were
written from the same copy with the 1,058 names re-escaped as in the s12
view's SPEF.

3. Flat reference pins
======================

Sign-off times the top with the slices as blocks: its port budgets count
from the mean arrival at the top's own registers, and in shift mode it
clocks the registers behind clock gates too. The flat script differed in
three ways. Its mean counted the slices' 11,622 registers, so its
core_clk reference was a slice register. In shift mode the constraints
hold scan_en at 1, and OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so the reference was picked among the ungated
registers. For link_clk at FF it was ``u_fifo/u_read_gray_sync/q[2]``,
19.8 ps before ``u_fifo/g_entry[6].data[69]``, which sign-off picks. Its
scan_en budget counted from the clock source instead of the mean arrival.

``scripts/flat_timing.tcl`` now disables the cell on each slice's clock
port and, in shift mode, holds the clock gates' SE pins low while the
constraints pick the reference pins, and gives scan_en its budget from
the mean arrival. Its references are now sign-off's registers, or one
within 0.2 ps (slow, baseline top) or 0.5 ps (fast, t07 top) of it. Its
summary also gives the mean arrival at each level's registers.

4. Results
==========

The top was rebuilt twice at three threads: from synthesis on the s12
views as written (the baseline, at commit 8f57127), and from its
floorplan on the same netlist and the rewritten views (t07). Sign-off's
timing group ran on each (``signoff run signoff/dscd_top.toml --only
timing``), and ``make flat-timing FLAT_SPEF=signoff`` on each with the
slice's g01 parasitics. The figures are given in the following table (ps).

=====================================  ==========  ==========  ==========  ==========
Figure                                 g01, t06    baseline    baseline    t07
                                       old flat    old flat    new flat    new flat
=====================================  ==========  ==========  ==========  ==========
flat setup, slow func                  -34.8       -34.8       -34.8       -34.8
flat hold, slow func                   -14.0       -29.3       +16.3       +23.2
flat setup, slow shift                 +2,281.4    +2,373.2    +2,110.6    +2,275.5
flat hold, slow shift                  -68.1       -69.4       +16.3       +23.2
flat setup, fast func                  +369.4      +366.7      +340.7      +351.4
flat hold, fast func                   -8.4        -17.8       +1.2        +6.1
flat setup, fast shift                 +3,742.3    +3,779.8    +3,628.3    +3,715.2
flat hold, fast shift                  -77.3       -42.9       +1.2        +6.1
flat mean, top less slices, SS         +80.0       +79.4       +79.4       -18.7
flat mean, top less slices, FF         +30.4       +30.8       +30.8       -29.0
sign-off setup, SS                     +112.6      +64.4       +64.4       +141.2
sign-off hold, FF                      +4.1        +1.2        +1.2        +4.8
sign-off core_clk mean arrival, SS     506.4       504.7       504.7       405.7
delay buffers from the tree builder    43          42          42          30
hold buffers at the tree stage         472         393         393         429
strip cells, um2                       995.1       989.1       989.1       990.7
=====================================  ==========  ==========  ==========  ==========

The means of the first column come from an sta session read like the
flat script's, since the old script did not give them. With the
references as sign-off picks them, the scan_in and scan_en port paths of
both tops pass: they were no misses at sign-off's definition of the port
budgets. The g01 flat runs also missed hold by 1.3 ps on ``frm_enable``
at slow func, which their record left out, and that path passes too. The t07 top's registers now sit 18.7 ps before the
slices' at SS and 29.0 ps before at FF, where they sat 79.4 ps and
30.8 ps after. The flow's own final report of the t07 top gave +53.5 ps
setup and +4.8 ps hold, with no detailed-route violation.

The setup miss at slow func is the slice's own. Its worst paths run from
``u_line_mem/above_delta[4]`` into ``u_recon`` in each copy, and its
total of -223.4 ps is twice the slice's -111.7 ps of run s12.

5. Failed, left or not run
==========================

* Flat setup still fails at slow func by the slice's own -34.8 ps. It
  needs the slice that is being rebuilt.
* The tree builder balances at the slow corner only, and it ended 10 ps
  short of the views' 301.6 ps there. The views' clock arcs assume a
  sharp edge at the slice's pin, where the top of run t06 delivered 33
  and 41 ps at SS, which makes the slices 4.5 ps (SS) and 2.0 ps (FF)
  later in the flat netlist of t07. The top's tree also shrinks more
  from SS to FF than the slices' (to 59% against 63%). These leave the
  offsets of -18.7 and -29.0 ps, within 5% of the period, and none was
  changed.
* The t07 top had sign-off's timing group only: no GDS, DRC, LVS,
  hand-off views or full sign-off run. The main build's top of run t06
  and its views are unchanged.
* The top's own shift report (``flow/dscd_top/report.tcl``) still gives
  scan_en a budget from the clock source.
* With the new slice, rerun ``make views-slice`` (each view log gives the
  arcs as written and the mean), then ``make final-top`` (the LEF is
  rewritten, so the top starts again from its floorplan), ``make gds-top
  views-top`` and ``make signoff``, and check in the flat summaries that
  the levels' mean arrivals agree.
