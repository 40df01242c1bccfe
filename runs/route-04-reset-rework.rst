route-04-reset-rework
=====================

The second review of the plan (DR-10 to DR-13) changed the RTL after the
first sign-off: both resets are now synchronized on assertion, the stream
ports close a cycle before the logic behind them, the register link runs on
through a register-domain reset and carries a tag, and a field change starts
a frame when both fields are used. This run took the RTL of commit
``fd395f6`` from synthesis to GDS with the flow, its settings and the outline
unchanged (``make gds``, then ``make eco`` for the raised revision).

Synthesis gave 38,148 cells and 8,345 registers, 935 cells and 24 registers
more than ``synth-01-four-taps``. The registers are the field of each flow's
frame, the longer reset synchronizers and the link's tag and state. The
rest is the frame-start logic of the per-flow lookup and the link.

::

   timing: route 11.561 ns period, setup WNS 2.135 ns, TNS 0.00 ns
   timing: route 11.111 ns period, setup WNS 1.685 ns, TNS 0.00 ns
   timing: route hold WNS 0.293 ns slow, 0.115 ns fast, TNS 0.00 ns fast
   route: 0 router DRC violations, 0 antenna violations
   sram: route clock advance 0.936 to 0.981 ns slow, 0.405 to 0.423 ns fast

The reset now reaches every register from a flop of its synchronizer, as
before, so no new kind of path appeared. The clk_reg scan chain grew from 82
to 91 flops and the clk_core chains from 1029-1030 to 1031-1032.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-03-signoff-electrical``
     - ``route-04-reset-rework``
   * - synthesized cells
     - 37,213
     - 38,148
   * - placed WNS at 86.5 / 90 MHz (ns)
     - +0.864 / +0.594
     - +1.304 / +0.854
   * - routed WNS at 86.5 / 90 MHz (ns)
     - +2.173 / +1.723
     - +2.135 / +1.685
   * - routed hold, slow / fast (ns)
     - +0.298 / +0.126
     - +0.293 / +0.115
   * - routed cells, utilization
     - 50,672, 52.9%
     - 51,572, 52.9%
   * - channel Metal3 / Metal5 at global route
     - 79% / 52%
     - 78.4% / 53.2%
   * - SRAM advance, fast corner (ns)
     - 0.411 to 0.428
     - 0.405 to 0.423

The fast-corner SRAM advance of bank 4 is 5 ps above its 0.4 ns floor, the
thinnest margin of the layout. The ECO of the raised revision found nothing
to repair at 11.111 ns (setup WNS +1.685 ns, hold WNS +0.136 ns on the
extracted wires) and wrote the layout unchanged, 0 of 51,572 cells changed.
Its netlist was proved equal to the RTL (``make eco-equiv``), as was the
placed netlist (``make equiv``).
