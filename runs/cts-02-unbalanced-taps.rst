cts-02-unbalanced-taps
======================

The trunk ran from a root below the ``clk_core`` pin to a stop in each bank
column and in each outer zone, 825 um apart and without repeaters between
stops. The builder built a tree below each tap and below each clock gate, in
one call. Nothing balanced the taps against each other.

::

   Clock clk_core
      4.25 source latency u_reg_bank_west.chroma_coef[219]$_DFFE_PP0P_/CLK ^
     -1.67 target latency u_reg_bank_west.rb_rdata[29]$_DFFE_PP0P_/CLK ^
      2.85 setup skew
   clk_core_tap_west/A: (clk_core ^) r 2.0884:2.3083

Two faults added up. The builder treats a clock gate as a plain sink when
the gate's own tree is built in the same call, so the 845 registers behind
the west register bank's gate came 2.6 ns after the bank's ungated
registers. And the trunk's unrepeated segments took 2.1 ns to reach the west
tap, against 0.5 ns to the taps beside the pin.

The fix has three parts. The trees behind the clock gates are built first,
so that the trees of the taps see each gate's insertion delay. A repeater
is placed wherever a trunk segment would pass 450 um. Each tap is then
padded with buffers between its stop and its tap buffer until its registers'
mean latency meets the latest tap's. The balanced tree of
``cts-03-shared-sram-branch`` has clk_core register latencies of 3.33 to
3.63 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core latency, slow (ns)
     - west tap arrival (ns)
   * - cts-02-unbalanced-taps
     - 0.52 (SRAM) to 4.31
     - 2.09
   * - cts-03-shared-sram-branch
     - 3.33 to 3.63
     - 1.83

Timing was not repaired on this tree.
