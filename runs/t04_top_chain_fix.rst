.. ----------------------------------------------------------------------
.. t04_top_chain_fix.rst
.. Top rebuilt with the synchronizer roles fixed
.. ----------------------------------------------------------------------

================================================
t04: top rebuilt with the synchronizer roles fixed
================================================

The crossings check of run t03 found scan chain 2 ending on
``u_credit/g_engine[0].u_return_sync/stage1[5]``, a synchronizer's first
stage. The flow found synchronizer stages by ``string match`` on
instance paths, in which ``[0]`` is a character class, so neither credit
synchronizer was known to the stitcher. Commit 20f1562 compares the
paths as literal prefixes, and the same commit keeps the bench's link
idle until the power-up reset has brought ``in_ready`` low, which was
the cause of the gatesim failure of t03 (every run from all ones pulsed
``sts_error[2]``).

The top was rebuilt from its floorplan by ``make final-top
SLICE_SOURCE=build/dscd_slice/cts.odb`` at commit 20f1562, with four
threads and the same slice views as t03. Chain 2 now ends on
``u_credit/g_engine[0].u_return_sync/q[5]``, the second stage.

1. Results
==========

The figures of the two runs are given in the following table.

===================================  ==============  ==============
Figure                               t03             t04
===================================  ==============  ==============
setup WNS, flow mode, final          39.9 ps         38.9 ps
hold WNS, flow mode, final           1.6 ps          1.3 ps
detailed route markers at the end    0               0
route stage time                     1,086.9 s       1,013.1 s
crossings (sign-off)                 fail, 7 of 8    pass, 8 of 8
gatesim (sign-off)                   fail, 0 of 24   pass, 24 of 24
===================================  ==============  ==============

The two checks were run by ``signoff run signoff/dscd_top.toml --only
crossings,gatesim``. The rest of the top's sign-off was not run again,
and its DRC, LVS, power, IR drop and levels checks still wait for the
routed slice's GDS.
