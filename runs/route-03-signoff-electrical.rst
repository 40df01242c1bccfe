route-03-signoff-electrical
===========================

The first sign-off of the routed layout, ``--only slack,electrical,clocks``,
passed setup, hold and the clock checks and failed one electrical rule.

::

   fail port_buffers: 75 ports meet logic with no buffer or pad between:
        in_eol, in_flow[0], in_flow[1], in_flow[3], reg_ack and 70 more
   figures: period_ns=11.561 setup_slack_ns=2.0202 hold_slack_ns=0.071059

Every input and output port now gets a buffer before the clock tree. The
next sign-off found two faults that the port buffers had uncovered.

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_core_tap_column5/X 13 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst u_vaccum.g_acc[0].u_acc_sram.u_macro/A_DOUT[24] 68.55 fF (at most 64)

The tree builder had hung the twelve compositor return gates straight on
column 5's tap, next to the root of its tree, and the flow's own clock net
check reported it without mending it. Such a net's loads are now split by
place under new buffers as soon as the trees are built, before the taps are
balanced.

The accumulator SRAM 0 lies furthest west, and 68 of the SRAM outputs had
their capture register or first buffer 150 to 260 um from the pin, where
the placement had found room. Limits are now repaired at global route with
a 15% margin, because sign-off extracts the slow corner with its maximum
RC. That alone left the same output at 64.97 fF, since the repair left the
wire from the macro pin as it was, so before the tree every SRAM output
whose first load is over 100 um away has that load pulled into the row in
front of the pin, or a buffer put there.

.. list-table::
   :header-rows: 1

   * - layout
     - electrical
     - slack
     - clocks
     - setup (ns)
     - hold (ns)
   * - route-02-extraction-estimates
     - 75 ports without a buffer
     - pass
     - pass
     - 2.020
     - 0.071
   * - port buffers
     - fanout 13 on a tap, 68.55 fF on an SRAM output
     - pass
     - pass
     - 2.134
     - 0.111
   * - route-03-signoff-electrical
     - pass
     - pass
     - pass
     - 2.028
     - 0.100

Each check also fails its stale row in ``signoff/pending``, which says that
nothing is routed yet. The rows for slack, clocks and electrical must go.
