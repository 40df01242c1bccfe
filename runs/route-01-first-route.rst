route-01-first-route
====================

The first pass through global and detailed routing, with the tree judged on
global routes (``cts-04-placement-estimates``). Global route ended with 11
gcell edges over the adjusted capacity by 12 tracks, all with free tracks,
at 97% in the tightest area, which is the west register bank's read
multiplexer. Antenna repair added 24 diodes. The router ended clean.

::

   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router DRC violations, 0 antenna violations
   timing: route hold WNS 0.127 ns slow, 0.020 ns fast, TNS 0.00 ns fast

   Startpoint: scan_in[5] (input port clocked by clk_core)
   Endpoint: link_sample$_SDFF_PP1_
      0.02   slack (MET)

Hold had been repaired to 0.10 ns at global route, and the extracted wires
took up to 0.08 ns of it, on short paths from ports and between registers
whose clocks moved with extraction. The router's estimates went by the
platform's layer values alone, not by the extraction rules.

The hold margin of the repair at global route rose to 0.15 ns, which alone
left 0.032 ns after routing (``route-02-extraction-estimates``).

.. list-table::
   :header-rows: 1

   * - run
     - hold margin at groute (ns)
     - hold after route, fast (ns)
     - setup WNS at 86.5 / 90 MHz (ns)
   * - route-01-first-route
     - 0.10
     - 0.020
     - 2.132 / 1.682
   * - route-02-extraction-estimates
     - 0.15
     - 0.032
     - 2.139 / 1.689

The SRAM clock advance after routing was 0.923 to 0.984 ns at the slow
corner and 0.400 to 0.430 ns at the fast one, the lowest exactly on the
floor. Sign-off was not run on this layout.
