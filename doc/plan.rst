Azores-MV design plan
=====================

Azores-MV is the multiviewer downscaler-compositor of the broadcast monitoring
chip. It filters each received SD line horizontally, weights it into its flow's
two open output rows, rounds complete rows to 8-bit 4:2:0 and stores them as a
96x54 tile in the flow's own SRAM bank. The compositor reads the twelve banks
in raster order and sends a 4x3 mosaic to the thumbnail encoder. What the
ports and registers do is specified in the Azores-MV interface specification.
This plan gives the units, their pipelines and internal interfaces, the
memories, clocks and resets, scan, and the floorplan with its power grid.

The block is one flat level, ``azores_mv``. There is no hardened partition, so
sign-off times the whole block in one flat run and no separate flat-timing
step exists.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - module
     - zone
     - function
   * - ``line_input``
     - west
     - input skid buffer, burst checks, per-flow frame state, line descriptor
   * - ``hfilter``
     - west
     - ``LUMA_TAPS`` luma taps and 3 chroma taps, 8 phases, one luma and one
       chroma value per cycle at most
   * - ``vaccum``
     - west
     - read-modify-write of the three accumulator SRAMs, same-address bypass,
       row retirement
   * - ``tile_writer``
     - west
     - rounding, packing into 64-bit words, write queue, buffer hand-over
   * - ``bank_slice`` (x12)
     - banks
     - read-over-write arbiter, tile SRAM, read-data capture register
   * - ``compositor``
     - east
     - raster generator, bank reads, 4:2:0 to 4:2:2, overlays, output skid
       buffer
   * - ``reg_port``
     - east
     - four-phase handshake, ``clk_reg`` to ``clk_core`` crossing, internal
       register bus
   * - ``reg_bank_west``
     - west
     - ``ID``, ``STATUS``, scale settings, ``FLOW_CTRL``, ``VINC``,
       coefficients
   * - ``reg_bank_east``
     - east
     - ``TILE``, colours, ``OVERLAY``, ``FLOW_STATUS``

Wrappers stand between the units and every SRAM, clock gate and synchronizer:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``acc_sram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, port A reads, port B writes, BIST
       inputs inactive, ``*_DLY`` and bit masks tied high
   * - ``tile_sram``
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, BIST inputs inactive, ``A_DLY``
       and bit mask tied high
   * - ``clk_gate``
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``sync_2ff``
     - two-flop synchronizer
   * - ``reset_sync``
     - asynchronous assertion, release through two flops, bypass in
       ``scan_mode``

Instance names
~~~~~~~~~~~~~~

The floorplan finds macros and units by these names, so keep them:

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``u_line_input``, ``u_hfilter``, ``u_vaccum``, ``u_tile_writer``
     - west datapath
   * - ``u_vaccum.g_acc[k].u_acc_sram.u_macro``
     - accumulator SRAM k (0 to 2)
   * - ``g_bank[b].u_bank_slice``
     - bank slice b (0 to 11)
   * - ``g_bank[b].u_bank_slice.u_tile_sram.u_macro``
     - tile SRAM of flow b
   * - ``u_compositor``, ``u_reg_port``
     - east zone
   * - ``u_reg_bank_west``, ``u_reg_bank_east``
     - register banks

Pipeline and internal interfaces
--------------------------------

All units but the ``clk_reg`` half of ``reg_port`` run on ``clk_core``.

Line descriptor
~~~~~~~~~~~~~~~

``line_input`` keeps each flow's frame state and decides, at the first beat of
each burst, whether the line is used. For a used line it advances the flow's
phases and row counts at once, because they depend only on ``VINC`` and not on
the pixels. The result is a descriptor that travels with the line through the
filter to the accumulator and the tile writer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - field
     - bits
     - meaning
   * - ``flow``
     - 4
     - flow ID 0 to 11
   * - ``buffer``
     - 1
     - tile buffer that the frame is written into
   * - ``first``
     - 1
     - first used line of the frame, so the current rows read as 0
   * - ``luma_use``, ``chroma_use``
     - 1 each
     - the component still takes lines
   * - ``luma_close``, ``chroma_close``
     - 1 each
     - the line completes the current row
   * - ``luma_w0``, ``luma_w1``, ``chroma_w0``, ``chroma_w1``
     - 9 each
     - weights for the current and the next row, in 1/256
   * - ``luma_slot``, ``chroma_slot``
     - 1 each
     - half of the accumulator word that holds the current row
   * - ``luma_row``
     - 6
     - current luma row, 0 to 53
   * - ``chroma_row``
     - 5
     - current chroma row, 0 to 26
   * - ``done``
     - 1
     - the tile is complete after this line

The current row's slot flips each time a row is completed. A line that
completes a row writes the next row's slot as its own contribution alone,
without adding the old value, so a slot never needs clearing and a row is 0
before its first line. The first used line of a frame also reads its current
slot as 0.

Link between the units
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - interface
     - signals and rules
   * - ``line_input`` to ``hfilter``
     - valid/ready beats of used lines only: 40-bit data, ``first`` and
       ``last`` (last beat used, at ``in_eol`` or at ``LINE_BEATS``) and the
       descriptor with ``first``
   * - ``hfilter`` to ``vaccum``
     - one output a cycle at most, no back-pressure: valid, x (7 bits),
       10-bit luma, 10-bit chroma, and the line's descriptor. Outputs come in
       order x = 0 to 95 for every line.
   * - ``vaccum`` to ``tile_writer``
     - complete row values, 16 bits, one luma and one chroma a cycle at most,
       each with flow, buffer, row and x; a tile-done pulse with flow and
       buffer after the last value of the tile
   * - ``tile_writer`` to ``bank_slice``
     - write bus, one word a cycle: valid, bank (4 bits), address (11 bits),
       data (64 bits), registered at both ends
   * - ``compositor`` to ``bank_slice``
     - read request bus, one read a cycle: valid, bank, address, registered at
       both ends. Reads of one bank are never in consecutive cycles.
   * - ``bank_slice`` to ``compositor``
     - 64-bit read data from the capture register of each bank, registered
       again at the compositor
   * - ``tile_writer`` and ``compositor``
     - ``tile_ready`` and ``ready_buffer`` for each flow to the east,
       ``shown_buffer`` for each flow back to the west, all levels
   * - ``reg_port`` to the banks
     - internal register bus: request pulse with write, address and data,
       answered by an acknowledge pulse and read data from the bank that owns
       the address (west: 0x000 to 0x03F and 0x100 to 0x1FF, east: the rest)

Accumulator
~~~~~~~~~~~

Luma of flow f lives in accumulator SRAM f mod 3 and its chroma in SRAM
(f + 1) mod 3, at address {component, f div 3, x} (1 + 2 + 7 bits), so luma
and chroma of one output never share an SRAM. A word holds the two open rows
of one position, slot 0 in bits 15 to 0 and slot 1 in bits 31 to 16. The
read-modify-write takes four edges:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - address register drives port A
   * - 1
     - the SRAM samples the read
   * - 2
     - the capture register at the SRAM pins takes the word
   * - 3
     - bypass multiplexer and two 16-bit adders into the write register
   * - 4
     - port B samples the write

The add is one cycle after the captured read. A read that meets an address
being written, or written in the last two cycles, takes the word from the
bypass instead of the SRAM. An assertion checks that no accumulator SRAM gets
two reads in one cycle.

Raster read
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - the compositor's request register launches bank and address
   * - 1
     - the bank's arbiter register drives the SRAM pins
   * - 2
     - the SRAM samples the address
   * - 3
     - the capture register at the bank takes the data
   * - 4
     - the return register at the compositor takes the data after the long
       wire
   * - 5
     - byte select and 4:2:0 to 4:2:2
   * - 6
     - overlay blend
   * - 7
     - output register drives ``out_data``

Each tile line needs 12 luma and 12 chroma words for its 48 output words. The
compositor requests luma word k and chroma word k two cycles apart, and word
k + 1 four cycles after word k, so a bank is read at most every other cycle
and a waiting write is served in the cycle between.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - raised
     - notes
   * - ``clk_core``
     - 86.5 MHz (11.561 ns)
     - 90 MHz (11.111 ns)
     - every unit but the register handshake
   * - ``clk_reg``
     - 50 MHz (20 ns)
     - 50 MHz
     - asynchronous to ``clk_core``
   * - shift
     - 25 MHz (40 ns) on both
     - same
     - ``shift`` mode only

Each reset passes a ``reset_sync`` in its own domain. The flops that drive
``in_ready`` and ``out_valid``, and the skid-buffer registers behind them, are
cleared by a link reset: a flop that samples the synchronized core reset, so
that the reset reaches the link on a ``clk_core`` edge. ``scan_mode`` holds
every internal asynchronous reset inactive.

The ``clk_reg`` half of ``reg_port`` holds the request register, the
read-data holding register and the handshake state. The request level crosses
to ``clk_core`` through a ``sync_2ff``, and the core's acknowledge level
crosses back through another. The core holds the read data stable while its
acknowledge is high, so the holding register takes it as qualified data.
``rst_core_n`` is also brought into ``clk_reg``: asserted asynchronously and
released through two flops, it holds the acknowledge synchronizer cleared, so
``reg_ack`` cannot rise during a core reset.
