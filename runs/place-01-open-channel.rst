place-01-open-channel
=====================

The first placement of the full RTL ran with the first outline of the plan
(core 7950.72 x 1825.74 um) and no zone constraints. Timing was comfortable,
but the picture showed every unit packed into the west end and the middle of
the central channel, with the west zone above the accumulator SRAMs and the
whole east zone empty.

::

   timing: 11.561 ns period, setup WNS 1.281 ns, TNS 0.00 ns, hold WNS -0.640 ns
   timing: 11.111 ns period, setup WNS 0.831 ns, TNS 0.00 ns
   Design area 7739457 um^2 53% utilization.

The placer minimizes wire length, so the compositor sits where its twelve
64-bit returns are shortest, which is between the banks. That fills the
channel that the write bus, the request bus and the twelve read returns must
cross on Metal3 and Metal5, and it leaves the output link far from the
compositor's own output registers.

The fix is to fence the units into the zones of the floorplan: the west units
above the accumulator SRAMs, the compositor, register port and east register
bank in the east zone, and each bank slice in the half of the channel in front
of its bank's pins (``place-02-fences-held``).

The channel's congestion was not measured, because the flow stops before
global routing.
