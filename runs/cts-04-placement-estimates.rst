cts-04-placement-estimates
==========================

The tree of per-SRAM branches was balanced and tuned on the placement's
wire estimate, and met its aims there. At global route the trunk, which
runs on Metal4 and Metal5, was far quicker than that estimate, so the far
taps came early and every SRAM lost advance.

::

   sram: cts clock advance 0.912 to 0.989 ns slow, 0.400 to 0.503 ns fast
   sram: groute clock advance 0.776 to 0.941 ns slow, 0.356 to 0.404 ns fast

The placement estimate prices every clock wire at 2.49 ohm/um, a Metal2 and
Metal3 figure, while Metal4 and Metal5 have 0.63 and 0.68 ohm/um. The mean
latency of the accumulator SRAMs' registers fell from 3.85 to 3.11 ns, that
of column 2's bank registers only to 3.63 ns, so the taps that had been
balanced within 0.05 ns lay 0.5 ns apart.

The clock tree stage now routes the design globally, with the same layers
and adjustments as the global route stage, as soon as the builder's trees
stand, and judges every pad and branch on those routes in an incremental
session. The stage after it then sees the same tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - advance slow (ns)
     - advance fast (ns)
     - clk_core latency, slow (ns)
   * - cts-04-placement-estimates
     - cts
     - 0.912 to 0.989
     - 0.400 to 0.503
     - 3.40 to 3.57 (tap means)
   * - cts-04-placement-estimates
     - groute
     - 0.776 to 0.941
     - 0.356 to 0.404
     - 3.11 to 3.63 (unit means)
   * - route-01-first-route
     - groute
     - 0.927 to 0.995
     - 0.405 to 0.430
     - 2.97 to 3.25
