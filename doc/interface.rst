Azores-MV interface specification
=================================

Azores-MV takes up to twelve SD video flows on one input link, scales each
active line down to a 96x54 thumbnail and sends a 4x3 mosaic of these
thumbnails, 384x162 pixels in 8-bit 4:2:2, to the thumbnail encoder. This page
gives everything that you can see at the block's ports and registers. The
numbers and rules here are the ones that the testbench and the reference model
check against.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 86.5 MHz (base), 90 MHz (raised revision) or 105 MHz
       (105 MHz revision)
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low, can be asserted asynchronously
   * - ``clk_reg``
     - in
     - 
     - register clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - async
     - register-domain reset, active low, can be asserted asynchronously
   * - ``in_valid``
     - in
     - ``clk_core``
     - a beat is offered
   * - ``in_ready``
     - out
     - ``clk_core``
     - the block takes the beat at this edge
   * - ``in_data[39:0]``
     - in
     - ``clk_core``
     - two 10-bit 4:2:2 pixels (see Input link)
   * - ``in_flow[3:0]``
     - in
     - ``clk_core``
     - flow ID, 0 to 11
   * - ``in_eol``
     - in
     - ``clk_core``
     - last beat of the line
   * - ``in_sof``
     - in
     - ``clk_core``
     - the line is the first line of a frame
   * - ``in_field``
     - in
     - ``clk_core``
     - field of the line
   * - ``out_valid``
     - out
     - ``clk_core``
     - a word is offered
   * - ``out_ready``
     - in
     - ``clk_core``
     - the encoder takes the word at this edge
   * - ``out_data[31:0]``
     - out
     - ``clk_core``
     - two 8-bit 4:2:2 pixels (see Output link)
   * - ``out_sof``
     - out
     - ``clk_core``
     - first word of a mosaic frame
   * - ``out_eol``
     - out
     - ``clk_core``
     - last word of a mosaic line
   * - ``reg_req``
     - in
     - ``clk_reg``
     - register request, four-phase
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - register acknowledge, four-phase
   * - ``reg_we``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr[9:0]``
     - in
     - ``clk_reg``
     - 32-bit word address
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - both
     - test mode, 0 in functional mode
   * - ``scan_in[8:0]``
     - in
     - both
     - scan chain inputs, chains 0 to 7 on ``clk_core``, chain 8 on ``clk_reg``
   * - ``scan_out[8:0]``
     - out
     - both
     - scan chain outputs

Every output is driven by a flip-flop of the block, except ``scan_out`` in
shift mode.

Input link
----------

The input link is a valid/ready stream on ``clk_core``. A beat is transferred
at a rising edge where ``in_valid`` and ``in_ready`` are both high. The sender
must hold a beat until it is transferred. The block never lowers ``in_ready``
combinationally from ``in_valid``.

A burst is one active line of one flow. Its last beat has ``in_eol`` high.
``in_flow``, ``in_sof`` and ``in_field`` are read on the first beat of a burst
only, so their values on later beats are ignored.

Each beat carries two pixels of 10-bit 4:2:2 video in the order of SMPTE
interfaces. For beat number *b* of a line (counted from 0):

.. list-table::
   :header-rows: 1

   * - bits
     - sample
   * - ``in_data[9:0]``
     - Cb[b]
   * - ``in_data[19:10]``
     - Y[2b]
   * - ``in_data[29:20]``
     - Cr[b]
   * - ``in_data[39:30]``
     - Y[2b+1]

The block accepts one beat per cycle, two pixels a cycle, and lines can
follow one another with no idle cycle, as long as three conditions hold:
``HSTEP`` is at least 2.0, lines are at least 96 beats long, and the last
output pixel lies inside the line (P(95) + 256 <= 256 W, see Horizontal
filter). ``in_ready`` then stays high except during a core reset (see
Resets). Outside these conditions the
filter needs more than one cycle for some beats, because it makes at most one
output a cycle, and ``in_ready`` falls for those cycles. The results are the
same.

Output link
-----------

The output link is a valid/ready stream on ``clk_core``. A word is transferred
at a rising edge where ``out_valid`` and ``out_ready`` are both high. Once
``out_valid`` is high, the word and its markers stay unchanged until the word
is transferred. The encoder can hold ``out_ready`` low for any time.

The mosaic is 384 pixels by 162 lines. A line is 192 words, and a frame is
162 lines. Frames follow one another with no gap. ``out_sof`` is high on the
first word of each frame and ``out_eol`` on the last word of each line. From
the first word after a core reset, ``out_valid`` stays high until the next
core reset, so while ``out_ready`` is high a word is transferred in every
cycle and a frame takes 31,104 ``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - bits
     - sample
   * - ``out_data[7:0]``
     - Cb of the pixel pair
   * - ``out_data[15:8]``
     - Y of the left pixel
   * - ``out_data[23:16]``
     - Cr of the pixel pair
   * - ``out_data[31:24]``
     - Y of the right pixel

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. You set ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``.
   They must stay stable while ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` holds the data for as long as ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You can raise ``reg_req`` for the next access
   in the cycle after ``reg_ack`` is seen low.

The block takes a request when it sees ``reg_req`` high, ``reg_ack`` low and
the core side idle. It takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` into a
request register at that edge and keeps them there until the core side has
finished the access, whatever happens on the port meanwhile. The access itself
is made in the core domain, behind a two-flop synchronizer each way. With
``clk_reg`` at 50 MHz and ``clk_core`` at any of its three rates, ``reg_ack``
rises at most 7 ``clk_reg`` cycles after the edge that takes the request, and
falls at the first edge that sees ``reg_req`` low. These counts, and those
below, hold when every synchronizer resolves on its first edge. Each time a
synchronizer resolves an edge late, a count grows by up to one cycle, except
after a core reset, where the bound is given below. Register writes and reads
take effect in the order in which they are acknowledged.

The core side is busy, and the block takes no request:

- before the fifth ``clk_reg`` edge after ``reg_ack`` rose, or at 105 MHz
  before the fourth or the fifth, depending on the clock phases. A request
  that you raise as soon as ``reg_ack`` is low therefore waits up to 3
  cycles, and ``reg_ack`` rises at most 10 cycles after the first edge that
  sees it.
- from the third ``clk_reg`` edge after ``rst_core_n`` falls to the seventh
  edge after it rises. The block takes a request again from the eighth edge,
  or at 105 MHz from the eleventh when a short reset lets the core make an
  access twice (see Resets). An access that the reset met is raised again at
  that edge instead. ``reg_ack`` rises for a request that waits, or for an
  access that the reset met, by the fifteenth edge after ``rst_core_n``
  rises, or by the seventeenth at 105 MHz. With synchronizers that resolve
  late, the block takes the request, or raises the access again, by the
  fourteenth edge, and ``reg_ack`` rises by the twenty-second. One late
  resolution can add four cycles here, because it can keep the link flushing
  until the acknowledge of an access that the core makes a second time
  arrives, and the flush then starts again. These counts do not hold for a
  request that also waits for an access that a register reset abandoned,
  which the next entry covers.
- before the eleventh or the twelfth edge after the one that took an access
  that a register reset abandoned, or at 105 MHz before the tenth or the
  eleventh, depending on the clock phases. When a core reset met that
  access, count from the edge at which the block raised it again after the
  reset. A request that waits for this and that a second register reset
  abandons is made if ``reg_req`` is still high at the later of the two
  edges. It is never made if ``reg_req`` is low from the earlier one on, and
  it may or may not be made if the earlier one is the last edge that sees it
  high.

Once ``reg_ack`` has risen, the access is complete. ``reg_ack`` and
``reg_rdata`` then hold until ``reg_req`` falls, even through a core
reset, and the access is never made again.

Register map
------------

Addresses are 32-bit word addresses. Bits that the table doesn't list read as
0 and ignore writes. An address that the table doesn't list reads as 0 and
ignores writes, and its access is still acknowledged. Every register returns
to its default on a core reset. A register-domain reset changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - default
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x415A4D56
     - block identifier
   * - 0x001
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``BAD_FLOW``, [1] ``LONG_LINE``, [2] ``SHORT_LINE``,
       [3] ``FRAME_CUT``, [4] ``FRAME_DROP``
   * - 0x002
     - ``LINE_BEATS``
     - RW
     - 360
     - [8:0] beats in an active line
   * - 0x003
     - ``HSTEP``
     - RW
     - 0x780
     - [11:0] horizontal step, unsigned, 4 integer and 8 fraction bits, in
       luma samples
   * - 0x004
     - ``HOFFSET``
     - RW
     - 0x340
     - [11:0] position of output pixel 0, unsigned, 4.8 bits
   * - 0x010 + f
     - ``FLOW_CTRL[f]``
     - RW
     - 0x1
     - [0] ``ENABLE``, [2:1] ``FIELD``: 0 uses field 0 lines, 1 uses field 1
       lines, 2 and 3 use each field for a tile of its own
   * - 0x020 + f
     - ``VINC[f]``
     - RW
     - 0x001D003A
     - [8:0] ``LUMA``, [24:16] ``CHROMA``: share of an output row that one
       input line covers, in 1/256 of a row
   * - 0x040 + p
     - ``TILE[p]``
     - RW
     - p
     - [3:0] ``FLOW`` shown at mosaic position p, [4] ``BORDER``,
       [5] ``ALARM``
   * - 0x050
     - ``BG_COLOR``
     - RW
     - 0x108080
     - [23:16] Y, [15:8] Cb, [7:0] Cr of the background
   * - 0x051
     - ``BORDER_COLOR``
     - RW
     - 0xEB8080
     - Y, Cb, Cr as in ``BG_COLOR``
   * - 0x052
     - ``ALARM_COLOR``
     - RW
     - 0x515AF0
     - Y, Cb, Cr as in ``BG_COLOR``
   * - 0x053
     - ``OVERLAY``
     - RW
     - 0x00081002
     - [2:0] ``BORDER_WIDTH`` in pixels, [12:8] ``BORDER_ALPHA``,
       [20:16] ``ALARM_ALPHA``, both in 1/16
   * - 0x060 + f
     - ``FLOW_STATUS[f]``
     - RO
     - 0
     - [0] ``TILE_VALID``, [1] ``SHOWN_BUFFER``
   * - 0x100 + 8 ph + k
     - ``LUMA_COEF[ph][k]``
     - RW
     - see below
     - [9:0] signed luma coefficient of phase ph (0 to 7) and tap k
       (0 to ``LUMA_TAPS`` - 1)
   * - 0x140 + 4 ph + k
     - ``CHROMA_COEF[ph][k]``
     - RW
     - see below
     - [9:0] signed chroma coefficient of phase ph and tap k (0 to 2)

f is a flow ID from 0 to 11 and p a mosaic position from 0 to 11. Luma
coefficients of taps at or above ``LUMA_TAPS`` are not implemented, so their
addresses read as 0. A coefficient reads back sign-extended to 32 bits.

A coefficient of 256 is a gain of one. The defaults give linear
interpolation between the two taps around the output position:
``LUMA_COEF[ph][D]`` = 256 - 32 ph and ``LUMA_COEF[ph][D+1]`` = 32 ph, with
D = floor((``LUMA_TAPS`` - 1) / 2), and ``CHROMA_COEF[ph][1]`` = 256 - 32 ph and
``CHROMA_COEF[ph][2]`` = 32 ph. All other coefficients are 0.

``STATUS`` bits are set by the events below and cleared by writing 1 to them.
A bit is set one ``clk_core`` cycle after the beat that causes it leaves the
input registers (see When settings take effect): the first beat of the burst
for ``BAD_FLOW``, ``FRAME_CUT`` and ``FRAME_DROP``, the first beat past
``LINE_BEATS`` for ``LONG_LINE`` and the ``in_eol`` beat for ``SHORT_LINE``.
That is 2 cycles after the beat is transferred under the conditions of Input
link, and at most 192 cycles after it in any case. An event in the same cycle
as the clearing write leaves its bit set.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``LINE_BEATS``, ``FLOW_CTRL`` and ``VINC`` are read when the first beat of
  a burst leaves the block's input registers, and the frame rules of Frames
  and lines are applied at that moment. A beat leaves the input registers at
  the ``clk_core`` edge after its transfer under the conditions of Input
  link, and at most 191 cycles after its transfer in any case. ``HSTEP`` and
  ``HOFFSET`` are read when the filter takes that beat, one cycle later, or
  for a line of one beat up to 96 cycles later, once the filter has made the
  outputs of the line before. A write changes the lines that start after it.
- ``TILE``, the three colours and ``OVERLAY`` are read at the start of each
  mosaic frame. A mosaic frame starts when 11 or 12 words of the frame before
  are still to be transferred at the output, and its first word is offered at
  least 10 cycles later, and exactly 10 while ``out_ready`` stays high, so a
  write that is acknowledged before the 13th-last word of a frame is
  transferred reaches the next frame.
- Coefficients are read while the filter works. A line that is filtered while
  a coefficient changes can use the old or the new value at each output. Change
  coefficients while the flows that use them are disabled or between frames.

Horizontal filter
-----------------

A line of flow f is filtered into 96 luma and 96 chroma values. The line
holds B beats, where B is the number of beats received up to and including
``in_eol``, but at most ``LINE_BEATS`` (``LINE_BEATS`` = 0 counts as 1). It
thus holds W = 2B luma samples Y[0] to Y[W-1] and B samples of each chroma
component.

The position of output pixel x (0 to 95), in 1/256 of a luma sample, is
P(x) = ``HOFFSET`` + x ``HSTEP``. Its integer part is n = P >> 8 and its phase
ph = (P >> 5) & 7. With T = ``LUMA_TAPS`` and D = floor((T - 1) / 2) the luma
value is::

   sum  = SUM over k = 0 .. T-1 of LUMA_COEF[ph][k] * Y[clamp(n + k - D, 0, W - 1)]
   luma = clamp((sum + 128) >> 8, 0, 1023)

where >> is an arithmetic shift. The chroma value of pixel x belongs to pair
j = x >> 1 and is Cb for even x and Cr for odd x. The pair's position in 1/256
of a chroma sample is Pc = P(2j) >> 1, with m = Pc >> 8 and phase
phc = (Pc >> 5) & 7::

   sum    = SUM over k = 0 .. 2 of CHROMA_COEF[phc][k] * C[clamp(m + k - 1, 0, B - 1)]
   chroma = clamp((sum + 128) >> 8, 0, 1023)

The clamps repeat the first and last samples of the line at its edges. A short
line therefore still gives 96 values of each kind.

Vertical accumulation
---------------------

Each flow keeps two open output rows for luma and two for chroma. Luma has 54
rows in a tile and chroma 27. An input line of the flow that is used (see
Frames and lines) covers a share ``VINC.LUMA`` of a luma row and
``VINC.CHROMA`` of a chroma row, each in 1/256 and taken as 256 if larger.
Luma and chroma are handled alike and apart, each with its own phase q (0 to
255), its own row count r and its own share v. For each used line:

- With e = q + v below 256, the line lies within row r. Its weight is
  w0 = v, and q becomes e.
- Otherwise the line closes row r. Its weights are w0 = 256 - q for row r and
  w1 = e - 256 for row r + 1. Row r is complete, r grows by one and q becomes
  e - 256.

The line adds (s w0) >> 2 to row r and (s w1) >> 2 to row r + 1 at each
position, where s is the filtered 10-bit value at that position. Accumulators
are 16 bits wide, and a row's weights add up to 256, so no accumulator can
overflow. A row starts at 0 for the first line that adds to it. A complete row
is rounded to 8 bits as ``min(255, (acc + 128) >> 8)``.

A component stops taking lines once its last row (53 for luma, 26 for chroma)
is complete. The tile is complete when both components are.

Frames and lines
----------------

Each flow has a frame state, which the first beat of each of its bursts
consults:

- A burst with ``in_flow`` of 12 to 15 is taken and dropped whole, and sets
  ``BAD_FLOW``.
- A burst of a flow whose ``FLOW_CTRL.ENABLE`` is 0 is taken and dropped,
  and changes no frame state, even with ``in_sof``, so a frame in progress
  goes on when the flow is enabled again.
- A burst with ``in_sof`` starts a new frame of the flow. When
  ``FLOW_CTRL.FIELD`` is 2 or 3, a burst whose ``in_field`` differs from the
  field of the flow's current frame starts a new frame as well, once the flow
  has seen its first ``in_sof``. The field of a frame is the ``in_field`` of
  the burst that started it.
- At a frame start, if the flow's last complete tile is still waiting to be
  shown (see Tile buffers), the whole new frame is dropped up to the next
  frame start and ``FRAME_DROP`` is set. For this rule a tile counts as
  waiting from the moment the first beat of the line that completes it leaves
  the input registers (see When settings take effect). Otherwise the phases,
  row counts and open rows restart at 0. If the previous frame was still
  filling its tile, that tile is abandoned, never shown, and ``FRAME_CUT`` is
  set.
- A line is used when its frame is being filled, its tile is not yet complete
  and ``FLOW_CTRL.FIELD`` selects its ``in_field``. The ``in_sof`` of a line
  of an unselected field still starts the frame.
- All other bursts (before the first ``in_sof``, in a dropped frame, after the
  tile is complete) are taken and dropped.

An interlaced flow sends the lines of one field, then those of the other, with
``in_sof`` on the first line of the frame only. With ``FIELD`` at 0 or 1 the
tile is made from the lines of one field. With ``FIELD`` at 2 or 3 each field
makes a complete tile from its own lines, counted from the field's first line,
and the tiles of the two fields are shown in turn if each field starts after
the tile of the field before has been shown. For 576 active lines (288 a
field), ``VINC`` = 0x00180030 fills the 54 luma and 27 chroma rows exactly
with the 288 lines of each field. The tile of the first field is complete at
its last line and is shown from the first mosaic frame start after it waits
(see Tile buffers). The second field fills the other buffer if its first line
comes after that start, and is otherwise dropped whole, as at any frame start.

A burst of more than ``LINE_BEATS`` beats sets ``LONG_LINE``, and its beats
past ``LINE_BEATS`` are dropped. A burst of fewer beats sets ``SHORT_LINE``
and is filtered with the width that it has. A missing ``in_eol`` joins two
lines into one long line. Length checks and these status bits apply to used
lines only.

Tile buffers
------------

Each flow's tile bank holds two buffers of one tile. Address bit 10 selects
the buffer. A buffer holds luma rows 0 to 53 at word addresses 12 r + k and
chroma rows 0 to 26 at 648 + 12 r + k, with k from 0 to 11. Byte i of word k
(bits 8i+7 to 8i) holds position 8k + i. A chroma row holds Cb[j] at position
2j and Cr[j] at position 2j + 1.

A frame is written into the buffer that is not shown. When its tile is
complete and its last word has reached the bank, the buffer waits to be shown.
Count from the transfer of the beat that carries the last sample used by
output pixel 95 in the line that completes the tile, or of that line's last
beat within ``LINE_BEATS`` if the line ends first. The buffer waits within 22
cycles of that beat under the conditions of Input link, and within 402 cycles
in any case, so a tile can wait before its last line has ended. The first
mosaic frame that starts 2 or more cycles after the buffer waits shows it, and
the other buffer is free again. A tile is shown whole or not at all, and a
tile that was shown stays shown until a newer complete tile replaces it.

Each flow has a ``TILE_VALID`` bit, cleared by a core reset and set when its
first tile is shown. Until then the compositor reads nothing from the bank
and draws the background colour in its place.

Whether a frame whose first beat leaves the input registers (see When
settings take effect) within 32 cycles of a mosaic frame start is dropped or
filled is free: the block may treat the waiting tile as shown or not yet
shown.

Mosaic and overlays
-------------------

Mosaic position p (0 to 11) lies at column p mod 4 and tile row p div 4. Line
y of the mosaic (0 to 161) shows tile row y div 54 and line l = y mod 54 of
its tiles. For each pixel pair (2w, 2w + 1) of a tile line (w from 0 to 47):

1. If ``TILE[p].FLOW`` is 12 or more, or that flow's ``TILE_VALID`` is 0, the
   pair is the background colour. Otherwise Y is taken from luma row l,
   positions 2w and 2w + 1, and Cb and Cr from chroma row l >> 1, positions 2w
   and 2w + 1, of the shown buffer.
2. If ``TILE[p].ALARM`` is set, each of the four samples becomes
   ``(s (16 - a) + c a + 8) >> 4`` with a = ``ALARM_ALPHA`` (taken as 16 if
   larger) and c the matching sample of ``ALARM_COLOR``.
3. If ``TILE[p].BORDER`` is set, a luma sample at position x of tile line l
   with x < bw, x >= 96 - bw, l < bw or l >= 54 - bw, where
   bw = ``BORDER_WIDTH``, is blended the same way with ``BORDER_COLOR`` and
   ``BORDER_ALPHA``. The pair's Cb and Cr follow its left pixel.

The same flow may be shown at several positions.

Resets
------

Both resets can be asserted asynchronously, for any length of time, and both
clocks must run while a reset is asserted. Each reset is caught at once and
then passed through a two-flop synchronizer in every clock domain that it
reaches, so that it takes effect, and ends, on clock edges of that domain. A
pulse shorter than a clock cycle still gives a complete reset. The edge counts
below grow by one when the reset port changes just before an edge. At
power-up, both resets must be low together for at least five ``clk_reg``
cycles.

A core reset (``rst_core_n`` low):

- closes both stream ports first. ``in_ready`` and ``out_valid`` are low from
  the second ``clk_core`` rising edge after ``rst_core_n`` falls. The logic
  behind them enters reset one cycle later, at the third edge, so no beat or
  word is transferred while it is in reset. Beats and words transferred before
  the ports close are lost with the rest of the video state. The first beat
  transferred after the reset is taken as the first beat of a burst, and its
  ``in_flow``, ``in_sof`` and ``in_field`` are read.
- returns every register to its default, clears every ``TILE_VALID``, and
  drops every frame in progress. Each flow waits for its next ``in_sof``. The
  first mosaic frame after the reset starts with ``out_sof`` and shows the
  background at every position until each flow's first tile is shown.
- ends at the fifth ``clk_core`` rising edge after ``rst_core_n`` rises. The
  logic leaves reset and ``in_ready`` rises at that edge, so the first beat
  can be transferred at the sixth. The first word, with ``out_sof``, is
  offered at the eleventh edge after the reset ends.
- lets a register access that is not yet acknowledged finish in one of two
  ways. If the core finished it before entering reset, ``reg_ack`` can still
  rise for it, up to the second ``clk_reg`` edge after ``rst_core_n`` falls,
  and a write is then undone by the reset. Otherwise the access is made again
  after the reset ends, against the default register values, and then
  acknowledged. After a core reset the access can be made twice, with the same
  address and data, before ``reg_ack`` rises. With every synchronizer
  resolving on its first edge this takes a reset pulse that lies within 60 - 5
  Tc ns after a ``clk_reg`` edge, where Tc is the ``clk_core`` period. The
  window is 2.2 ns at 86.5 MHz, 4.4 ns at 90 MHz and 12.4 ns at 105 MHz, and
  each synchronizer that resolves an edge late widens it by up to one
  ``clk_reg`` cycle. A write then lands with its own value, but a write of ones to
  ``STATUS`` also clears a flag that was set between the two. ``reg_ack``
  rises for no other access while the core is in reset.
- leaves an access whose ``reg_ack`` is already high complete. ``reg_ack`` and
  ``reg_rdata`` hold until ``reg_req`` falls, and the access is not made
  again, so its register keeps the default that the reset gave it.

A register-domain reset (``rst_reg_n`` low):

- lowers ``reg_ack`` at the third ``clk_reg`` rising edge after ``rst_reg_n``
  falls and abandons the access in progress. The block finishes that access in
  the core domain with the address and data that it took, so an abandoned
  write lands in its own register with its own data, and an abandoned read
  returns nothing. A request that the block has not taken by the second
  ``clk_reg`` edge after ``rst_reg_n`` falls is never made. If a core reset
  starts before the third ``clk_reg`` edge after ``rst_reg_n`` rises and ends
  after ``rst_reg_n`` falls, the block forgets an access that was not yet
  acknowledged and does not make it again after the core reset, though a core
  reset pulse within the window given above can still let the core make it
  once.
- changes no register and no video state.
- ends at the fifth ``clk_reg`` rising edge after ``rst_reg_n`` rises. The
  block then takes the next request once the core side has finished the
  abandoned access. A request that you raise in the first cycle after the
  reset ends is taken by the fourteenth edge after ``rst_reg_n`` rises, and
  ``reg_ack`` rises for it by the twenty-first, unless a core reset met the
  abandoned access. The request then waits as the busy list of Register
  port counts from the edge at which the block raised that access again: it
  is taken by the later of two edges, the fourteenth after ``rst_reg_n``
  rises and the twelfth after the one that raised the access again (the
  eleventh at 105 MHz), and ``reg_ack`` rises for it at most 7 edges after
  it is taken. Keep ``reg_req`` low from the fall of ``rst_reg_n`` to the
  end of the reset, because ``reg_ack`` can still rise for the abandoned
  access in the first two cycles.

Scan and test
-------------

``scan_mode`` high bypasses both reset synchronizers and holds every internal
asynchronous reset inactive, so that the reset ports are not used in test
mode. ``scan_en`` high shifts the chains. Chains 0 to 7 are clocked by
``clk_core`` and chain 8 by ``clk_reg``. Chain lengths are given in the
Azores-MV design plan, section Scan. Functional mode needs ``scan_en`` = 0 and
``scan_mode`` = 0.

Resources that requests share
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - a raster read and a tile write at one tile bank in one cycle
     - the read is served, and the write waits at most one cycle
   * - a read and a write of one accumulator word within three cycles
     - the read returns the written value (same-address bypass)
   * - a luma and a chroma update of one cycle
     - always in different accumulator SRAMs, so both are served
   * - a register write and a register read from the core's own logic (the
       filter reading coefficients)
     - as in When settings take effect
   * - ``STATUS`` event and clearing write in one cycle
     - the bit stays set
   * - a tile that starts to wait and a mosaic frame start
     - the frame shows the tile if it waits 2 or more cycles before the
       start, as in Tile buffers
   * - a flow's frame start and a mosaic frame start that shows its waiting
       tile
     - free within 32 cycles, as in Tile buffers
   * - two mosaic positions showing one flow
     - both show the same buffer in that frame
