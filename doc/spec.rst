.. ----------------------------------------------------------------------
.. spec.rst
.. Datolite-DSCD design specification
.. ----------------------------------------------------------------------

==================================
Datolite-DSCD design specification
==================================

1. Design
=========

Datolite-DSCD decodes a DSC 1.2 stream of RGB 4:4:4 pictures at 8 and 10
bits per component. Two slice engines (``dscd_slice``, instances
``u_slice0`` and ``u_slice1``) each decode one slice column of up to 3,840
pixels per line and deliver one group of three pixels per ``core_clk``
cycle. At 850 MHz the pair gives 5.1 Gpixel/s. The top (``dscd_top``) takes
the compressed beats from the link layer in ``link_clk``, holds them in an
input FIFO, hands them to the engines under a credit per engine, and
controls frames and status.

The bitstream and the decoding process are defined in "Datolite-DSCD
bitstream and decoding", and the ports and their behaviour in
"Datolite-DSCD interface". This document describes how the design
implements them. Figures that come from a build or a run name it, together
with the commit of the RTL. Findings R1 to R12 are those of "Datolite-DSCD
plan review", section 2.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their
constraints are given in the following table.

============  =======  =========  =================  ================
Clock         Period   Frequency  Setup uncertainty  Hold uncertainty
============  =======  =========  =================  ================
``core_clk``  1176 ps  850 MHz    35 ps              8 ps
``link_clk``  1600 ps  625 MHz    48 ps              8 ps
============  =======  =========  =================  ================

``link_clk`` clocks the link input register, the write side of the input
FIFO and the link side of the credit counters. Everything else runs on
``core_clk``. Every crossing goes through a two-flop synchronizer
(``dscd_sync``), and multi-bit values cross as Gray codes.

2.2 Modes
---------

Timing is analysed in two modes, listed in the following table. The test
pins are held by case analysis in each mode.

=======  ==================  ==================  ===========  =============
Mode     ``core_clk``        ``link_clk``        ``scan_en``  ``test_mode``
=======  ==================  ==================  ===========  =============
func     1176 ps             1600 ps             0            0
shift    10 ns (100 MHz)     10 ns (100 MHz)     1            1
=======  ==================  ==================  ===========  =============

Inside the slice engine ``test_mode`` drives no cell, and only ``scan_en``
matters there.

2.3 Reset synchronizers
-----------------------

Each reset pin is synchronized into each clock domain on assertion as well
as on release, so no register takes a pin's edge directly and no
flip-flop has an asynchronous reset. Three instances of
``dscd_reset_sync`` do this. Each has two plain flip-flop stages, so its
output follows its input on the second clock edge in both directions. They
are listed in the following table.

==========================  ============  ==================================  ==================================================
Instance                    Clock         Input                               Resets
==========================  ============  ==================================  ==================================================
``u_core_rst_sync``         ``core_clk``  ``core_rst_n``                      frame control and status
``u_fifo_rst_sync_link``    ``link_clk``  ``core_rst_n`` and ``link_rst_n``   ``in_ready``, ``link_live``
``u_fifo_rst_sync_core``    ``core_clk``  ``link_live``                       FIFO read side, credit returns, dispatcher, engines
==========================  ============  ==================================  ==================================================

Every other register that needs a reset takes a synchronizer's output, or
a register loaded from one, as a synchronous, active-low reset. Data
registers behind a valid bit (FIFO entries, dispatch slots, stage data)
have no reset.

The FIFO, the credit counters, the dispatcher and the engines reset from
both pins, so that a reset of either domain restarts both FIFO pointers
together (finding R10). The link side's reset state is the register
``link_live``, which crosses to ``core_clk`` through
``u_fifo_rst_sync_core``. The core side's state comes back as
``core_live``, a register loaded from that synchronizer's output, through
``u_core_live_sync``. When either pin falls, the events of the following
table take place in order. Edges are counted from the first rising edge
of each clock after the pin falls, or after the event named.

==========================================  ====================================================================
Edge                                        Event
==========================================  ====================================================================
``link_clk`` edge 2                         ``u_fifo_rst_sync_link`` output falls
``link_clk`` edge 3                         ``in_ready`` and ``link_live`` fall, the last edge at which a beat
                                            can transfer
``core_clk`` edge 2 after ``link_live``     ``u_fifo_rst_sync_core`` output falls, the FIFO head turns invalid
next ``core_clk`` edge                      FIFO read side, credit returns and dispatcher reset, ``core_live``
                                            and both engines' ``rst_n`` registers fall
next ``core_clk`` edge                      each engine's internal reset register falls
next ``core_clk`` edge                      engines reset, ``pxN_valid`` falls
``link_clk`` edge 3 after ``core_live``     input register, FIFO write side and credit counts reset
==========================================  ====================================================================

A beat that transfers before ``in_ready`` falls is lost with the frame
that the reset ends. Link edge 3 comes at most 4,800 ps after the pin
falls, within five ``core_clk`` edges, so ``pxN_valid`` is low from the
tenth ``core_clk`` edge at the latest. A pin edge inside a stage's setup
and hold window can be taken one clock edge late in each synchronizer,
which moves this to the twelfth edge, and ``in_ready`` to the fourth
``link_clk`` edge.

The link side enters reset only once the core side is seen in reset, so
the core never reads a write pointer that jumps back to zero.
``link_live`` rises again only after that, and ``in_ready`` is held low
while it is low, so a pulse that reaches ``link_live`` resets both sides,
however short.

The release passes the same way. ``link_live`` rises on the link edge
after ``u_fifo_rst_sync_link`` releases, the link side and then the core
side leave reset, and ``in_ready`` waits for ``core_live`` passed back to
``link_clk`` ("Datolite-DSCD interface", section 6, gives its earliest
rise). Frame
control and status leave reset two ``core_clk`` edges after ``core_rst_n``
rises, but not before the output of ``u_fifo_rst_sync_core`` has been seen
low. A short core reset can end at ``u_core_rst_sync`` before it reaches
the FIFO side, and frame control must not start a frame from a FIFO head
or act on engines that the same reset has yet to clear.

``in_ready`` and ``pxN_valid`` are flip-flop outputs with no gate after
them. ``pxN_valid`` is the head register of the engine's output queue,
which the engine's own reset clears, so no reset net runs from the top's
strip across the slices to the pixel column. Each engine's ``rst_n`` is a
register loaded with the core-side FIFO reset and the early-end pulse
(section 3.4). The engine registers it once more before use, and an
engine therefore leaves or enters reset two cycles after the top decides
it.

In test mode each synchronizer passes its input straight through and
``link_live`` is bypassed, which gives the tester control of every reset
from the pins. The synchronizer stages are plain flip-flops. What each
reset pin alone does at the ports is given in "Datolite-DSCD interface",
section 6.

2.4 Slice clock tree
--------------------

Every register and every SRAM clock pin of the slice hangs on a leaf net,
driven by a leaf buffer of the register tree or by a part of a stage clock
gate (section 5.5). The clock-tree stage splits each stage gate whose
registers number more than 24, or spread over more than 16 um in either
direction, into parts with the same enable and test enable, by halving
the registers along the longer side of their spread. Each part is an
ICGx4 placed at the centre of its registers. The tree is then built on the
root net alone, so each part is one sink of it and drives its registers
without a subtree. The SRAM clock pins are taken off the net while the
tree is built and then joined to the nearest leaf buffer that drives
registers, because the tree builder would give the macros a tree of their
own that clocks them ahead of the registers.

The gates and the registers get subtrees of their own, and a part adds
its own delay, so the leaves arrive at different times. The stage
therefore compares each leaf's mean arrival with the mean of all sinks at
the slow corner, in rounds. A leaf that is early by more than 12 ps gets a
BUFx2 ahead of its clock input, and one that is late by more than 12 ps
moves its clock input up the tree to the net that best removes the
offset. Where an early leaf also drives tree buffers or gates, the BUFx2
goes ahead of the leaf's own sinks only, at their centre, so that the
subtree below keeps its time. An SRAM counts there at its clock pin,
because the macro's origin is about 42 um from that pin. The targets of the tree are given in the following table.

===========================================  ============  ======
Figure                                       Target        Corner
===========================================  ============  ======
clock slew at every clock pin                60 ps         TT
skew between the port registers              58.8 ps       SS
spread of all register arrivals              about 50 ps   SS
===========================================  ============  ======

3. Top level
============

3.1 Input FIFO
--------------

The link side registers each beat (``in_data``, ``in_sof``, ``in_slice``)
behind a clock gate enabled by ``in_valid`` and tags it as a PPS beat when
it has ``in_sof`` or is one of the seven beats after such a beat. The FIFO
has 8 entries of 132 bits (128 data bits, first beat, PPS and the 2-bit
engine number) in flip-flops, written from the input register, with one
clock gate per entry. The 4-bit Gray pointers cross through ``dscd_sync``
in both directions. The write side counts the registered beat and the beat
transferring now as written. ``in_ready``, which comes from a flip-flop,
therefore admits a beat only when an entry is free, and a run of data
beats for one engine at the full link rate fills the FIFO without
overrunning it, although the engine takes only one beat every two
``core_clk`` cycles. The read side selects
the head tag by the read pointer and the head data by a one-hot copy of it,
which keeps the data multiplexer's fanout off the path to the pop decision.

3.2 Credits
-----------

Each engine has 64 credits of one beat. The rate buffer of an engine holds
8,192 bits, which is exactly 64 beats, and a credit returns only when the
engine has read both halves of the beat out of its rate buffer or has
dropped the beat. A credited beat therefore always finds room, and the FIFO
never holds a beat that its engine cannot take (finding R11). The round
trip of a credit is a few cycles of each clock, while an engine needs at
least 128 cycles to take 64 beats. The count is set by the buffer and does
not limit an engine's input rate.

The link side counts the data beats sent to each engine in 7 bits. The core
side counts the returned credits, registered from the engines'
``credit_return`` pulses, and passes the count to the link side in Gray
code. ``in_ready[N]`` is a flip-flop that is high when the core side has
left reset, the FIFO has room, and fewer than 64 beats for engine N are
outstanding, counting a beat that transfers in the same cycle. Its reset
holds it low from the link synchronizer's fall until ``link_live`` has
risen again (section 2.3).

3.3 Dispatcher
--------------

The dispatcher pops at most one beat per cycle from the FIFO head into an
output register (slot) per engine. A data beat loads its own engine's slot
when that slot is empty or transferring, and a beat waiting for one engine
does not block the other. A PPS beat loads every slot at once, and only
when every slot is empty and every ``beat_ready`` is high, so that every
engine takes it in the same cycle. A data beat whose ``in_slice`` names no
engine is popped and dropped, and pulses ``sts_error[2]``. The dispatcher
does not follow frames. A data beat for an engine with no frame in
progress, such as the rest of a frame that a reset cut short, is passed
on like any other, and the engine drops it, returns its credit and pulses
``err_excess``. A frame's first beat also needs the permission of frame
control. The last PPS beat is
marked, and frame control is told when its last slot empties.

3.4 Frame control
-----------------

A frame's first beat waits at the FIFO head until ``frm_enable`` is high
and no engine has a frame pending or in progress. A frame is pending for an
engine from the cycle its first beat leaves the FIFO until the engine's
``frame_active`` falls, with a start window of 7 cycles that covers the
time before the engine raises ``frame_active``. The hold keeps a new PPS
from changing the constants under the old frame's tail, and keeps a frame
short of beats from shifting an engine's data into later frames (finding
R9).

While the first beat waits, an engine that cannot finish is ended early.
The engine's ``starved`` output is high while it needs a mux word and its
input register, rate buffer and prefetch queue are empty (section 4). A
counter per engine counts the cycles in which ``frame_active`` and
``starved`` (both registered on entry) are high and its slot is empty, and
restarts on any other cycle. In the fourteenth such cycle, if the first
beat waits at the FIFO head, the engine gets a one-cycle ``rst_n`` pulse
and ``sts_error[1]`` pulses.

The registered inputs are two cycles late, while the slot is seen at
once. A beat for the engine at the FIFO head enters the empty slot in the
next cycle, and a beat in the slot restarts the count. When it leaves the
slot it is in the engine's input register, so the registered ``starved``
is low two cycles later, long before the count could end. The 14 counted
cycles are therefore exactly the last 16 cycles in which
the engine needed a mux word that it did not hold and no beat for it lay
between the FIFO head and its rate buffer. An engine whose last beat is
still on its way, or whose buffers still hold the bits it needs, is not
ended.

A link reset alone is detected as a reset of the FIFO side without a core
reset. It resets every engine and pulses ``sts_error[1]`` once if any
engine had a frame in progress. A core reset reaches frame control before
the FIFO side, and frame control leaves it only after the FIFO side has
entered it (section 2.3), so it gives no pulse.

3.5 Status
----------

Every status output comes from a flip-flop. ``sts_busy`` is high while any
engine has a frame pending, and ``sts_frame_done`` pulses when it falls.
When the last PPS beat has reached every engine, frame control waits 7
cycles, so that a ``pps_ok`` left from the previous PPS is not taken, and
then sets ``sts_pps_valid`` once every engine reports ``pps_ok``. The next
frame's first beat clears it. Each bit of ``sts_error`` is the OR over the
engines of registered event pulses. Events of one bit in the same cycle
therefore give one pulse. ``frm_enable`` is registered once, and
``frm_vsync`` twice to find its rise.

4. Slice engine boundary
========================

Every output of ``dscd_slice`` comes from a flip-flop. ``beat_data``,
``beat_pps`` and ``beat_first`` load the engine's input register directly,
and ``rst_n`` is registered once more inside. ``beat_valid`` forms the
transfer condition with ``beat_ready`` before the input register, and
``px_ready`` steers the read side of the output queue. The ports are given
in the following table.

====================  =====  =====  ================================================================
Port                  Dir    Width  Function
====================  =====  =====  ================================================================
``core_clk``          in     1      core clock
``rst_n``             in     1      synchronous reset, active low, from the top's reset logic
``scan_en``           in     1      scan shift enable, to every clock gate's test enable
``test_mode``         in     1      scan test mode, drives no cell in the engine
``scan_in``           in     8      scan chain inputs
``scan_out``          out    8      scan chain outputs (tied low in RTL, stitched after placement)
``beat_valid``        in     1      a beat is offered
``beat_pps``          in     1      the beat is a PPS beat
``beat_first``        in     1      the beat is a frame's first PPS beat
``beat_data``         in     128    beat data
``beat_ready``        out    1      a beat offered in this cycle is taken
``credit_return``     out    1      pulse: one data beat's credit is returned (at most one a cycle)
``frame_active``      out    1      a frame is in progress in the engine
``starved``           out    1      in a frame, the engine waits for mux words and holds no data
``pps_ok``            out    1      the PPS captured for the frame is supported
``err_unsupported``   out    1      pulse: the PPS just captured is unsupported
``err_excess``        out    1      pulse: one data beat was dropped as excess
``frame_end``         out    1      pulse: the engine has ended its frame (not used by the top)
``px_data``           out    90     three pixels
``px_valid``          out    1      group offered
``px_sof``            out    1      first group of a frame
``px_eol``            out    1      last group of a line
``px_ready``          in     1      group taken
====================  =====  =====  ================================================================

A beat transfers into the engine in a cycle where ``beat_valid`` and
``beat_ready`` are both high. The engine holds a data beat for two cycles
in its input register, so ``beat_ready`` is low in the cycle after a data
beat and an engine takes at most one data beat every two cycles. A PPS beat
takes one cycle. ``starved`` is high when the engine waits for mux words in
a frame while its input register, rate buffer and prefetch queue are empty.
The engine's reset clears ``px_valid`` and every pulse output on the second
``core_clk`` edge after ``rst_n`` falls.

A frame's first PPS beat may be offered to an engine only while its
``frame_active`` is low. The PPS registers take a PPS beat in any engine
state, so a PPS offered during a frame would change that frame's constants.
Frame control's hold (section 3.4) keeps this from happening at the top.

5. Engine pipeline
==================

5.1 Advance enable
------------------

The engine is one pipeline that moves in lockstep. ``dscd_slice_ctrl``
drives a registered enable ``adv``. In a cycle with ``adv`` high every
stage register loads from the stage before, and with ``adv`` low every
stage register holds. The VLDs decode a group in a cycle where ``adv`` is
high, the frame is in progress, every substream holds a whole window of
bits and the rate control is ready. Otherwise the front end loads a bubble
(``grp_valid`` low), which every later stage passes on without changing its
loop state. ``adv`` is the back end's ``back_go`` of the cycle before.
``back_go`` is high when the output queue has room for every group in
flight (section 5.4) and the line-memory word that the group in the record
stage needs has arrived (section 7.2).

5.2 Group record
----------------

The front end hands each group to the back end as the following registered
record. Its fields load when ``adv`` is high.

=====================  =====  =================================================================
Field                  Width  Content
=====================  =====  =================================================================
``grp_valid``          1      the record holds a group (0: bubble)
``grp_ich``            1      ICH group
``grp_index``          15     ICH indices, pixel i in [5i+4:5i], 0 in other groups
``grp_mpp``            3      component c uses midpoint prediction, bit c (0 Y, 1 Co, 2 Cg)
``grp_qlevel_y``       4      qlevel of Y
``grp_qlevel_c``       4      qlevel of Co and Cg
``grp_qlevel_zero_y``  1      qlevel of Y is 0
``grp_qlevel_zero_c``  1      qlevel of Co and Cg is 0
``grp_limit_y``        11     blend limit h = (1 << qlevel) >> 1 of Y, 0 from qlevel 12 on
``grp_limit_c``        11     blend limit h of Co and Cg
``grp_limit_mask_y``   12     ~(h - 1) of Y, all ones at qlevel 0
``grp_limit_mask_c``   12     ~(h - 1) of Co and Cg, all ones at qlevel 0
``grp_residual``       108    residual of component c, pixel i, signed, in [12(3c+i)+11 : 12(3c+i)]
``grp_pos``            11     group index j within the line
``grp_first_line``     1      the group lies on a slice's first line
``grp_line_first``     1      j = 0
``grp_line_last``      1      j = G - 1
``grp_beyond``         1      j = G - 2
``grp_at_edge``        1      j = G - 3
``grp_frame_first``    1      first group of the frame
``grp_frame_last``     1      last group of the frame
=====================  =====  =================================================================

Residuals are 0 in an ICH group and in a unit of size 0. The static fields
of the PPS (``cfg_bpc10``, ``cfg_slice_width``, ``cfg_groups``) come from
``dscd_pps_regs`` and are stable while a frame is in progress.

5.3 Stages
----------

The stages of one group are given in the following table, counted from the
cycle D in which the VLDs decode it. The second column names the registers
that hold the group during the cycle. Each step to the next row needs
``adv`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Held in
     - Work
   * - D
     - balance FIFOs and bit pointers
     - Each VLD finds its unit's prefix, size and length and moves its bit
       pointer (section 6.1). The rate control updates from the group
       decoded in the cycle before (section 6.2). The unit body loads into
       the VLD's stage register.
   * - D + 1
     - VLD stage registers
     - The residuals are cut from the unit body, the group's QP gives its
       qlevels and blend limits, and the group record loads.
   * - D + 2
     - group record
     - The residuals are dequantized and the above samples c', b', d' and
       e' blended. The thresholds that turn each clamp test into a compare
       on the left neighbour are formed (section 6.3), the line-start
       neighbour is chosen, and the above pixels that ICH indices 25 to 31
       read are selected.
   * - D + 3
     - s1 registers
     - Reconstruction loop and ICH lookup (sections 6.3 and 6.4).
   * - D + 4
     - rec registers
     - The group enters the color history and becomes the left neighbour.
       It writes the line memory if it completes a word, is converted to
       RGB and enters the output queue.
   * - D + 5
     - output head
     - Earliest cycle with the group on ``px_data``.

5.4 Output queue
----------------

The output queue is a head register on the pixel port and four entries
behind it. ``back_go`` counts the groups in the queue and in the three
back-end stages, plus the groups that this cycle's ``adv`` and the next one
can load, and allows the next ``adv`` only while the count stays within 6.
The count leaves out the group leaving the port, because ``px_ready`` must
not reach ``adv``. Full rate with ``px_ready`` high needs a capacity of 6,
namely the head being taken, the three stages and the two loads. A push
needs ``adv``, so at most 5 groups wait in the queue, the head and the four
entries.

5.5 Stage clock gates
---------------------

Registers that hold while ``adv`` is low are clocked through
``dscd_clock_gate``, an ICG cell. Each gate's enable is the stage's load
condition (``adv``, qualified by the stage's valid bit where it has one) OR
the engine's reset, and its test enable is ``scan_en``. The reset term is
needed because the reset is synchronous. Without it, an engine stalled on a
link gap would keep its loop state through a reset (finding R8). The
netlist holds 44 clock gates in the slice. The clock-tree stage splits them
into parts at the registers, as section 2.4 states.

6. Loops at one group per cycle
===============================

6.1 Bit pointer
---------------

Each VLD keeps a bit pointer (0 to 47) into a pair of words at the head of
its balance FIFO of four 48-bit mux words. In one cycle the loop selects
the 48-bit window at the pointer, counts the unit's prefix with a
leading-ones tree over 14 bits, compares the prefix with the room above the
predicted size, adds it to a pointer base and loads the new pointer. The Y
VLD counts its prefix at all three flatness-flag lengths in parallel and
lets the flag pick one. The Co and Cg VLDs also wait for the Y VLD's escape
decision, because in an ICH group their units hold only an index.

Everything else is formed from registers before the window arrives: the
qlevel and largest size from the QP register through a 64-entry table, the
predicted size P and 3P, the room M - P, the pointer bases of a coded unit
and of an escape, and the word-pop and request tests on each candidate sum.
A head word that a group finishes is dropped in the next cycle by a
registered flag, because the late pointer sum must steer no FIFO data.

6.2 QP
------

The update of group g runs in the cycle after its decode, while group g + 1
decodes, and its QP is used by group g + 2. This latency of two groups is
defined in "Datolite-DSCD bitstream and decoding", section 6.3. It is the
project's choice, because the standard's own text was not available to the
project (section 9 of that document). It gives the update a whole cycle
between the VLDs' bit counts and the next QP.

In that cycle the three unit lengths are added and compared with targets
taken from registers. The range thresholds are multiples of 64 bits and a
group adds at most 144 bits, so the model fullness after an update lies in
one of four 64-bit steps above the model base. The range of each step is
found a cycle ahead. The raised, lowered or held QP, with the flatness rule
applied, is formed for every step, and the step that the group's bits reach
selects one of them.

6.3 Reconstruction
------------------

The MMAP prediction ("Datolite-DSCD bitstream and decoding", section 7.2)
clamps sums of the left neighbour a between a and the blended above
samples. The stage before the loop rewrites every clamp test of the form
``a + Y < b'`` as a compare of a with a threshold ``b' - Y``, formed from
the above samples and the dequantized residuals. In the loop, a is compared with b',
c', d', e' and five thresholds per component by tree comparators. The
outcomes select among candidates formed in parallel for every clamp
outcome. The candidates that follow a (a plus a residual, or a plus an
above difference) each take one adder after a, and those built from the
above samples alone are ready before a arrives. Every candidate is clipped
to the sample range before the select. Midpoint prediction needs only the
low qlevel bits of a, and the ICH lookup reads registers only. The last
select per component then chooses among MMAP, midpoint and ICH samples. The
loop runs from the register that holds the left neighbour back to that
register in one cycle.

6.4 Color history
-----------------

The 32 history entries load together with the reconstructed group in the
rec stage, so they always hold the history as it was before that group. The
update compares each of the group's three pixels with every entry, forms a
log-depth prefix of the matches and moves every entry back by 0 to 3
places. It feeds only the entries' next load, which makes a one-cycle loop
beside the reconstruction loop (finding R12).

The lookup of the group in the loop stage reads a view of registers alone.
Indices 0 to 2 read pixels 2, 1 and 0 of the group in rec, index 3 + m
reads entry m, and on lines after a slice's first line indices 25 to 31
read the above pixels selected in the stage before. The view is defined in
"Datolite-DSCD bitstream and decoding", section 8.2. It keeps the 96
compares out of the reconstruction loop, and a group can still read a color
that the previous group made new, at index 0.

7. Memories
===========

7.1 Rate buffer
---------------

The rate buffer is one ``fakeregfile_128x64`` with 128 words of 64 bits
(8,192 bits) and separate read and write ports on ``core_clk``. A data beat
is written in two halves, upper half first, from the input register. PPS
beats go to the PPS registers and are not written. The read side reads one
word a cycle into a prefetch queue of eight words while the queue, counting
a read in flight, has room. The register file is read only in a cycle that
loads a word into the queue, so its read enable is low in every other cycle
and an idle or stalled engine makes no reads. The first six words of the
queue form a 384-bit window, which offers every whole 48-bit mux word after
the bits already taken, up to six. A beat's credit is returned when its
lower half is read. At the end of a frame the pointers restart and the
credits of every beat still held are returned.

The substream demultiplexer routes the offered words in request order
("Datolite-DSCD bitstream and decoding", section 4.2), up to six a cycle
and one to each substream. The words that a VLD requests after group g are
registered and routed in the cycle in which they arrive, which is the cycle
in which group g + 1 decodes, so they are in the balance FIFOs before group
g + 2 even when all three units of group g request. In the cycle in which a
slice's last group decodes, the words still owed to the slice are read and
dropped, and the next slice's first three start words are routed behind
them. A VLD takes a word pushed in its restart cycle as the new slice's
first, so the next slice's first group decodes in the following cycle,
while its second start words are routed.

A line takes G cycles while the words arrive in time. The queue holds up to
512 bits, of which up to 48 bits of the head word can already be taken, so
at most 464 bits are ahead of the engine. It refills by 64 bits a cycle, but
a slot freed by a take is filled two cycles later, when the read issued
after the take lands. Two slots can therefore be empty with their reads in
flight when a stretch starts, and the engine can count on 464 - 128 = 336
bits. A stretch of groups runs at one group a cycle while it asks for no
more than 64 bits of mux words per cycle beyond those 336 bits. A slice
start asks for up to nine words in two cycles (at most three owed words and
the six start words), and every substream requests a word after the
slice's first group.

7.2 Line memory
---------------

The line memory holds the reconstructed line above the current one. It is
built of nine ``fakeram_256x64`` single-port macros, three banks deep and
three lanes of 64 bits wide, which gives 768 words of 192 bits. A word
holds two groups of 96 bits, and each pixel takes 32 bits (Y in [9:0], Co
in [20:10], Cg in [31:21]). A 3,840-pixel line of 1,280 groups fills 640
words.

Each macro makes one access a cycle. A line writes one word for every two
groups and reads one word of the line above for every two, and writes and
reads alternate by group parity. The even group of a word waits in a 96-bit
register and is written with the odd one. A write goes first when both are
wanted, and a read may pass a write held by a stall. At an odd group count
G the last word holds one group, and the line needs (G + 1) / 2 writes and
as many reads, one access more than its G cycles, which would cost one
stall per line (finding R7). Lines of five groups or more therefore keep
the lone last group in a 96-bit register that the window reads at the line
edge, and the read-ahead stops one word earlier. The top-level testbench
asserts G cycles per line in its ``odd_groups`` and ``workload`` runs, and
for every line of the steady frames of its ``odd_groups`` run (slices of
one and two lines, several to a column) and ``diverse`` run (a group after
which all three substreams request a word).

A word of the line above is read at least two cycles before it is needed,
into a buffer of two words. It can be read once it has been written and
before the current line overwrites it. The window of above pixels x - 2 to
x + 4 moves on by one group as a group leaves the record stage, and the
filter offsets of c, b, d and e are formed as it loads. Its new right group
is the padded last group when the group leaving has j = G - 3
(``grp_at_edge``), and pixel W - 1 repeated when it has j = G - 2
(``grp_beyond``). Both flags load with the group record from a compare on
the position of the stage before, so that no position compare lies on the
line memory's read request or window select. When the window's
new right group has not yet arrived, ``lm_go`` holds the group in the
record stage. In the sweep below this hold costs cycles only in slices
narrower than 22 pixels.

The narrowest slice that runs at one group per cycle is 22 pixels (8
groups). This was measured at commit 534a89e by the width sweep of the
back-end unit testbench (``tests/unit/back/sweep.sh 3 60``). Each width
runs a frame of two slices of three lines with one group record loaded per
cycle, no ``adv`` hold and ``px_ready`` high. The cycles lost beyond one
per group are given in the following table.

==============  ===============  ==============================
Width (pixels)  Groups per line  Cycles lost in the six lines
==============  ===============  ==============================
3 to 6          1 or 2           run does not finish without the empty record
7 to 9          3                33
10 to 12        4                29
13 to 15        5                13
16 to 18        6                11
19 to 21        7                4
22 to 60        8 to 20          0
==============  ===============  ==============================

Within a slice, every line after the first waits for the words of the
line above in the same way. A 13-pixel slice (5 groups) takes at most G + 3
cycles for each such line, which the top-level testbench asserts in its
``narrow`` run.

Lines of one or two groups need a bubble after each line's last group,
because the next line's first group needs a word that a group still in the
loop stage has yet to write. ``dscd_slice_ctrl`` loads one empty record
after the last group of every such line (commit bb19248), and the front-end
unit testbench covers widths of 3 to 6 pixels with it. The ``narrow``
run of the top-level testbench decodes 3- and 6-pixel slices over several
lines, where a line takes at most G + 6 cycles.

7.3 Macro timing
----------------

Only typical timing views exist for ``fakeram_256x64`` and
``fakeregfile_128x64``. Their cell delays are derated by 10% early and late
in the constraints, against 5% for the standard cells, and every timing
figure that rests on them is an estimate.

8. Scan and test
================

The design is full scan. Synthesis maps flops to DFFHQN cells, and the
project's own OpenDB script (``flow/scan.tcl``) replaces each with the SDFH
scan flop of the same drive, on the same D, CLK and QN nets, with SE on
``scan_en``. The stages of the reset synchronizers stay plain flops out of
the chains, so that shift never disturbs a reset. Chains are stitched by
location after global placement. SDFHx1 drives only QN. Every stage
therefore inverts, and a chain of n flops inverts n times. The stitching
script records each chain's parity.

The chains are assigned as given in the following table.

=======================  ======  ===================================  ============
Chains                   Count   Ports at the top                     Clock
=======================  ======  ===================================  ============
top, core domain         2       ``scan_in[1:0]``, ``scan_out[1:0]``  ``core_clk``
top, link domain         2       ``scan_in[3:2]``, ``scan_out[3:2]``  ``link_clk``
engine N (N = 0, 1)      8       bits 4 + 8N to 11 + 8N               ``core_clk``
=======================  ======  ===================================  ============

No chain mixes clock domains, and no chain ends on a synchronizer's first
stage. Every clock gate is an ICG cell whose SE pin is ``scan_en``, which
keeps every gated clock running during shift. In the build of commit
8b34750 the slice has 5,733 scan flops in eight chains of 716 or 717 flops.

9. Floorplan and power grid
===========================

9.1 Sizing rule
---------------

The slice engine is hardened once and placed twice, ``u_slice0`` in the
south half as drawn (R0) and ``u_slice1`` in the north half mirrored (MX).
The top's cells lie in a strip along the west edge and a column along the
east edge for the pixel port buffers. The block is 1.6:1.

The starting utilization is the standard-cell area of the scan-inserted
netlist over the placeable core. The placeable core is the core less the
SRAMs, the rows cut by their north halo and the pin channels. The slice's
floorplan stage takes the slice height as the smallest multiple of the row
height (0.27 um) at which the placeable core holds the cell area at 49%,
with the width set by the block's aspect ratio (the slice plus 14 um of
top strips wide, two slices high). The width is at least the macro row
plus 32 um of cells east of it. The outline is a multiple of the site and
of the M4 and M5 pitch, with a margin of 0.432 um by 0.54 um that keeps
the outer rails inside the die.

The top's floorplan stage sizes the strip for 40% of the top's rows, at
least 13.824 um, and then widens the die to the next step of 3.84 um (one M7 period), because
the east column must hold a VDD and a VSS strap on M7. The column keeps
its least width of 1.728 um and the strip takes the rest of the step.
The strip's width is set by its vertical routing tracks rather than by
its cells, so two bands of the strip get no rows, one in each half. They
start 8.64 um from the north and south rows, which stay free for the
frame, status and reset registers by those pins, and they are as tall as
it takes to bring the top's remaining rows to 48%. Wires cross the bands
on every layer.

9.2 Measured area and outline
-----------------------------

The figures in the following table come from the synthesis, floorplan
and scan stages of run w14 (commit b4ca3e3). Measured figures are read
from their logs, and derived figures follow by section 9.1.

======================================  ==============================  ========
Figure                                  Value                           Kind
======================================  ==============================  ========
slice cells after synthesis             78,878                          measured
slice cell area after the scan swap     9,924.2 um2                     measured
placeable area needed at 49%            20,253.4 um2                    derived
slice outline                           294.624 x 96.390 um             derived
placeable area of that outline          20,364.6 um2 (48.7%)            measured
======================================  ==============================  ========

The top's floorplan stage of run w14 took a west strip of 13.824 um
and an east column of 1.728 um, for a block of 310.176 x 193.050 um
(59,879.5 um2, 1.61:1), within the top's die-area limit of 61,000 um2.
The project's utilization check read the block at 48.6%, each slice at
48.7% and the west strip at 52.7% (run w14).

The cell count is about three and a half times the 22,000 cells that the
plan counted for a slice (finding R5), and the outline grows with it. The
floorplan of the plan still holds at this size: the macro row keeps its
length along the south edge of each slice, cells lie east of it and in
a band north of it, and the top keeps its west strip and east column.
The strip is at least 13.824 um wide, and it loses the rows of two bands
instead (section 9.1). Each pixel port of the top stands level with its
slice's pin, so the pixel nets cross the east column straight.

9.3 Revision B
--------------

Revision B cedes a full-width strip of 5% of the block's height along the
north edge. Each slice loses half the strip, rounded down to the row
grid, and becomes 294.624 x 91.530 um (run w14). The block's height is
the tallest whole number of rows within 95% of revision A's, on the same
west, south and east edges. The north slice and the west strip's north
end move south by the strip's height. With the macro row unchanged, each
slice's placeable area falls from 20,364.6 to 18,936.9 um2 (run w14).
The project's utilization check read revision B's block at 49.0%, each
slice at 49.2% and the west strip at 52.4% (run w14).

Revision B starts from revision A's scan-inserted netlist, which stays
frozen except for buffering, sizing, Vt swaps and reordering within
chains. That netlist is revision A's placed database with the buffers of
its placement stage removed, any gate that the placement stage cloned
merged back into its original, and the scan stage's cell sizes restored,
so it holds A's 6,070 scan flops in A's eight chains. It lacks the 7,466
synthesis buffers that A's timing-driven global placement had already
removed, and the tie cell that the chains replaced. Sized by itself, it
would give a smaller outline, so revision B takes revision A's outline
and cedes the strip from it.

By the rule of section 9.1, the starting utilization of revision B is
the cell area of its scan-inserted netlist over the placeable core, 49.2%
for each slice in the floorplan stage of run w12. Revision B's netlist
is smaller than revision A's scan-stage netlist because it no longer
counts the synthesis buffers, which placement removes in both
revisions. The east column is wider than revision A's for the pixel
nets' vertical tracks, and the strip's row-less bands take its extra
rows, so that strip and column hold as many rows as revision A's for
the same cells.

The top keeps its pixel pins where revision A has them, while revision
B's north slice (MX) stands lower by twice the height that each slice
cedes. Each east pin of revision B's slice is therefore placed 4.86 um
south of its place in revision A (4.848 um on the track grid), so that
the pixel nets of both slices turn north by the same distance in the
top's east column. With revision A's pin places, all 94 pixel nets of
the north slice turned 9.72 um there and global route overflowed (run
t09). West pins are placed as in revision A. The slice with these pins
was routed with no marker in run s17.

9.4 Macro row, logic band and pins
----------------------------------

The ten macros lie in one row flush with the slice's south edge. The rate
buffer (8.36 x 33.60 um) is at the west end, followed by the line-memory
macros (16.72 x 42.00 um) of banks 0, 1 and 2. Every macro has its pins on
one vertical edge in M4, so the macros go in pairs, MY then R0, whose pin
edges face a shared 4 um channel, and the pinless edges of neighbouring
pairs abut with no halo (finding R4). In the floorplan of commit 8b34750
the row runs from x = 0.432 um to 179.296 um with five channels. Only its
north side has a halo, 1 um high. Rows therefore reach the pinless edges
and fill the channels, where global placement is kept out and later hold
buffers may go.

The logic band lies north of the row and continues at full height east of
it. It is planned along the data flow from west to east: the input register
and rate buffer, the demultiplexer, the VLDs and rate control, then
reconstruction and the color history above the banks, and color conversion
and the output queue by the east edge.

The west edge faces the top's strip. It holds the clock, reset, scan, beat,
credit and status pins, in this order from south to north, above the macro
row. The east edge faces the pixel column and holds ``px_*``. The pins are
on M4.

9.5 Routing layers
------------------

Signals of the slice are routed on M2 to M6, and M7 belongs to the top. One
third of the M7 tracks over the block is reserved for the SoC, in stripes
of 20 tracks (1.28 um) every 60 tracks (3.84 um) at the 64 nm M7 pitch,
aligned to the block's origin. The block's own M7 straps lie between the
stripes ("Datolite-DSCD integration notes", section 4.1).

9.6 Power grid
--------------

The grid is built of the layers in the following table.

=======  ====================================  ========  ========  =======
Layer    Shapes                                Width     Pitch     Level
=======  ====================================  ========  ========  =======
M1, M2   rails along the rows                  0.018 um  0.54 um   slice
M5       vertical straps                       0.12 um   5.4 um    slice
M6       horizontal straps, supply pins        0.288 um  5.4 um    slice
M7       straps between the reserved stripes   (top)     (top)     top
=======  ====================================  ========  ========  =======

The M5 straps cross the macros, which obstruct only M1 to M4, and connect
to the macros' M4 supply bars. Each M5 strap drops a via stack to every
rail that it crosses, and a stack beside a macro's pin edge blocks the M4
track of any pin level with its rail. The straps' offset is therefore
chosen from the macro pin edges, so that every edge lies at least 1 um
from a strap pair and every channel between macros still holds one pair
for its rails (4.092 um from the core's west edge, 1.132 um from the
nearest pin edge, in both revisions). The slice's supply pins are its M6 straps,
which the top joins from M7. The block's supply pins are its M7 straps, fed
from the SoC's M8. The static IR-drop budget of 3% per rail is split into
1% inside each slice and 2% at the top, because the drops add.

The top ties each net's M7 straps together with one M6 strap across the
die, VDD along the south edge and VSS along the north edge. Each tie runs
over a slice's south edge (the north edge of ``u_slice1``, which is
mirrored), below the slice's first M6 strap. The slice therefore keeps
signal M6 out of that band, from its south edge up to its first M6 strap
(0.909 um), by a routing blockage from global route to the final stage,
so that its abstract shows the band free.

10. Timing budget
=================

10.1 Cycle
----------

The logic and wire that one ``core_clk`` cycle holds at the slow corner
follow from the items in the following table.

=====================================================================  =========
Item                                                                   ps
=====================================================================  =========
period                                                                 1176
setup uncertainty                                                      35
scan flop (SDFHx1) clock-to-output and setup, slow-corner Liberty      about 115
5% late derate on cells and nets                                       about 50
logic and wire                                                         about 975
=====================================================================  =========

This is roughly 20 to 25 gate levels. A ``link_clk`` cycle holds about
1,370 ps by the same count. The early derate is also 5%, and the hold
uncertainty is 8 ps.

10.2 Ports
----------

Each port of the block has a budget in the sign-off limits, measured from
the mean clock arrival at the registers, with a BUFx4 driver and a 10 fF
load. What is left inside is the period less the budget and the setup
uncertainty, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Ports
     - Clock
     - Outside
     - Inside
     - Inside the block
   * - ``in_data``, ``in_valid``, ``in_sof``, ``in_slice``, ``in_ready``
     - ``link_clk``
     - 720 ps
     - 832 ps
     - link input register, ``in_ready`` flop
   * - ``pxN_*``
     - ``core_clk``
     - 470 ps
     - 671 ps
     - engine output head, ``pxN_ready`` to the queue's read side
   * - ``frm_vsync``, ``frm_enable``, ``sts_*``
     - ``core_clk``
     - 590 ps
     - 551 ps
     - input registers and status flops of frame control

The inside part holds a flop's clock-to-output or setup, the wire across
the block and the gates named in the table.

10.3 Level boundaries and crossings
-----------------------------------

The interfaces between the top and the engines are registered on both
sides, as section 4 gives. The slice's constraints therefore give 40% of
the period (470 ps) to the top's side of each slice port and leave the rest
inside the slice.

Each crossing between the two clocks is bounded by a maximum delay of 1,176
ps, the smaller period, without clock latency, so the bits of one Gray code
arrive within one cycle of either clock. Hold is not checked between the
clocks. The reset pins get the same bound to their synchronizers and the
test-mode bypass. Timing of the current RTL has not yet been closed at
placement.
