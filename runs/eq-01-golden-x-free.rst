eq-01-golden-x-free
===================

The first equivalence check of the placed, scan-stitched netlist
(``place-04-derived-outline``) against the RTL ran in mode ``replace`` with
``golden_x: free``, both clocks, ``scan_en`` held at 0 and the scan outputs
removed from both sides. A first try without a named reset ended inconclusive
after seven minutes. With ``rst_core_n`` and ``rst_reg_n`` named as resets it
ran into its budget after 49 minutes.

The registers that differ are ``u_compositor.rq_valid`` and ``rq_bank``. The
reference's findings show why: two array reads in the compositor can pass the
end of their arrays, so the RTL leaves an x there that the netlist fills with
some value.

Under ``golden_x: free`` the netlist must agree with every value of such an x,
which no netlist can do. The job now uses ``golden_x: dont_care``, where an x
of the RTL may be any value (``eq-02-golden-x-dont-care``). The RTL can remove
the need for it by giving both arrays a power of two entries, or by bounding
the index.

.. list-table::
   :header-rows: 1

   * - run
     - golden_x
     - verdict
     - time
   * - eq-01-golden-x-free
     - free
     - inconclusive (exit 2)
     - 49 min
   * - eq-02-golden-x-dont-care
     - dont_care
     - equivalent (exit 0)
     - under 1 min

The two runs checked different RTL, because ``LUMA_TAPS`` went from 6 to 4
between them, so the time is no exact comparison.

The tool's own log lines for this run are kept in ``tools/logs/eq-01-golden-x-free.txt``.
