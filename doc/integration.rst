.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration team
.. ----------------------------------------------------------------------

==================================
Datolite-DSCD integration notes
==================================

1. Overview
===========

Datolite-DSCD takes the compressed stream from the receiver's link layer
on its west edge and delivers one pixel stream per slice engine to the
scaler on its east edge. The ports and their behaviour are given in
"Datolite-DSCD interface". This document states what the blocks around it
must provide, and what the hand-off views of each revision give the chip.

The block comes in two revisions with the same netlist and the same
ports. Revision A is the full block. Revision B cedes a full-width strip
along the north edge, at least 5% of A's height, and keeps every west,
south and east pin where A has it. Sections 2 and 3 hold for both.

2. Link layer
=============

2.1 De-interleave and credits
-----------------------------

A DSC stream interleaves the chunks of the slices of one slice row. The
link layer must de-interleave them into one queue per slice column and
serve the queues by the credits on ``in_ready``, one bit per engine. A
beat is sent for engine N only while ``in_ready[N]`` is high, so the
shared input FIFO never holds a beat that cannot be delivered, and an
engine that needs more data never waits behind the other engine's beat.
The eight PPS beats of a frame are sent while every ``in_ready`` bit is
high.

2.2 Rate buffering
------------------

A DSC decoder that follows the standard's timing needs a rate buffer of
at least

``rbsMin = rc_model_size - initial_offset + initial_xmit_delay x bpp + G x first_line_bpg_offset``

bits per slice, where ``G`` is the number of groups per slice line. Each
engine has 8,192 bits of rate buffer on chip, and decodes as soon as its
bits are present, so the rest of rbsMin must be held by the link layer in
the slice's queue. The figures for a 3,840-pixel slice with the standard's
recommended parameters are given in the following table.

====================  ===========  ===========  ===========  ================
Rate                  rbsMin       On chip      Link layer   Link layer bytes
====================  ===========  ===========  ===========  ================
8 bpp                 21,504 bit   8,192 bit    13,312 bit   1,664
12 bpp                29,436 bit   8,192 bit    21,244 bit   2,656
====================  ===========  ===========  ===========  ================

At 8 bpp the parameters are initial_offset 6,144, initial_xmit_delay 512
and first_line_bpg_offset 12. At 12 bpp they are 2,048, 341 and 15. Both
use rc_model_size 8,192 and 1,280 groups per line.

3. Pixel streams and line pace
==============================

While its ``pxN_ready`` is high, an engine delivers a line of G groups in
G cycles, apart from that cycle (interface, section 3), so a 3,840-pixel
slice line takes 1,280 cycles (1.506 us). This holds for every slice of 22
pixels or more, at odd group counts and at slice starts too, while no
stretch of a line's groups asks for more than 64 bits of mux words per
cycle beyond the 336 bits that the engine has read ahead (specification,
section 7.1). The groups after a steep QP drop at high bits per pixel are
an example of such a stretch.

At 7680 x 4320 and 144 Hz the frame period is 6.944 ms, which holds 4,611
such line times. The decoder therefore keeps pace with the display for a
vertical blank of up to 291 lines. A longer blank makes the display's line
period shorter than the decoder's. CVT reduced blanking v2 has 4,627 total
lines (1.501 us a line), and the decoder then ends each frame 21.7 us
late, which is 14.5 display lines. The scaler must start each frame's
display at least that much later than the first decoded line and buffer
the difference, about 111,000 pixels.

When an engine held off by ``pxN_ready`` has stopped (interface, section
3) and its link queue is full, and the link layer cannot pass the other
slice's chunks, both streams stop.

4. Outline and pins
===================

4.1 Outline
-----------

Each revision holds two copies of the hardened slice engine, the south
one as drawn and the north one mirrored about the x axis, a west strip of
standard cells and an east column that holds the pixel port buffers. The
figures in the following table come from the final databases of both
revisions of run w14 (one build folder rebuilt from empty on the
present RTL).

======================  ========================  ========================
Figure                  Revision A (w14)          Revision B (w14)
======================  ========================  ========================
Die                     310.176 x 193.050 um      310.176 x 183.330 um
Die area                59,879 um2                56,865 um2
Slice                   294.624 x 96.390 um       294.624 x 91.530 um
Slices at x             13.824 um                 13.824 um
Slices at y             0 and 96.402 um           0 and 91.566 um
West strip              13.824 um                 13.824 um
East column             1.728 um                  1.728 um
======================  ========================  ========================

Revision B's die is the tallest multiple of the 0.27 um row within 95% of
A's height, so it cedes 9.720 um (5.03%). Each pixel port of revision A
stands level with its slice's pin, so the pixel nets cross the east
column straight. Revision B's slice moves its east pins 4.848 um south of
revision A's, while the top's pixel ports stay, so that every pixel net
of both slices turns north by the same distance in the east column.
Both tops were routed with no marker in run w14.

4.2 Signal pins
---------------

Every signal pin is a 0.024 um wide shape at the die's edge, 0.084 um
deep. The edges are given in the following table, from revision A's
abstract of run w14 (its pin table, ``dscd_top.pins.txt``).
Revision B has the same pins at the same places and layers, except that
the north pins stand on B's north edge at the same x and in the same
order.

=====  ==================================  =====  =====  ========================
Edge   Ports                               Pins   Layer  Span
=====  ==================================  =====  =====  ========================
West   ``in_*``                            134    M4     y 93.804 to 106.572 um
East   ``px0_*``, ``px1_*``                188    M4     y 48.204 to 144.588 um
North  ``frm_*``, ``sts_*``                9      M5     x 12.972 to 13.740 um
South  clocks, resets, ``scan_*``,         46     M5     x 5.196 to 9.516 um
       ``test_mode``
=====  ==================================  =====  =====  ========================

Revision A's north pins lie at y 193.050 um, and revision B's at
y 183.330 um (run w14). In revision B they stand above the north slice, whose edge is
0.504 um below the die's, and their wires run west in that band. No
west, east or south pin of revision A reaches the strip that revision B
cedes.

The hand-off of each revision holds its pin table (``dscd_top.pins.txt``),
written from its abstract with the layer, edge and centre of every pin.
``make check-pin-revisions`` compares the two abstracts pin by pin and
fails on any change other than a north pin moved in y. On the hand-off
abstracts of run w14 it found 368 pins the same and the nine north pins
moved south by 9.720 um.

5. Routing and power
====================

5.1 M7 reservation
------------------

One third of the M7 tracks over the block is left to the SoC's pixel and
frame-buffer buses. The reservation is in stripes of 20 tracks (1.28 um)
every 60 tracks (3.84 um), aligned to the block's origin, because M7 has a
64 nm pitch. The block's own M7 power straps lie between the stripes, and
the hand-off LEF obstructs M7 only over the block's own M7 shapes. Both
revisions have the same 81 stripes over their full height (run w14).

5.2 Supply pins
---------------

The block's supply pins are its M7 straps, 0.544 um wide and centred on
tracks 25 (VDD) and 35 (VSS) of each 60-track period, so each strap keeps
0.096 um from the stripe's last track. The abstracts of both revisions of run w14
have 81 VDD and 81 VSS straps over the die's full height. The SoC
connects them from its M8 grid.

5.3 Power feed
--------------

The static IR-drop budget of 3% per rail is shared between the levels:
2% at the top and 1% inside each slice engine, because their drops add.
The sign-off analysis feeds each rail at every one of its pin shapes as
an ideal supply, the top over its M7 straps (235 shapes of VDD and 238 of
VSS in revision A's abstract of run t13) and the slice over its M6 straps (18 of each). In run
w07 (revision A, commit 853ea5f) the slice dropped 0.53% (3.72 mV, at
the rate buffer's register file) and the top 1.005% (7.03 mV of VDD, over
u_slice1), with each slice drawing the 64.5 mW that its own run
measured; run w11 read 0.533% and 1.005% on the repaired RTL's
databases. These figures
leave out any drop along the M7 straps between the SoC's M8 straps, and
the SRAMs' share rests on the 1.5 mW and 1.2 mW per macro of the
requirements, so they are estimates until the SoC's M8 pitch is known.
In run w11 revision B's slice dropped 0.533% and its top 0.951%, with
the same assumptions.

6. Timing views
===============

6.1 Clock latency
-----------------

Each Liberty view of the block is written in a session with its corner
alone, from the final extraction, with propagated clocks and neither
driving cell nor port delay. Its clock-tree arcs give the latency from the
clock pins. The slice's views set their ``core_clk`` arcs to the mean
rising arrival at the slice's registers, which the top's tree meets. The
figures are given in the following table.

======================================  ===========  ===========  ===========
Arc (ps)                                Slow         Typical      Fast
======================================  ===========  ===========  ===========
Slice A, ``core_clk`` (w14)             285.2        218.9        181.4
Top A, ``core_clk`` min / max (w14)     330.9/94.0   248.3/75.8   201.7/64.7
Top A, ``link_clk`` min / max (w14)     156.5/206.5  118.6/159.0  97.1/131.5
Slice B, ``core_clk`` (w14)             296.0        228.3        189.9
Top B, ``core_clk`` min / max (w14)     335.5/397.5  252.4/79.5   205.2/68.1
Top B, ``link_clk`` min / max (w14)     152.9/193.1  114.6/146.8  92.8/120.7
======================================  ===========  ===========  ===========

The figures are the arcs as ``write_timing_model`` wrote them
(``runs/w08/view_figures.py``, run on run w14's build folder). In every
view but revision B's slow one, the top's ``core_clk`` minimum comes out
above its maximum. The kit's SRAM models have one typical view that
serves every corner, so every slice figure that includes a memory
access is an estimate at the slow and fast corners.

6.2 Port budgets
----------------

Each port's budget outside the block is counted from the register
nearest the mean clock arrival of its domain, so the SoC's timing starts
at that arrival. Every input is driven by a BUFx4 and every output loads
10 fF. The budgets that the constraints give are listed in the following
table. They are the same in both revisions.

===========================  ==========  ==============  ==============
Ports                        Clock       Function        Scan shift
===========================  ==========  ==============  ==============
``in_*``                     link_clk    0.72 ns         0.72 ns
``px*``                      core_clk    0.47 ns         0.47 ns
``frm_*``, ``sts_*``         core_clk    0.59 ns         0.59 ns
``scan_*`` of core_clk       core_clk    0.4704 ns       4.0 ns
``scan_*`` of link_clk       link_clk    0.64 ns         4.0 ns
===========================  ==========  ==============  ==============

Scan ports get 40% of their clock's period, which is 10 ns in the shift
mode. Chains 2 and 3 shift on ``link_clk`` and the others on ``core_clk``.
The hand-off of each revision holds the constraints of both modes,
``dscd_top.func.sdc`` and ``dscd_top.shift.sdc``, as the block is timed.

6.3 Resets
----------

The reset pins are asynchronous. Each is taken only by two-flop reset
synchronizers in function, and drives the resets directly in test mode.
The block's constraints bound each pin's spread over its synchronizers
and the test bypass to the shorter clock period of the mode (1.176 ns in
function) and time no hold against either clock. The SoC must keep both clocks running while a
pin is low, hold a pin low for at least two ``link_clk`` cycles (3.2 ns)
and for eight at power-up, and keep the link layer from offering a beat
before it has seen ``in_ready`` low, as "Datolite-DSCD interface"
section 6 states.

7. Hand-off views
=================

``make views`` writes the views of both revisions, revision A's under
``build/dscd_top/views`` and revision B's under
``build/dscd_top_b/views``. Each holds the files of the following table.
Both revisions' views were built in one build folder in run w11.

==========================  ==============================================
File                        Contents
==========================  ==============================================
``dscd_top.gds``            layout with the slices' streams
``dscd_top.lef``            abstract, M7 obstructed only over own shapes
``dscd_top.v``              final netlist
``dscd_top_CORNER.lib``     timing model of one corner (slow, typical,
                            fast), each written alone
``dscd_top_CORNER.spef``    final extraction, one rule set for all corners
``dscd_top.func.sdc``       constraints of the function mode
``dscd_top.shift.sdc``      constraints of the scan shift mode
``dscd_top.pins.txt``       pin table from the abstract
==========================  ==============================================
