eco-r105-01-flow-extraction
===========================

The first attempt at the 105 MHz revision's round 1 timed the base revision's
routed layout at 9.524 ns on the flow's own extraction (``6_final.spef``) and
aimed the setup repair at +0.20 ns, to leave room for the 0.09 ns by which
sign-off had read the deep paths worse at 90 MHz. It ran with the round
script as it stood before commit ``dfbca82``, which reads sign-off's
extraction instead.

::

   eco: round 1 before: 9.524 ns period, setup WNS -0.288 ns, TNS -0.433 ns, hold WNS 0.110 ns
   [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
   eco: round 1 after global route: 9.524 ns period, setup WNS 0.204 ns, TNS 0.000 ns, hold WNS 0.110 ns
   eco: round 1 changes: 0 added, 0 removed, 23 resized, 0 moved, 51 nets rerouted
   eco: round 1 after: 9.524 ns period, setup WNS 0.205 ns, TNS 0.000 ns, hold WNS 0.110 ns

The round's sign-off run (timing, equivalence, RTL, frozen and goals) failed
on setup:

::

   FAIL  slack        35 of 36 items passed, 160 s
           fail setup/func/slow_1p08V_125C: -0.15441 ns (at least 0), u_reg_bank_west.bus_addr[8]$_DFF_PP0_/Q to u_reg_bank_west.rb_rdata[31]$_DFF_PP0_/D; 6 of 17918 endpoints miss, by 0.9145 ns in all
   PASS  frozen       6 of 6 items passed, 183 s
   PASS  rtl          7 of 7 items passed

Equivalence, RTL, frozen and electrical passed. The goals check failed
because that run left out the checks that measure the die, macro area, IR
drop and placed cells; later round runs include them.

Cause
-----

The flow's extraction put the six ``rb_rdata`` ends of ``u_reg_bank_west``
over +0.3 ns, so the repair did not touch them. Sign-off read them at
-0.155 ns on the same layout. Their read multiplexer is 26 cells deep, 23 of
them of the smallest drive, with 5.6% of the delay in wires. Sign-off's slow
corner takes the wire capacitance 1.12 times the flow's nominal rules, and
the weak drivers turn that into 0.5 ns along the path (8.85 ns of data delay
against 8.33 ns). On the arithmetic paths, with 0.4% in wires, the two
readings differ by 0.09 ns.

Fix
---

Each round now starts with a sign-off run of the parasitics check alone on
the previous layout and times on that extraction, at both corners, with an
aim of +0.10 ns. Record ``eco-r105-rounds`` gives the rounds that followed.
