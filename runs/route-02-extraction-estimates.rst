route-02-extraction-estimates
=============================

With the wider hold margin at global route, hold after routing was still
only 0.032 ns at the fast corner. The router had estimated every wire from
the platform's layer values, which its extraction of the routed wires does
not follow, so hold and the SRAM advance both moved between global and
detailed routing.

::

   timing: groute hold WNS 0.334 ns slow, 0.148 ns fast, TNS 0.00 ns fast
   timing: route hold WNS 0.162 ns slow, 0.032 ns fast, TNS 0.00 ns fast

The router now estimates wires from the platform's extraction rules in every
stage (set with its other options in the tool layer). Hold then lost
0.02 ns between global and detailed routing instead of 0.12 ns.

The SRAM advance still moved by up to 0.026 ns at the slow corner, in
column 3 next to the clock pin, where the branch had been tuned to 0.96 ns.
The advance at the fast corner is 0.43 of that at the slow corner for every
SRAM, so the fast floor of 0.4 ns asks for at least 0.93 ns at the slow
corner, and the two limits leave a window of 0.93 to 1.00 ns. The tuning
now aims at 0.965 ns and prices any advance outside 0.92 to 0.98 ns at the
slow corner or under 0.41 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - estimates
     - aim (ns)
     - hold after route, fast (ns)
     - advance after route, slow (ns)
     - advance after route, fast (ns)
   * - layer values
     - 0.970
     - 0.032
     - 0.921 to 0.983
     - 0.399 to 0.431
   * - extraction rules
     - 0.970
     - 0.105
     - 0.935 to 0.987
     - 0.399 to 0.427
   * - extraction rules
     - 0.965, priced window
     - 0.127
     - 0.924 to 0.976
     - 0.401 to 0.429

Setup stayed between 2.13 and 2.19 ns at 86.5 MHz and 1.68 and 1.74 ns at
90 MHz, and the router ended with no violation in all three. Sign-off was
not run on these layouts.
