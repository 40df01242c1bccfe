route-06-ties-and-repair
========================

Release 1.0's layout carried 3,283 tie cells, one for each tied SRAM pin, 73
repair buffers on constant nets and 9,753 design repair buffers (18.9% of
all cells). ``make repair-census`` traces each repair buffer back through
repeaters to its net's driver, sorts it by net class and names the limits
that the net breaks without it. On release 1.0's flow it found three causes:

- The timing-driven global placement kept its own timing buffers
  (``keep_resize_below_overflow``), 9,049 of the 9,753, among them 974
  inverter pairs and 825 buffers on tile SRAM outputs whose 0.064 fF pin
  limit no buffer can meet. The repair after it then built over them.
- The placement ran with the router's crosstalk cures on, which no limit of
  the block asks for, while the later stages already turned them off.
- Repair split every tie per pin, and buffered 73 of the tie nets.

Commit ``543e7e8`` turned both off in placement, shares each tie among up to
8 pins within 45 um (the grouping is derived in the design plan, section
Memories) on nets that no repair may touch, and gives ``scan_en`` and both
resets a fanout tree by place before repair. ``c3aa87b`` keeps a 25%
capacitance margin at global route, after two return wires read 307 fF
against 300 in the sign-off run of ``route-05-clock-gating``, and repairs
setup after the tree only where a path fails, which had added about 1,200
buffers on paths that met. ``ddd8bf8`` removes the 9 synthesis buffers and
the tie that held the scan outputs low before the stitch, which drove nothing
after it. This run took the gated RTL of ``6813543`` with all of these to GDS
and through the ECO (``make eco-equiv handoff`` at 8 threads, commit
``ddd8bf8``).

A first try without the scan output fix (``c3aa87b``) left two SRAMs outside
their clock advance window after routing: accumulator SRAM 0 at 0.399 ns
fast, whose branch already leaves the trunk at its stop, and bank 5 at
1.023 ns slow. The taps are now padded so that each branch can reach its aim
plus the margin, and the branch tuning takes a third pass (``feb5354``). The
figures below are from the run of ``ddd8bf8``.

::

   ties: 3383 pins on 513 tie cells, at most 8 on one
   limits: 0 slew, 0 capacitance and 0 fanout violations, 768 SRAM outputs over their capacitance limit
   route: 0 router DRC violations, 0 antenna violations
   route: 36428 cells, 839703 um2 without fill and macros
   sram: route clock advance 0.951 to 0.985 ns slow, 0.421 to 0.438 ns fast
   timing: route 11.111 ns period, setup WNS 1.758 ns, TNS 0.00 ns
   timing: route hold WNS 0.262 ns slow, 0.127 ns fast, TNS 0.00 ns fast
   eco: 0 rounds, 0 cells added, 0 removed, 0 resized of 36428 placed (0.00%)

Design repair buffers by class at global route, with the limits that each
class repairs (release 1.0 from its own flow and RTL):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - limits
   * - constants
     - 73
     - 0
     - none (tie nets are untouchable now)
   * - ``scan_en``
     - 1,506
     - 1,221 (1,214 of the tree)
     - fanout, capacitance, slew
   * - resets
     - 2,013
     - 1,392 (1,183 of the trees)
     - fanout, capacitance, slew
   * - SRAM outputs
     - 868
     - 7
     - capacitance
   * - write bus
     - 171
     - 153
     - slew, capacitance
   * - read returns
     - 1,225
     - 505
     - slew, capacitance
   * - enables
     - 607
     - 5
     - capacitance, slew
   * - the rest
     - 3,290
     - 1,039
     - slew, capacitance, fanout
   * - total
     - 9,753
     - 4,322
     -

The routed cell census (``make cell-census``) against release 1.0:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - tie cells
     - 3,283
     - 513
   * - registers, clock gates
     - 8,345, 28
     - 8,345, 137
   * - logic of synthesis
     - 27,741
     - 18,839
   * - design repair, fanout trees
     - 9,753, none
     - 1,925, 2,397
   * - hold buffers
     - 633
     - 2,019
   * - clock tree and trunk
     - 1,608
     - 2,052
   * - port and scan output buffers
     - 179
     - 183
   * - cells (all but fill and macros)
     - 51,572
     - 36,428
   * - cell area without fill and macros
     - 923,550 um2
     - 839,703 um2

No new limit violation appeared: the global route's limit report and the
sign-off electrical check (see the release record) find none. Two costs
remain. Hold buffers rose from 633 to 2,019, about half of them in front of
SRAM input pins. The registers that drive an SRAM's pins are now behind
gates, and their clock arrives up to 0.1 ns ahead of the mean of their
unit's registers, against which the SRAM clock's advance is tuned, so the
advance that those paths see is smaller. The old placement's buffers on
those nets also gave delay that hold cells give now. And the census still
estimates 469 of the remaining buffers in the rest class to lie on nets that
break no limit without them, nearly all on nets of 7 or 8 loads that repair
buffers for fanout with its slew margin. No option of the repair was found
that stops this without dropping the margin elsewhere.

A sign-off run of bench, size, placement, macros, slack, power and the
constraint checks on this layout passed at both levels (power 24.11 mW base,
25.08 mW raised). A first such run had stopped in power, IR and frozen,
because the shared ties' nets had their cells' names, which a Verilog module
cannot hold twice (``tie_lo_280``); the nets are now named apart
(``c142b76``). A run of the electrical, gate-level, equivalence, crossing and
clock checks then failed electrical alone, on six pins over the slew limit.
``route-07-long-wire-slew`` records that.
