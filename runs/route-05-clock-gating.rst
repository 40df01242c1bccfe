route-05-clock-gating
=====================

Release 1.1 gates the clock throughout the RTL. Release 1.0's cell census
found 3,610 enable-loaded registers outside any gate, and 682 filter
registers with a hold multiplexer behind their unit's gate. Commits
``26960d4``, ``8a33454`` and ``6813543`` put every group of 8 bits or more
behind a ``clk_gate``, 137 gates in all, and removed the hold multiplexers.
``make trace-compare`` found every port of the block identical, cycle by
cycle, to release 1.0's RTL in all ten bench runs. This run took that RTL
through the flow to GDS (``make gds`` at 8 threads), in three steps.

First layout
------------

The first layout, with release 1.0's flow but for the pins, which are now
placed from release 1.0's layout, and the gate trees, which are built one
nesting depth at a time from the deepest, routed clean with setup +1.449 ns
at 90 MHz. Synthesis gave 9,950 fewer logic cells, mostly the
removed hold multiplexers. Two faults showed:

::

   sram: groute clock advance 0.936 to 0.979 ns slow, 0.392 to 0.433 ns fast
   hold              2427    5.59  buf_1 2185, dlygate4sd1_1 118, ...

The fast-corner advance of accumulator SRAM 0 fell under its floor of
0.4 ns. Its unit's registers are now all behind gates, and the fast advance
came to 0.42 of the slow one, where the aim of 0.965 ns assumed 0.43. The
aim was raised to 0.972 ns, and the branch sizing now keeps the whole margin
of 0.02 ns above the fast floor (``9b71cce``).

Hold buffers rose from 633 to 2,427. Sorted by the pin that each chain of
hold buffers ends on, about 1,500 sat on scan data pins. The chains were
stitched by place alone, so neighbouring flops often hang on different
gates, whose trees differ by up to 0.2 ns, and a scan link is only a wire.
The stitch now walks one clock leaf (a gate, or the free clock) after
another (``da27b8c``).

Second layout
-------------

::

   scan: 1032 flops in 34 clock leaves
   sram: groute clock advance 0.947 to 0.991 ns slow, 0.416 to 0.431 ns fast
   timing: route 11.111 ns period, setup WNS 1.699 ns, TNS 0.00 ns
   timing: route hold WNS 0.273 ns slow, 0.102 ns fast, TNS 0.00 ns fast
   route: 0 router DRC violations, 0 antenna violations

Hold buffers fell to 1,137, 10 of them on scan data pins. The rest sit on
functional paths between registers behind different gates, mostly in the
compositor (316) and the bank slices (255). A sign-off run of the base
revision without the bench, DRC and LVS gave these figures:

::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
         g_bank[8].u_bank_slice.rd_data[14]$_DFF_PP0_/Q 307.4 fF (at most 300),
         rebuffer9264/X 302.6 fF (at most 300)
   figures: ... power_mw=23.789 ... setup_slack_ns=2.09 hold_slack_ns=0.073772

Every other check that ran passed (equiv, rtl, crossings, structure, slack,
corners, clocks, power, placement, macros, routing, antenna, sdc and the
constraint checks). The two return wires over their capacitance limit led to
a capacitance margin of 25% at global route, against 15% for slew
(``c3aa87b``), in the same layout run as the tie and repair changes of
``543e7e8``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-04-reset-rework`` (release 1.0)
     - first gated layout
     - second gated layout
   * - clock gates, registers behind one
     - 28, 4,049 (48.5%)
     - 137, 7,953 (95.3%)
     - 137, 7,953 (95.3%)
   * - routed cells
     - 51,572
     - 43,428
     - 41,752
   * - logic cells (census)
     - 27,741
     - 17,802
     - 17,801
   * - hold buffers
     - 633
     - 2,427
     - 1,137
   * - clock tree cells
     - 1,457
     - 2,038
     - 1,847
   * - routed WNS at 90 MHz, hold fast (ns)
     - +1.685, +0.115
     - +1.449, +0.139
     - +1.699, +0.102
   * - SRAM advance, fast corner (ns)
     - 0.405 to 0.423
     - 0.398 to 0.434
     - 0.416 to 0.434
   * - workload power (mW)
     - 39.11
     - not run
     - 23.79 (clock 5.92, macros 8.03)

DRC, LVS, the bench and the ECO were not run on these two layouts.
