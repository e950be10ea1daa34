.. ----------------------------------------------------------------------
.. f05_slice_ci_path.rst
.. Slice CI path from a fresh clone
.. ----------------------------------------------------------------------

=====================================
f05: slice CI path from a fresh clone
=====================================

The project was cloned at commit f0668ee into an empty folder, with a
build folder of its own, and ``make -f flow/flow.mk ci-flow`` was run
there at six threads. Its RTL is that of 522bb31, and synthesis gave the
same netlist as f04 (73,702 cells, 9,286.6 um2 after the scan swap) and
the same outline (287.712 x 89.370 um). The CI path places by wire
length.

1. Stage times
==============

The stages took the times in the following table.

=====================================  ========
Stage                                  Time
=====================================  ========
synthesis (ORFS, one thread)           429 s
floorplan                              16 s
scan swap                              16 s
power grid                             70 s
place (wire-length placement)          151 s
func-mode report, floorplan check,     about 60 s
bad-database checks
whole target                           772 s
=====================================  ========

The place stage split into 62 s of global placement, 13 s of stitching,
37 s of port buffering and repair and 21 s of detailed placement. The
check of the stages on broken inputs (check-stage-faults-slice) came
later, in commit 0fd6cee, and was run on the database of f04 instead,
where all five cases stopped as they should::

   caught unmatched_pattern: reading build/dscd_slice/stage_faults/unmatched.sdc gave 2 warnings:
   caught unconstrained_input: check_setup is not clean (see build/dscd_slice/stage_faults/unconstrained.check_setup.rpt):
   caught overlapping_macro: illegal macros:
   caught open_supply: 1 supply pins unconnected, first: _02_/VDD
   caught overlapping_cells: check_placement failed: DPL-0033
   5 passed, 0 failed

2. Results
==========

The floorplan check passed all seven checks (block utilization 54.0%,
band 53.6%, east 52.3%), and all eight bad databases were caught. The
placement by wire length is compared with the timing-driven one of f04,
on the same netlist, in the following table.

==========================  ==============  ==============
Figure                      f04 (timing)    f05 (length)
==========================  ==============  ==============
Setup WNS, func             -60.8 ps        -280.4 ps
Setup TNS, func             -1,924.4 ps     -100,255.4 ps
Hold WNS, func              7.5 ps          7.7 ps
Standard cells placed       74,174          75,149
Place stage                 1,516 s         151 s
==========================  ==============  ==============

Without timing-driven placement the worst paths move to rate control's
QP into the Cg VLD (24 levels)::

  -280.4   1399.0     24  u_rate_control/qp[1]$_SDFFE_PN0P_ -> u_vld_cg/last_qlevel3_q[4]$_SDFFE_PP0P_/D

3. What went unchecked
======================

* The CI timing is not the placement target of -59 ps; f04 is.
* The top Makefile's other CI targets (model, cases, sign-off groups,
  the top) were not part of this run.
