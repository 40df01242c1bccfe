signoff-03-whole-run
====================

The whole sign-off run of the base revision, repeated after
``runs/signoff.csv`` had been written with the figures of every check (see
``signoff-02-whole-run``). It ran with ``make signoff-base`` on the layout that
``make gds`` builds from the RTL of commit ``fd395f6``, the same layout as
``signoff-02-whole-run``, and took 51 minutes.

::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS azores_mv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``signoff-02-whole-run``: setup +2.138 ns and
recovery +3.091 ns at the slow corner, hold +0.107 ns at the fast corner,
39.1 mW on the workload, a static drop of 0.052%, 98.9% of lines and 97.6%
of branches covered, 27 of 30 and 20 of 20 mutants caught. The project's own
checks on this layout (``make signoff-own``: scan shift through the nine
chains, the four-state reset check on the RTL and the routed netlist, the
floorplan targets and the SRAM clock advance) passed. The kit's extra DRC
rules and density were not checked, and the SRAM macros are black boxes to
DRC and LVS.
