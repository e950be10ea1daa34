.. ----------------------------------------------------------------------
.. interface.rst
.. Ports and behaviour seen at the ports
.. ----------------------------------------------------------------------

==============================
Datolite-DSCD interface
==============================

1. Ports
========

The block has the following ports. ``SLICES`` is the engine count of the
package (2), and ``N`` runs over the engines. Scan ports are declared in the
RTL, and scan insertion connects them.

=====================  =====  =======  ========  ==============================================
Port                   Dir    Width    Clock     Function
=====================  =====  =======  ========  ==============================================
``core_clk``           in     1        -         core clock, 850 MHz
``link_clk``           in     1        -         link clock, 625 MHz, asynchronous to core_clk
``core_rst_n``         in     1        -         core domain reset, active low, asynchronous
``link_rst_n``         in     1        -         link domain reset, active low, asynchronous
``in_data``            in     128      link      compressed beat
``in_valid``           in     1        link      beat offered
``in_sof``             in     1        link      first beat of a frame
``in_slice``           in     2        link      engine of a data beat
``in_ready``           out    SLICES   link      credit per engine
``pxN_data``           out    90       core      three pixels, pixel 0 in [29:0]
``pxN_valid``          out    1        core      group offered
``pxN_sof``            out    1        core      first group of a frame
``pxN_eol``            out    1        core      last group of a line
``pxN_ready``          in     1        core      group taken
``frm_vsync``          in     1        core      frame start of the display timing
``frm_enable``         in     1        core      new frames may start
``sts_pps_valid``      out    1        core      the current PPS is supported
``sts_busy``           out    1        core      a frame is being decoded
``sts_frame_done``     out    1        core      pulse at the end of each frame
``sts_error``          out    4        core      error pulses, section 5
``scan_en``            in     1        -         scan shift enable
``test_mode``          in     1        -         scan test mode
``scan_in``            in     20       -         scan chain inputs
``scan_out``           out    20       -         scan chain outputs
=====================  =====  =======  ========  ==============================================

2. Link input
=============

2.1 Beats
---------

A beat transfers on a rising edge of ``link_clk`` where ``in_valid`` is high
and the beat's ready condition holds:

* A data beat needs ``in_ready[in_slice]`` high.
* A PPS beat needs every bit of ``in_ready`` high. The beat with ``in_sof``
  high and the seven beats after it are PPS beats, and ``in_slice`` is not
  read for them.
* A data beat with ``in_slice`` of ``SLICES`` or more needs every bit of
  ``in_ready`` high. It is dropped and pulses ``sts_error[2]``.

``in_ready`` is driven from flip-flops and gated only by the reset state
(section 6), so it does not depend on the link inputs of the same cycle.
The link layer must hold ``in_valid`` and the beat until the beat
transfers.

2.2 Credits
-----------

Each engine has 64 beats of rate-buffer space. ``in_ready[N]`` is high only
while fewer than 64 data beats for engine N have transferred and not yet
been returned. A beat is returned when the engine has read it from its
rate buffer, or when it is dropped. PPS beats use no credit. ``in_ready``
also needs a free entry in the input FIFO for the beat, counting the beat
in the input register and the beat transferring in the same cycle, so a
run of beats for one engine at the full link rate cannot overrun the
FIFO, although each data beat takes two ``core_clk`` cycles to leave it.
A credit returns
to ``in_ready`` within 8 ``link_clk`` cycles of the engine's read when no
other credit of that engine is waiting. Credits of one engine that fall
due together, such as those of the beats discarded at a frame's end,
return one per ``core_clk`` cycle.

2.3 Frames
----------

A frame is eight PPS beats followed by data beats of every engine's slice
column, in any interleaving between engines. The slice data format is
given in the bitstream specification (Datolite-DSCD bitstream and
decoding, sections 2 and 4). A beat carries 16 bytes of one column, the
first in ``in_data[127:120]``. The bytes of a column form one stream across
its chunks, lines and slices, so a chunk that ends within a beat is
followed in the same beat by the column's next chunk (1,720-pixel slices
at 8 bits per pixel take 107.5 beats a chunk). Only the column's last beat
in a frame is padded, with zeros.

A frame's first beat waits at the head of the input FIFO until every
engine has ended its previous frame and ``frm_enable`` is high. Data beats
behind it wait with it. While it waits, an engine that has not ended its
frame, needs a mux word that neither its rate buffer nor its read
prefetch holds, and has no beat for it between the FIFO head and its rate
buffer, for 16 consecutive ``core_clk`` cycles, ends its frame early
(section 5). A frame whose last beat has transferred is therefore never
cut short, however closely the next frame's first beat follows it.

An engine ends a frame when the last group of the frame's last line has
transferred at its pixel port and the engine has read every word of its
column, including the words that no group uses. At the end of a frame the engine discards
what is left in its rate buffer and returns the credits.

3. Pixel output
===============

Each engine has its own stream. A group transfers on a rising edge of
``core_clk`` where ``pxN_valid`` and ``pxN_ready`` are high. Pixel ``i`` of the
group is ``pxN_data[30i+29:30i]`` with R in bits 29 to 20, G in 19 to 10
and B in 9 to 0 of that field. At 8 bits per component the value is
shifted left by two and the low two bits are 0. In the last group of a
line whose width is not a multiple of three, the pixels past the line's
end are all zero. ``pxN_sof`` is high with the first group of the frame, and
``pxN_eol`` with the last group of every line. ``pxN_data``, ``pxN_sof`` and
``pxN_eol`` are defined only while ``pxN_valid`` is high, and may be unknown
after power-up until the first group. The groups of a frame come
in line order and, within a line, from left to right.

While ``pxN_ready`` is low the engine decodes until six groups wait in its
pipeline and output queue, then stops. An empty slot that it loaded in its
last cycle, while it waited for mux words, stays in the pipeline and
delays the later groups by one cycle once ``pxN_ready`` is high. The other
engine is not affected while the link layer can keep delivering its beats.

4. Frame timing and status
==========================

The status outputs are set from flip-flops in ``core_clk``.

====================  ==============================================================
Output                Behaviour
====================  ==============================================================
``sts_busy``          high from the cycle after a frame's first beat leaves the FIFO
                      until every engine has ended that frame
``sts_frame_done``    high for one cycle, the first in which ``sts_busy`` is low
``sts_pps_valid``     high once every engine has found the PPS supported, no earlier
                      than 8 cycles after its last beat transfers into the engines
                      and before the frame's first group is offered, until the next
                      frame's first beat leaves the FIFO, and low after a core reset
``sts_error[1]``      for a frame that an engine ends early (section 2.3), rises at
                      the eleventh ``core_clk`` edge after the edge on which the
                      engine's last group of the frame transfers, so that the
                      twelfth edge samples it high. The count holds
                      while ``pxN_ready`` stays high after that group and while the
                      next frame's first beat already waits at the head of the
                      input FIFO.
====================  ==============================================================

``frm_enable`` is sampled on ``core_clk``. It takes effect one cycle later, so
a frame's first beat leaves the FIFO at an edge only if ``frm_enable`` was
high at the edge before. A frame already started goes on. ``frm_vsync`` is
sampled on ``core_clk``. A rise of ``frm_vsync`` (low at one ``core_clk`` edge and high at the
next) while ``sts_busy`` is high at that second edge pulses ``sts_error[3]``
from the following edge, and changes nothing else.

5. Errors
=========

Each bit of ``sts_error`` pulses high for one cycle per event. Events of
one bit in the same cycle, such as one in each engine, give one pulse.

=======  ======================================================================
Bit      Event and outcome
=======  ======================================================================
0        The PPS of a frame is unsupported. Every engine ends the frame at
         once, and drops the data beats that arrive before the next frame's
         first beat without a further pulse, returning their credits. A beat
         with ``in_slice`` of ``SLICES`` or more still pulses ``sts_error[2]``.
1        A frame ended early: an engine was starved while the next frame's
         first beat waited (section 2.3), or a link reset alone ended it
         (section 6). The engine drops its rate buffer, its pipeline and its
         output queue, and produces no more groups of that frame. The groups
         that come out before an early end are the first groups of the
         frame. How many come out is free, but none of them needs a word
         that did not arrive.
2        A data beat arrived for an engine with no frame in progress or
         with ``in_slice`` of ``SLICES`` or more, or a beat of which the
         substream demultiplexer had taken no bit was left in an engine's
         rate buffer at the end of its frame. The beat
         is dropped.
3        ``frm_vsync`` rose while ``sts_busy`` was high.
=======  ======================================================================

A unit whose prefix is longer than the syntax allows, with at most 14
ones, is decoded with the largest allowed prefix value and its actual
length, and is not flagged. After a prefix of 15 or more ones the engine's
later groups of that frame are undefined, and the next frame decodes
normally.

6. Resets
=========

Each reset pin is synchronized into each clock domain on assertion as
well as on release, so no register takes a reset pin's edge directly.
Both clocks must run while a pin is low, and either clock may stop and
restart between its edges while both pins are high. A pin must stay low
for at least two ``link_clk`` cycles (3,200 ps). A shorter pulse is not
allowed. It can reach one clock domain's synchronizer and not the
other's, and then reset only part of the block. At
power-up the pins must stay low for at least eight ``link_clk`` cycles,
because the reset handshake itself starts from an unknown state. Until
that reset reaches it, ``in_ready`` holds its power-up value, so the link
layer must not offer a beat before it has seen ``in_ready`` low in the
power-up reset. A beat taken earlier is lost with the reset, and the rest
of its frame is dropped as above. A reset pin that falls reaches the logic in
this order: ``in_ready`` falls first, from its own flip-flop, and only then
do the input FIFO, the credit counters, the dispatcher and the engines
enter reset. No beat transfers while any of them is in reset.

The outcome of each reset is given in the following table. Edges are
counted from the first rising edge of the clock after the pin falls. A
pin edge inside a flip-flop's setup and hold window can be taken one
edge later in each domain, which moves the third ``link_clk`` edge below
to the fourth and the sixteenth ``core_clk`` edge still holds.

=====================  ========================================================================
Event                  Outcome
=====================  ========================================================================
``core_rst_n`` alone   ``in_ready`` is low from the third ``link_clk`` edge. The input FIFO,
                       the credit counters, the dispatcher, both engines, frame control and
                       status then reset. ``pxN_valid`` falls at the edge at which its engine
                       enters reset, and is low from the sixteenth ``core_clk`` edge. The
                       frame in progress ends with no error pulse.
``link_rst_n`` alone   As ``core_rst_n`` alone, but frame control and status do not reset. A
                       frame in progress ends as in ``sts_error[1]``, and one pulse is given.
                       The pulse is free when the pin falls within 12 cycles after
                       ``sts_busy`` rises, or when the frame loses no group to the reset.
Both                   As ``core_rst_n`` alone.
=====================  ========================================================================

A reset that resets the status gives no ``sts_frame_done``. A link reset
alone ends the frame with ``sts_frame_done`` as well as its ``sts_error[1]``
pulse. When ``link_rst_n`` falls three or more ``link_clk`` edges before
``core_rst_n``, the frame in progress may first end as for ``link_rst_n``
alone.

``in_ready`` and ``pxN_valid`` change only on a rising edge of their own
clock. After a reset, ``in_ready`` rises only when both domains have left
reset, at the earliest at the seventh ``link_clk`` edge after the later pin
rises, and the first beat that transfers is taken
normally. ``pxN_valid`` stays low until a frame produces groups.

The link layer need not be reset with the block. Data beats that it
goes on sending after a reset, such as the rest of a frame that the
reset cut short, transfer under the normal credit rule, are dropped with
their credits returned (``sts_error[2]``), and the next frame's first beat
is taken normally.
