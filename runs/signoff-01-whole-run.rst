signoff-01-whole-run
====================

The first whole sign-off run on the routed layout that ``make gds`` builds
after ``route-03-signoff-electrical`` with the clock-tree nets renamed, in both
modes (``func`` and ``shift``) at the
slow, typical and fast corners, with parasitics extracted by the sign-off
command. The layout was the one that ``make gds`` builds from commit
``1255573``. The pending list of that time still held a row for every layout
check from before routing, so most checks ended as FAIL on the pending rule
alone ("nothing fails under the pending row ... remove the row"): every item
of their own passed.

::

   PASS lock 2 of 2, design 14 of 14, size 2 of 2, bench 13 of 13, coverage 3 of 3, mutants 2 of 2
   equiv, crossings, antenna, placement, parasitics, electrical, grid, slack, corners,
   macros, gatesim, exceptions, constrained, clocks, sdc, power, routing, drc:
       every item passed; each failed only its stale pending row
   OPEN structure  fail unread_input: 7 unread inputs not listed: reg_wdata[25], ... reg_wdata[31]
   OPEN ir         error drop/VDD: power.sources: ['TopMetal1', 7947.6, 100.0] lies on no wire of VDD
   OPEN rtl        fail registers: 140 of 7973 registers' next states differ from the RTL:
                   u_line_input.frame_buffer[0], ...; 348 registers of the RTL have no partner:
                   u_line_input.luma_row[43], ... (netlist: u_line_input.chroma_phase[0][0], ...)

Three real findings, and what followed:

- ``reg_wdata[25:31]`` are read by nothing, because no register field of the
  map reaches above bit 24. They are now listed under ``[[allow]]`` with that
  reason, and the structure check passes (rerun alone).
- The feed points had been written from the first placement, whose die was
  8080 um wide, so the eastern points lay outside the final die. They were
  written again from the routed DEF (936 points on each net). The power and
  drop checks, rerun alone, pass: 39.1 mW on the workload, a static drop of
  0.047% (0.57 mV) against the block's share of 1.5%.
- The RTL reader gives ``line_input``'s per-flow arrays one index and the
  netlist two, so no register of them pairs by name and everything that they
  feed looked different. ``u_line_input.*`` is now listed under
  ``[[retimed]]``, and the rtl check, rerun alone, passes, with 256 of 29,448
  compare points resting on 20,000 random cycles. The flow's own equivalence
  proof of the placed netlist covers those registers too.

LVS compared 513,582 instances, 51,738 nets and 188 ports with no open,
short or port fault. DRC ran the kit's main rules only (``extra_rules = false``); a first run with the extra rules on an
earlier routed layout had them running for over an hour and was stopped.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow (worst of all path groups)
     - +2.106 ns (a reset recovery path); +2.192 ns on data setup
   * - hold slack, func, slow / fast
     - +0.347 ns / +0.085 ns
   * - shift mode setup / hold, worst corner
     - +8.764 ns / +0.085 ns
   * - clock latency / skew / port skew, slow
     - 3.123 ns / 0.259 ns / 0.123 ns
   * - clock slew at the typical corner
     - 60 ps
   * - placed cells, cell area, utilization
     - 50,672, 914,991 um2, 52.9%
   * - die, core
     - 7898.88 x 1840.86 um, 7879.68 x 1825.74 um
   * - router violations, wire length
     - 0, 5.35 m
   * - power on the workload, static drop
     - 39.1 mW, 0.047%

``runs/signoff.csv`` holds the main figures that the sign-off command's
record check compares against. It was written by
``signoff run signoff/azores_mv.toml --only slack,clocks,placement,power,ir --record``
on the same layout, after the feed points were written again; every item of
that run passed.
