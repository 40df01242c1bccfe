eco-01-raised-revision
======================

The raised revision runs ``clk_core`` at 90 MHz (11.111 ns) on the layout
of the base revision. ``make eco`` (``flow/eco.tcl``) reads the routed
database of ``route-04-reset-rework`` with its extracted parasitics, times it
at the raised period with the base revision's constraints, and repairs only
what misses, in at most two rounds of ``repair_timing`` with an incremental
route each. It found nothing to repair, so it wrote the layout unchanged as
the raised revision's database, DEF and GDS under ``build/eco/r90``.

::

   eco: start 11.111 ns period, setup WNS 1.685 ns, TNS 0.00 ns, hold WNS 0.136 ns, TNS 0.00 ns
   eco: 0 rounds, 0 cells added, 0 removed, 0 resized of 51572 placed (0.00%)

The ECO's netlist was proved equal to the RTL by ``make eco-equiv`` (the
equivalence checker, scan outputs removed and ``scan_en`` held at 0).

The setup margin at 90 MHz comes from the base layout itself. The flow times
every stage at both periods, and the tree and routing were built against
11.561 ns with about 2.1 ns to spare, which covers the 0.45 ns that the raised
period takes away. The repair branch of the ECO script therefore did not run
on this layout and has not been exercised. The sign-off of the raised
revision is the whole run ``signoff-r90-01-whole-run``.
