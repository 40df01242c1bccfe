route-07-long-wire-slew
=======================

A sign-off run of the electrical, gate-level, equivalence, crossing, clock
and constraint checks on the layout of ``route-06-ties-and-repair`` passed
everything but electrical:

::

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst
         u_compositor.ready_buffer_seen[1]$_DFF_PP0_/D 3.659 ns (at most 2.507),
         u_compositor.ready_buffer_seen[0]$_DFF_PP0_/D 3.146 ns (at most 2.507)

The worst pins end the level wires from the tile writer to the compositor
(``ready_seen`` and ``ready_buffer_seen``). Each is 3.4 to 3.6 mm long and is
driven across the strip by one ``sg13g2_buf_4`` from design repair. The other
two are a compositor net driven by a ``sg13g2_nand3_1`` over 845 um. In
release 1.0 the timing-driven placement had left its own buffers on such
wires, and ``route-06`` took those away.

For ``u_compositor.ready_buffer_seen[1]`` the three estimates disagree:

.. list-table::
   :header-rows: 1

   * - where
     - slew at the D pin, slow corner
   * - global route estimate, after repair with a 15% margin
     - 1.964 ns
   * - the router's own extraction of the routed net
     - 1.904 ns
   * - sign-off's extraction
     - 3.659 ns

The flow cannot see a gap of 1.9 times, so the repair must leave more room.
Commit ``7c6051a`` cuts every wire at 2 mm, in placement and at global route,
and keeps a slew margin of 30% instead of 15%. Its layout passed slew, but
one pin of a read return wire then read 340 fF against 300:

::

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         load_slew43420/X 339.7 fF (at most 300)

That wire runs 1.35 mm in the channel beside the other returns, whose
coupling sign-off reads higher than the router's estimate, which the repair
had held under 225 fF. Commit ``b477910`` raises the capacitance margin from
25% to 40%. This run took that commit from placement to GDS and through the
ECO (``make eco-equiv handoff``, 8 threads), and a sign-off run of the
electrical check passed it, 19 of 19 items.

::

   route: 0 router DRC violations, 0 antenna violations
   route: 37309 cells, 843888 um2 without fill and macros
   sram: route clock advance 0.948 to 0.990 ns slow, 0.412 to 0.437 ns fast
   timing: route 11.561 ns period, setup WNS 1.749 ns, TNS 0.00 ns
   timing: route 11.111 ns period, setup WNS 1.299 ns, TNS 0.00 ns
   timing: route hold WNS 0.188 ns slow, 0.110 ns fast, TNS 0.00 ns fast
   eco: 0 rounds, 0 cells added, 0 removed, 0 resized of 37309 placed (0.00%)
   PASS  electrical   19 of 19 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-06``
     - ``7c6051a``
     - ``b477910``
   * - routed cells
     - 36,428
     - 37,157
     - 37,309
   * - cell area without fill and macros
     - 839,703 um2
     - 841,526 um2
     - 843,888 um2
   * - routed WNS at 86.5 / 90 MHz
     - +2.208 / +1.758 ns
     - +1.737 / +1.287 ns
     - +1.749 / +1.299 ns
   * - routed hold, slow / fast
     - +0.262 / +0.127 ns
     - +0.188 / +0.112 ns
     - +0.188 / +0.110 ns
   * - SRAM advance, fast corner
     - 0.421 to 0.438 ns
     - 0.411 to 0.436 ns
     - 0.412 to 0.437 ns
   * - sign-off electrical
     - 6 pins over slew
     - 1 pin over capacitance
     - pass

The 881 cells more than ``route-06`` are repeaters on long wires and on nets
that the wider margins reach. The whole sign-off result of this layout is in
the release record.
