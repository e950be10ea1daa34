.. ----------------------------------------------------------------------
.. r02_slice_place_vld.rst
.. Slice placement after the ICH view change
.. ----------------------------------------------------------------------

==============================================
r02: slice placement after the ICH view change
==============================================

The slice engine was rebuilt from commit 8d32e66, which holds the ICH
lookup view (bitstream specification, section 8.2), the size prediction
from the required size (section 5.3) and the front end's two mux words a
cycle. The flow scripts were those of the working tree at that time (ORFS
synthesis, the project's floorplan, scan swap, power grid and
timing-driven global placement, repair_design and detailed placement, four
threads). Timing was read at the slow corner in mode func with ideal
clocks, 35 ps uncertainty and 5% derates.

The color-history loop is gone from the worst paths. The worst now run
inside the Cg VLD, from the bit pointer through the funnel shifter into
the body register::

  -336.2   1448.7     26  u_vld_cg/pointer[0]$_SDFFE_PP0P_ -> u_vld_cg/body_q[11]$_DFF_P_/D
     22   23.9  148.7   81.7  184.0 ^ u_vld_cg/fanout13764/Y (BUFx2_ASAP7_75t_L)
     32   23.4  149.9   95.2  363.1 ^ u_vld_cg/fanout13762/Y (BUFx2_ASAP7_75t_L)
     32   24.3  152.7  106.3  615.7 ^ u_vld_cg/fanout13694/Y (BUFx2_ASAP7_75t_L)

About 600 ps of the path is the fanout tree of pointer bit 0, built by
repair_design from BUFx2 cells with 32 loads each. The flow ran no setup
repair at placement, so neither the tree nor the gates were sized for
timing. The next run adds setup repair after global placement, and the
VLD's select lines get a register copy per shifter stage if that is not
enough. The reconstruction stage into the loop (above_delta to the
blended sums), which the back-end synthesis put at about 1040 ps, comes
next in the list.

The table compares the runs. Stage times were 515 s for synthesis and
1,473 s for placement.

==============================  ==========  ==========
Figure                          r01         r02
==============================  ==========  ==========
RTL                             8b34750     8d32e66
Setup WNS, func, SS             -361.5 ps   -336.2 ps
Setup TNS, func, SS             not kept    -52,415 ps
Hold WNS (ideal clock)          not kept    7.1 ps
Worst path                      ICH loop    VLD funnel
Slice outline                   289 x 95    288.576 x 94.5 um
Cell area after synthesis       9,032 um2   8,968 um2
==============================  ==========  ==========

The placement target of WNS no worse than -59 ps is not met. Routing overflow was
not measured in this run. The picture ``r02_slice_place.png`` shows the
placed slice (openroad save_image of its placed database, reduced to 900
pixels wide): the rate buffer and the nine line-memory macros in one row
along the south edge in pairs around their pin channels, and the logic
band above them and east of them.
