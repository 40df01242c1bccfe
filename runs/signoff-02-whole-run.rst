signoff-02-whole-run
====================

The whole sign-off run of the base revision (``make signoff-base``) on the
layout of ``route-04-reset-rework``, built by ``make gds`` from the RTL of
commit ``fd395f6`` and the testbench of commit ``8ffd18d``, in both modes at
the slow, typical and fast corners, with parasitics extracted by the sign-off
command. It took 57 minutes, most of them in DRC (53 minutes from the start)
and LVS.

::

   PASS lock, design, size, bench 14 of 14, coverage, structure, equiv, crossings, antenna,
        grid, placement, parasitics, electrical, slack 36 of 36, corners, macros,
        gatesim 20 of 20, mutants, clocks, constrained, exceptions, sdc, power, routing,
        rtl, ir, drc, lvs, goals
   N/A  frozen, rebuilt, levels, faults
   FAIL record  fail listed: 8 figures are not in runs/signoff.csv (--record writes them):
                bench_cycles, bench_in_px_per_cycle, excepted_endpoints, exceptions,
                max_delays_ns and 3 more
   SIGNOFF FAIL azores_mv (not signed off): 29 passed; failed: record

Every check of the design passed. The record check failed because
``runs/signoff.csv`` had been written by a run of a few checks only, so the
figures of the bench, size, routing and exception checks were missing from
it. They were then recorded by ``signoff run --record`` with those checks
and the timing and power checks, and the whole run was made again
(``signoff-03-whole-run``).

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - ``signoff-01-whole-run``
     - ``signoff-02-whole-run``
   * - setup slack, slow corner (ns)
     - 2.106 (recovery)
     - 2.138 (``scan_in[0]`` to a scan input in functional mode)
   * - recovery slack, slow corner (ns)
     - 2.106
     - 3.091
   * - hold slack, fast corner (ns)
     - 0.085
     - 0.107
   * - synthesized cells, placed cells
     - 37,213, 50,672
     - 38,133, 51,572
   * - power on the workload (mW)
     - 39.1
     - 39.1
   * - static IR drop
     - 0.047%
     - 0.052% (0.62 mV)
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 98.9%, 97.6%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - LVS, DRC (main rules)
     - clean, clean
     - clean, clean

The worst recovery path is no longer the link reset: it runs from
``u_core_reset.hold_n`` to an accumulator register. The kit's extra DRC rules
were not run (``extra_rules = false``), and density was not checked. The SRAM
macros are black boxes to DRC and LVS.
