.. ----------------------------------------------------------------------
.. s02_slice_clock_tree.rst
.. Clock tree of the slice and repair on the propagated clock
.. ----------------------------------------------------------------------

======================================
s02: clock tree of the slice and repair
======================================

The clock tree stage (flow/cts.tcl) was run on the placement of s01 with
the slow and fast corners loaded. The SRAM clock pins were taken off the
clock net for the build and hung on the nearest leaf of the ungated
register tree afterwards. The tree is built of BUFx12 (LVT) with clock
wires estimated on M5, and the clock nets route on M4 to M6.

1. Causes and fixes
===================

Three runs were stopped before the stage below was kept.

The first hung the three SRAMs of bank 2 on leaves of reconstruction's
gated clock, since the leaf search took any clkbuf_leaf buffer. Leaves
are now searched only on the tree that the clock port drives through
buffers.

The tree builder's latency balancing inserted 28 delay buffers, four of
them (about 100 ps) above the 784 ungated registers. Rate control then
launched about 100 ps after the gated first stage of reconstruction
captured, and setup fell from 9.5 ps at placement to -106.6 ps::

      411.1 ^ clkbuf_leaf_57_core_clk_regs/Y      (launch, rate control)
     1482.4 ^ clkbuf_leaf_24_u_recon/clk_s1/Y     (capture, one period later)
     -106.6   slack (VIOLATED)

Neither -delay_buffer_derate 0 nor -balance_levels changed that tree.
With the delay buffers removed after the build, the same tree read
-23.6 ps before any repair, so the stage now removes them.

With both corners loaded, repair_timing made no pass in 12 minutes. A
stack sample showed every move re-timing the design from the clock
network up, with clock reconvergence pessimism removal on. Without it,
a pass took seconds, so the repairs run with it off and are pessimistic
by the common-path credit (6.5 ps on the worst path). The port budgets
of the SDC are given to the repair as numbers, from the mean arrivals
measured at each corner (324.8 ps slow, 202.1 ps fast), late ones into
the -max delays and early ones into the -min delays. The committed SDC
still takes them from the reference pin when it is read by sign-off.

2. Results
==========

The stage took 652 s: 78 s for the tree, 111 s for setup repair (137
moves, 9 buffers) and 400 s for hold repair (133 buffers, +4.6% area).
The clock reached the sinks as given in the following table (latency
in ps, midway between early and late).

==========  =========  ======  =====  =====  =====  ======
Corner      Sinks      Count   Min    Mean   Max    Spread
==========  =========  ======  =====  =====  =====  ======
slow        registers  5,772   266.6  324.8  391.3  124.7
slow        SRAMs      10      295.4  308.9  320.8  25.4
fast        registers  5,772   165.7  202.1  241.3  75.6
fast        SRAMs      10      184.0  194.4  203.1  19.1
==========  =========  ======  =====  =====  =====  ======

The registers' spread comes from the gated branches: the mean latency
of a clock gate's registers ranges from 268.6 ps (a VLD word gate, 48
flops) to 385.0 ps (the color history gate, 957 flops) at the slow
corner. The timing after the stage, from the stage's reports, is given
in the following table.

===========================  ==============  ===============
Figure                       s01 (placed)    s02 (tree)
===========================  ==============  ===============
Setup WNS, func, slow        9.5 ps          -23.8 ps
Setup TNS, func, slow        0.0 ps          -164.5 ps
Hold WNS, func, slow         8.4 ps          30.0 ps
Hold WNS, flow, fast         (ideal clock)   13.1 ps
Cell area                    9,390.9 um2     10,331.5 um2
===========================  ==============  ===============

Setup repair reached +5.3 ps. The hold buffers that followed, in the
flow mode, took the rate-control to reconstruction paths back to
-23.8 ps::

   -23.8   1483.1     31  u_rate_control/grp_qlevel_y[0]$_DFFE_PP_ -> u_recon/g_comp[0].s1_k1b[9]$_DFF_P_/D

The placement after the stage is drawn in s02_slice_cts.png (drawn by
the image rule at 1,400 pixels, then reduced to 1,000 pixels and eight
colors). The band north of the macro row and the area east of it are
filled evenly, apart from thinner corners at the north-west and
south-east.

3. What failed or went unchecked
================================

* Setup misses by 23.8 ps after the tree, which leaves the global-route
  repair to close it.
* Hold repair left 15 ps on scan enable pins in the flow mode, which no
  sign-off mode times (scan_en is held in both).
* The skew of 124.7 ps at the slow corner is large. A balance of the
  gated branches by hand was not tried.
