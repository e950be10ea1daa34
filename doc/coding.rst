.. ----------------------------------------------------------------------
.. coding.rst
.. Bitstream syntax and decoding process
.. ----------------------------------------------------------------------

=====================================
Datolite-DSCD bitstream and decoding
=====================================

1. Basis
========

The decoder follows the structure of the VESA Display Stream Compression
standard, version 1.2a: groups of three pixels, YCoCg-R samples, three
substreams with a substream multiplexer, delta size unit variable-length
coding (DSU-VLC), modified median-adaptive prediction (MMAP), midpoint
prediction (MPP), a 32-entry indexed color history (ICH) and a buffer-model
rate control that sets QP. The text of the standard was not available to
the project. The definitions in this document are the project's own and
are exact for this design, the reference model and the test streams.
Where they follow a definition of the standard as publicly described they
say so, and every place where the standard's exact definition could not be
confirmed is listed in section 9.

Block prediction, native 4:2:2 and 4:2:0, and variable bit rate are not
supported. A PPS that asks for one of them is unsupported (section 2.3).

2. Picture parameter set
========================

2.1 Transport
-------------

A frame begins with eight link beats that carry the 128-byte PPS. Byte 0
is ``in_data[127:120]`` of the first beat, byte 15 is ``in_data[7:0]`` of
that beat, and byte 16 is ``in_data[127:120]`` of the second beat.
Multi-byte fields are big-endian.

2.2 Fields used
---------------

The fields are placed as in the standard's PPS. The following table lists
those that the decoder reads. Bit 7 is the most significant bit of a byte.

===========================  ==========  ======  ==========================================
Field                        Bytes       Bits    Use
===========================  ==========  ======  ==========================================
dsc_version_major            0           7:4     must be 1
dsc_version_minor            0           3:0     must be 1 or 2
bits_per_component           3           7:4     8 or 10
block_pred_enable            4           5       must be 0
convert_rgb                  4           4       must be 1
simple_422                   4           3       must be 0
vbr_enable                   4           2       must be 0
bits_per_pixel               4..5        9:0     target bits per pixel, in 1/16 bit
pic_height                   6..7        15:0    lines in the picture
pic_width                    8..9        15:0    must equal 2 x slice_width
slice_height                 10..11      15:0    lines per slice, divides pic_height
slice_width                  12..13      15:0    pixels per slice line, 3 to 3840
first_line_bpg_offset        27          4:0     extra target bits per group on a slice's first line
initial_offset               32..33      15:0    starting offset of the buffer model, in bits
flatness_min_qp              36          4:0     QP of a very flat supergroup
flatness_max_qp              37          4:0     QP above which flatness is ignored (section 6.4)
rc_model_size                38..39      15:0    size of the buffer model, in bits
rc_quant_incr_limit0         41          4:0     QP step limit, section 6.3
rc_quant_incr_limit1         42          4:0     QP step limit, section 6.3
rc_tgt_offset_hi             43          7:4     upper band around the target
rc_tgt_offset_lo             43          3:0     lower band around the target
rc_buf_thresh[0..13]         44..57      7:0     range thresholds, in units of 64 bits
rc_range_parameters[0..14]   58..87      15:0    min_qp [15:11], max_qp [10:6], bpg_offset [5:0] (signed)
native_422, native_420       88          1:0     must be 0
===========================  ==========  ======  ==========================================

All other bytes, and the bits of listed bytes outside their fields,
are ignored. The standard also defines initial_xmit_delay,
initial_dec_delay, chunk_size and the scale and slice offsets. The decoder
does not need them, because its input and output are flow-controlled, and
its buffer model does not scale offsets (section 9).

2.3 Support check
-----------------

A PPS is supported when every "must" of the table holds, when
slice_width is between 3 and 3840, slice_height is at least 1 and divides
pic_height, every min_qp is at most its max_qp, and every max_qp is at most
QPmax (15 at 8 bits, 19 at 10 bits). A frame with an unsupported PPS is
dropped as stated in the interface specification. A pic_height of 0
passes the check and gives a frame without groups. flatness_min_qp is
not checked, and a value above QPmax leaves the pixels of flat
supergroups undefined.

3. Samples and groups
=====================

3.1 Color space
---------------

Let ``B`` be bits_per_component. Each pixel is converted by YCoCg-R and
stored with an offset on the chroma samples, so that every sample is
unsigned:

* ``Co = R - B``, ``t = B + (Co >> 1)``, ``Cg = G - t``, ``Y = t + (Cg >> 1)``
* stored samples: ``Y``, ``Co + 2^B``, ``Cg + 2^B``

The sample depth ``D`` is ``B`` for Y and ``B + 1`` for Co and Cg. The
inverse, applied to reconstructed samples, is:

* ``co = Co' - 2^B``, ``cg = Cg' - 2^B``, ``t = Y - (cg >> 1)``
* ``G = cg + t``, ``Bl = t - (co >> 1)``, ``R = Bl + co``
* each of R, G and Bl is clamped to ``[0, 2^B - 1]``

Shifts of negative values are arithmetic (they round towards minus
infinity). At the pixel port, 8-bit components are shifted left by two.

3.2 Groups and lines
--------------------

A slice line of ``W`` pixels (slice_width) holds ``G = ceil(W / 3)`` groups.
Group ``j`` holds pixels ``3j``, ``3j + 1`` and ``3j + 2``. Where ``W`` is
not a multiple of three, the encoder fills the missing pixels of the last
group with copies of pixel ``W - 1``. They are decoded like any pixel,
enter the color history and the line memory, and are not output.

Each engine decodes its slice column from top to bottom. A frame holds
pic_height / slice_height slices per column. Each slice starts a new
substream state, rate control state and first line.

4. Substreams and the multiplexer
=================================

4.1 Substreams
--------------

Each group is coded as three units, one per component, and each unit goes
to its own substream: 0 for Y, 1 for Co, 2 for Cg. Within a substream the
bits of successive groups follow each other, most significant bit first.

4.2 Mux words
-------------

The slice data is a sequence of 48-bit mux words. Each word belongs to one
substream. The order of words follows from the decoder's request rule,
which the encoder simulates:

* At the start of a slice each substream has fullness ``F = 0``. Two words
  are requested for each substream, in the order Y, Co, Cg, Y, Co, Cg.
* After group ``g`` is decoded, and when ``g`` is not the last group of the
  slice, each substream's fullness is reduced by the bits that its unit of
  group ``g`` took. Then, in the order Y, Co, Cg, each substream whose
  fullness is below 96 requests one word and its fullness grows by 48.

Every unit takes at most 45 bits (section 5.5), so the fullness before
any group is at least 96, and a word that is requested after group ``g``
is first needed by group ``g + 2``. The encoder appends zero bits to a
substream that has no more data, so every requested word is full.

4.3 Slice data on the link
--------------------------

The words of one slice follow each other without gaps, most significant
bit first, starting at ``in_data[127]`` of the slice's first data beat. The
words of the successive slices of one column in a frame also follow each
other without a gap. After the last word of the column's last slice the
column is padded with zero bits to a whole beat. Each beat carries data of
one column only, named by ``in_slice``.

5. Unit syntax
==============

5.1 Quantization levels
-----------------------

Every group has a QP, from the rate control (section 6). Its quantization
levels are ``qlevelY = QP >> 1`` and ``qlevelC = 0`` when QP is 0, else
``(QP >> 1) + 1``. Co and Cg both use qlevelC. The largest size of a unit
is ``M = D - qlevel``.

5.2 Flatness flags
------------------

Group ``j`` of a line (counted from 0 in each line) carries a flatness
flag when ``j mod 4 = 0`` and ``j + 4 < G``. The flag is at the start of the
group's Y unit: one bit ``0`` (not flat), or ``1`` followed by a type bit
(``0`` somewhat flat, ``1`` very flat). The flag describes the next
supergroup of the same line, groups ``j + 4`` to ``j + 7`` (section 6.4).

5.3 Predicted size
------------------

The required size of a unit is the smallest ``r`` for which each of its
three residuals lies in ``[-2^(r-1), 2^(r-1) - 1]``, and 0 when all three
are 0. Each substream keeps the required size and the qlevel of its last
unit of a group that was not an ICH group, both 0 at the start of a slice.
The predicted size of the unit of group ``g`` is

``P = clamp(lastRequired + lastQlevel - qlevel, 0, M)``

with ``qlevel`` and ``M`` of group ``g``. Because the prediction follows the
required size and not the coded size, a unit's size can fall again after a
busy group.

5.4 Prefix and residuals
------------------------

A unit starts with a prefix of ``n`` one bits and one zero bit.

* For ``n <= M - P`` the unit's size is ``s = P + n``. The prefix is followed
  by three residuals of ``s`` bits each, in two's complement, for the
  group's pixels 0, 1 and 2. A size of 0 has no residual bits, and all three
  residuals are 0.
* In the Y unit, ``n = M - P + 1`` is the ICH escape (section 5.6).
* Any other ``n`` is a bitstream error, decoded as "Datolite-DSCD
  interface", section 5, states.

When ``s = M`` the component uses midpoint prediction in this group
(section 7.3). Otherwise it uses MMAP (section 7.2).

5.5 Unit length
---------------

A unit takes ``n + 1 + 3s`` bits, plus its flatness flag (1 or 2 bits) in
a Y unit that carries one, plus 5 bits in each unit of an ICH group. The
longest unit is a Co or Cg unit of size 11 at qlevel 0, with 12 prefix
bits and 33 residual bits, 45 bits in all. The longest Y unit is 43 bits.

5.6 ICH groups
--------------

When the Y prefix is the escape, the whole group is an ICH group. The Y
unit then holds its flatness flag, the escape and a 5-bit history index
for pixel 0. The Co and Cg units hold no prefix and one 5-bit index each,
for pixels 1 and 2. ICH groups are allowed in every group.

6. Rate control
===============

6.1 State
---------

Each engine keeps, per slice, a buffer fullness ``BF`` in 1/16 bit, signed,
and a rate-control QP ``Qrc``. At the start of a slice ``BF = 0`` and ``Qrc``
is the max_qp of range 0.

6.2 Update
----------

After group ``g`` is decoded, with ``S`` the total bits of its three units
(flags and indices included), the following steps run in order.

1. ``BF = BF + 16 S - 3 bits_per_pixel``, saturated to ``[-2^20, 2^20 - 1]``.
2. Target: ``T = 3 bits_per_pixel / 16`` rounded down, plus
   first_line_bpg_offset when ``g`` lies on the slice's first line.
3. Model fullness: ``MF = (BF >> 4) + initial_offset`` (arithmetic shift),
   clamped to ``[0, rc_model_size]``.
4. Range: ``r`` is the number of thresholds ``i`` in 0 to 13 with
   ``MF >= 64 rc_buf_thresh[i]``. Its parameters are ``minQ``, ``maxQ`` and
   ``offset`` (bpg_offset).
5. ``T = T + offset``.
6. If ``S > T + rc_tgt_offset_hi``, ``Qnew = Qrc + min(inc, ((S - T) >> 3) + 1)``,
   where ``inc`` is rc_quant_incr_limit1 on the slice's first line and
   rc_quant_incr_limit0 elsewhere. If ``S < T - rc_tgt_offset_lo``,
   ``Qnew = Qrc - 1``. Otherwise ``Qnew = Qrc``.
7. ``Qrc = clamp(Qnew, minQ, maxQ)``.

6.3 Latency
-----------

The QP of group ``g`` is the value of ``Qrc`` after the update of group
``g - 2``. Groups 0 and 1 of a slice use the starting value. The count runs
across line ends within a slice. This gives the decoder one whole cycle for
the update between the VLDs' bit counts and the next QP that they need.

6.4 Flatness
------------

Let ``Qrc(g)`` be the value defined in section 6.3 for group ``g``. When the
supergroup that holds ``g`` was flagged flat by the flag four groups
earlier and ``Qrc(g) <= flatness_max_qp``, the group's QP is
flatness_min_qp for a very flat supergroup and
``max(flatness_min_qp, Qrc(g) - 4)`` for a somewhat flat one. Otherwise the
group's QP is ``Qrc(g)``. Flatness does not change ``Qrc`` itself.

7. Reconstruction
=================

7.1 Neighbors
-------------

For a group at pixel ``x = 3j`` of a line, ``a`` is the reconstructed value
of pixel ``x - 1`` of the same line. The above samples ``c``, ``b``, ``d``
and ``e`` are those of pixels ``x - 1``, ``x``, ``x + 1`` and ``x + 2`` of the
line above. An above pixel left of 0 takes the value of above pixel 0, and
one at ``W`` or beyond takes the value of above pixel ``W - 1``.

At the start of a line, ``a`` is ``2^(D-1)`` on a slice's first line and
above pixel 0 (``b``) on other lines.

7.2 MMAP
--------

On a slice's first line, ``P0 = P1 = P2 = a``. On other lines the above
samples are first filtered and blended. For each of ``c``, ``b``, ``d`` and
``e`` at position ``p``, with its left and right neighbors ``l`` and ``r`` in
the line above (edges replicated as in 7.1):

* ``f = (l + 2 v + r + 2) >> 2``
* ``v' = v + clamp(f - v, -h, h)`` with ``h = (1 << qlevel) >> 1``

Then, with ``q0``, ``q1`` the dequantized residuals of pixels 0 and 1
(``q = residual << qlevel``):

* ``P0 = clamp(a + b' - c', min(a, b'), max(a, b'))``
* ``P1 = clamp(a + d' - c' + q0, min(a, b', d'), max(a, b', d'))``
* ``P2 = clamp(a + e' - c' + q0 + q1, min(a, b', d', e'), max(a, b', d', e'))``

7.3 Midpoint prediction
-----------------------

For a component whose unit has size ``M``, all three pixels use
``P = 2^(D-1) + (a & ((1 << qlevel) - 1))``.

7.4 Reconstructed samples
-------------------------

For MMAP and MPP components, pixel ``i`` is
``clamp(P_i + (residual_i << qlevel), 0, 2^D - 1)``. In an ICH group the
pixels are the looked-up entries (section 8.2). Pixel 2's samples become
``a`` for the next group of the line.

8. Indexed color history
========================

8.1 Entries
-----------

The history holds 32 entries, each a pixel (Y, Co, Cg) and a valid bit.
At the start of every line all entries are invalid, with zero samples.

8.2 Lookup
----------

The indices of an ICH group read a view of the history that is fixed
before the group. For group ``g + 1`` of a line, indices 0, 1 and 2 read
pixels 2, 1 and 0 of group ``g``, and index ``3 + m`` reads entry ``m`` of
the history as it was before group ``g`` entered it. On the first group of
a line, indices 0 to 2 read invalid entries. On lines after a slice's first
line, indices 25 to 31 read above pixels ``x - 2`` to ``x + 4`` instead
(edges replicated as in 7.1). All three indices of a group read the same
view, and an index that reads an invalid entry returns zero samples. The
encoder never writes one.

The view keeps the history's compares out of the reconstruction loop. A
group that follows a new color can still read it, at index 0 for the
previous group's pixel 2.

8.3 Update
----------

After every group, ICH or not, its three reconstructed pixels enter the
history in the order 0, 1, 2. A pixel equal in all three samples to a valid
entry moves that entry to the front (entry 0), and the entries before it
move back by one. A pixel equal to no valid entry is inserted at the front,
every entry moves back by one, and entry 31 is lost. Padding pixels of a
line's last group enter as well.

9. Where the standard could not be confirmed
============================================

The following definitions are the project's own, because the standard's
exact text was not available. A stream from another DSC encoder will not
decode correctly where they differ.

* The mux word request rule (4.2), the threshold of 96 bits and the
  two-word start, and the absence of chunk padding (4.3).
* The qlevel mapping (5.1), taken from the 8-bit tables as publicly
  described and extended to 10 bits.
* The place, spacing and coding of flatness flags (5.2) and the flatness QP
  rule (6.4).
* The size prediction (5.3) and the prefix code with its ICH escape (5.4).
* The rate control (section 6): the standard's scaling of offsets over the
  slice, its second-line offsets and its end-of-slice handling are left out,
  and the QP latency of two groups is the project's choice.
* The MMAP equations and the first-line rule (7.2), the start-of-line
  neighbor (7.1), the MPP predictor (7.3), the per-component choice of MPP,
  and the ICH reset, lookup view and update rules (8).
