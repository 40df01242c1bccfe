place-05-four-taps
==================

``LUMA_TAPS`` went from 6 to 4, which took synthesis from 45,141 to 37,284
cells and the cell area with scan twins from 0.979 to 0.789 mm2. The outline
was derived again at 52% utilization: (6.692 + 0.789) / 0.52 = 14.386 mm2,
so the core is 7879.68 x 1825.74 um and the east zone is 836 um wide.

::

   outline: die 7898.88 x 1840.86 um, core 7879.68 x 1825.74 um
   timing: 11.561 ns period, setup WNS 0.859 ns, TNS 0.00 ns, hold WNS -0.643 ns
   timing: 11.111 ns period, setup WNS 0.589 ns, TNS 0.00 ns
   check_floorplan: pass utilization: 52.5% (cells 0.863 mm2, macros 6.692 mm2, core 14.386 mm2), target 52 +- 5%
   check_floorplan: pass scan: 9 chains, clk_core lengths 1029-1030, clk_reg 82, 8321 scan flops

The worst endpoint is now ``scan_in[0]`` into the scan input of the first flop
of chain 0, ``u_vaccum.captured[37]``. Chain 0 holds the westmost flops, so the
wire runs about 7 mm from the test pins in the east zone, and the functional
constraints give ``scan_in`` 40% of the period. This path carries no data
while ``scan_en`` is low. The next endpoints are the tile SRAM reads into the
bank capture registers, 1.307 ns at 86.5 MHz and 0.857 ns at 90 MHz.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - core width (um)
     - setup WNS (ns)
     - WNS at 90 MHz (ns)
   * - place-04-derived-outline
     - 45,141
     - 8080.32
     - 0.211
     - -0.239
   * - place-05-four-taps
     - 37,284
     - 7879.68
     - 0.859
     - 0.589

The link reset path from ``place-04-derived-outline`` now has 1.807 ns of
slack, but a single ``link_sample`` register still resets both links, 5 mm
apart. The placed netlist was proved equal to the RTL
(``eq-02-golden-x-dont-care``). Nothing was routed.
