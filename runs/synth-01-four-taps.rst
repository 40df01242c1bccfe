synth-01-four-taps
==================

Synthesis of the RTL with ``LUMA_TAPS`` = 4 at the slow corner, with the
functional constraints at 86.5 MHz. The cells are counted by unit in
``build/flow/reports/1_synth_units.txt``. Logic that carries no unit in its
name is counted with the nearest register or macro that it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - ``u_compositor``
     - 8,197
     - 1,893
     - 152,087
   * - ``u_hfilter``
     - 7,962
     - 867
     - 108,510
   * - ``g_bank[0]`` to ``g_bank[11]``
     - 7,373
     - 2,616
     - 167,739
   * - ``u_reg_bank_west``
     - 4,252
     - 916
     - 73,186
   * - ``u_vaccum``
     - 3,341
     - 644
     - 57,033
   * - ``u_line_input``
     - 2,909
     - 600
     - 49,698
   * - ``u_tile_writer``
     - 1,705
     - 401
     - 30,947
   * - ``u_reg_bank_east``
     - 889
     - 226
     - 16,782
   * - ``u_reg_port``
     - 574
     - 156
     - 11,137
   * - ``u_core_reset`` and top
     - 11
     - 2
     - 163
   * - total
     - 37,213
     - 8,321
     - 667,284

The block has 37,213 cells and 15 macros against the planned 32,000 and the
limit of 64,000. The compositor is the largest unit. Every register became
a flop with a reset pin, so the scan swap after the floorplan raises the cell
area by 14.5 um2 a register, to 0.788 mm2.

The estimate's latest path runs inside the compositor, from
``word_background`` to ``blend_word[23]``, and meets the clock by 0.19 ns.

The tool's own log lines for this run are kept in ``tools/logs/synth-01-four-taps.txt``.
