signoff-r90-01-whole-run
========================

The first whole sign-off run of the raised revision (``make signoff-r90``,
configuration ``signoff/azores_mv_r90.toml``) on the layout of
``eco-01-raised-revision``, which equals the base layout of
``signoff-03-whole-run``. The functional mode was timed at 11.111 ns and the
power workload ran ``clk_core`` at that period.

::

   OPEN  frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  lock, design, size, bench, coverage, structure, equiv, crossings, antenna, grid,
         placement, parasitics, electrical, slack 36 of 36, gatesim, corners, macros,
         mutants, exceptions, clocks, constrained, sdc, power, routing, rtl, ir, lvs

Every check that ended passed, apart from the frozen check, which stops on an
ECO that changed no cell and stands open on its ``tool:`` row in
``signoff/pending``. Setup slack at 11.111 ns is +1.703 ns at the slow corner
and hold +0.107 ns at the fast corner (the same figures were written to
``runs/signoff.csv`` by a ``--record`` run of the timing, power, bench, size,
routing and exception checks).

The configuration of the raised revision had no ``[decks]`` table at the
time, so this run's DRC ran the kit's extra rules as well, in six parts,
beside the main rules. Four parts and the well rules ended with no violation
within 70 minutes; the other two were still running after 86 minutes, and
the run was stopped there to land the work, so it has no verdict. The configuration now leaves the extra rules out, as the
base revision's does, and a repeated whole run of the raised revision has not
been made. The base revision's DRC on the same GDS passed the kit's main
rules (``signoff-03-whole-run``).
