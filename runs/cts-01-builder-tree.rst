cts-01-builder-tree
===================

The first clock tree was the tree builder's own, from the ``clk_core`` port to
every sink at once, on the placed design of ``place-06-platform-views``, with
the leaves held to 8 pins. It put the SRAM clock pins on a tree of their own
and balanced nothing against the channel.

::

   [INFO CTS-0010]  Clock net "clk_core" has 8257 sinks.
   [INFO CTS-0018]     Created 1668 clock buffers.
   [INFO CTS-0901]  Latency 2067.7 - 2873.1 ps, skew 805.5 ps, largest slew at a register 85.0 ps, wire 206237 um
      1.08         network latency g_bank[7].u_bank_slice.u_tile_sram.u_macro/A_CLK
              3.02 network latency g_bank[2].u_bank_slice.rd_data[5]$_DFF_PP0_/CLK

Without a bound the builder spent 0.8 ns of skew on the data paths, and it
clocked the SRAMs 1.1 to 2.0 ns ahead of their registers, more than the
0.9 to 1.0 ns that the plan asks for, with no control over where the tree
runs. The tree is now built by the flow's own script: a trunk from a root
below the pin along the middle of the channel, one stop and tap for each
bank column and each outer zone, the builder's trees only below the taps
and the clock gates (with ``-max_skew``), and a branch of its own for each
SRAM (``cts-02-unbalanced-taps``).

Timing was not repaired or reported on this tree, and nothing was routed.
