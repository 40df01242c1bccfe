Azores-MV design review
=======================

Before design work started, the plan was reviewed against the requirements by
reviewers who had no part in it and who saw only the requirements and the
plan. Each finding below was shown with a failing case, and the plan was
changed as its fix says. DR-10 to DR-13 come from a second review of the plan
after the first layout. G-1 to G-7 come from a review of the clock-gating
plan for release 1.1 (section Clocks and resets, Clock gating), by a reviewer
who had no part in it and saw only the requirements and the plan. The last column names the testbench run or the flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A line of flow 4 is followed at once by a line of flow 3. Flow 4's
       luma and flow 3's chroma both live in accumulator SRAM 1. With a luma
       chain deeper than the chroma chain, both reach SRAM 1's read port in
       one cycle and one update is lost.
     - serious
     - Luma and chroma leave the filter with equal latency, so both accesses
       of a cycle belong to one line. An assertion flags two reads of one
       accumulator SRAM in a cycle.
     - bench run ``+test=sram_pairs``
   * - DR-2
     - Flow 5 shows buffer 1 while rows 0 to 29 of its next frame are in
       buffer 0. A core reset returns the buffer select to its default while
       the SRAMs keep their contents, so a torn tile is shown, and SRAM
       garbage after power-up.
     - serious
     - A tile-valid bit for each flow, cleared by the core reset and set at
       the first hand-over. Until then the tile is drawn in the background
       colour without reading the bank.
     - bench run ``+test=core_reset``
   * - DR-3
     - A read is in progress in the core when ``rst_reg_n`` pulses. The
       ``clk_reg`` side samples the stale acknowledge and completes the next
       request with the old data, one transfer behind from then on.
     - serious
     - The ``clk_reg`` side registers the request when it takes it, and after
       its reset takes no request until it sees the core side idle with its
       acknowledge low. Since DR-11 the abandoned access always finishes.
     - bench run ``+test=register_reset``
   * - DR-4
     - The core raises its acknowledge for a write and ``rst_core_n`` is
       asserted a few nanoseconds later. ``reg_ack`` rises while the core is in
       reset, and the write is lost to the register's default.
     - serious
     - ``rst_core_n`` is brought into ``clk_reg``, and while the core is in
       reset no acknowledge is taken, so the request stays pending and is
       served after the reset. DR-12 replaced the cleared synchronizer with a
       withdrawn request and a tag.
     - bench run ``+test=core_reset``
   * - DR-5
     - ``rst_core_n`` falls in the last 4.4 ns of a cycle, so ``in_ready``
       falls inside the receive engine's setup window and the two sides can
       disagree on whether the beat was taken.
     - minor
     - The link handshake flops and the skid buffers behind them take a copy
       of the reset that is asserted on a ``clk_core`` edge. DR-13 made that
       copy close the ports before the rest of the core is reset.
     - bench run ``+test=core_reset`` (reset at several phases of a cycle)
   * - DR-6
     - The tile SRAM's data hold is 1.05 ns at the slow corner. With its clock
       only 0.5 ns early, about 1,000 SRAM input pins miss hold by about
       0.27 ns and need 1,000 to 1,900 delay cells.
     - minor
     - SRAM clock branches 0.9 to 1.0 ns early at the slow corner (at least
       0.4 ns at the fast corner), and every bit-mask input tied high.
     - clock-tree stage report and ``make check-sram-advance`` (run
       ``route-03-signoff-electrical``: 0.948 to 0.975 ns slow, 0.411 to
       0.428 ns fast, no hold cell on SRAM pins after the tree)
   * - DR-7
     - A north-row bank's 64 return bits and an 80-wire write bus must change
       layer in a 40 um gap to reach Metal5 over the banks: 144 to 160 hops
       against 166 tracks.
     - minor
     - The write bus, request bus and read returns run in the central channel
       on Metal3 and Metal5. Metal5 over the banks carries only through
       traffic.
     - global route regions report and congestion map (run
       ``route-03-signoff-electrical``: channel Metal3 79%, Metal5 52%, gaps
       under 3%)
   * - DR-8
     - The block's static drop is judged from ideal feed points and may use
       the whole 3%, while the chip's TopMetal2 drop adds to it.
     - minor
     - The block gets 1.5% of each rail and the chip the rest, as the
       integration notes state, with feed points where the chip's TopMetal2
       straps cross the block.
     - sign-off IR-drop figure at the feed points of the integration notes
       (0.047% of each rail)
   * - DR-9
     - Two bank rows and a 550 um channel need 1.803 mm against a 1.8 mm
       core, and six columns with 40 um gaps need 4.907 mm against a 4.9 mm
       zone.
     - minor
     - The outline is derived from the macro sizes with their halos and the
       measured cell area.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - DR-10
     - An interlaced flow sends its 288 lines of field 0 and then 288 of
       field 1, with ``in_sof`` on the first line only, and ``FLOW_CTRL``
       selects both fields. Lines are counted from ``in_sof``, so the first
       field fills rows 0 to 26, the second rows 27 to 53, and the thumbnail
       shows the scene twice at half height.
     - serious
     - With both fields selected, a change of ``in_field`` starts a new frame,
       so each field makes a tile of its own from its own lines. The rule,
       the line counts and ``VINC`` for 576 lines are in the interface
       specification, section Frames and lines, and in the reference model.
     - bench run ``+test=fields``
   * - DR-11
     - ``rst_reg_n`` falls just before the ``clk_core`` edge at which the core
       samples the request register. If that register is cleared by the
       reset, the core takes a mixture of old and cleared address and data
       bits and writes another register.
     - serious
     - The request register has no reset and is loaded only when the link to
       the core is idle. The link is not reset by ``rst_reg_n``, so an access
       that was taken always finishes with its own address and data.
     - bench run ``+test=register_reset`` (reset at every sixteenth of a
       ``clk_reg`` cycle across the access)
   * - DR-12
     - A write is acknowledged and ``reg_req`` is still high when
       ``rst_core_n`` pulses. The core comes out of reset, sees the request
       still high and makes the write again, so the register does not hold
       its default after the reset.
     - serious
     - The link withdraws the request as soon as it takes the acknowledge,
       and ``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls. A core
       reset only raises again a request that was not yet acknowledged, with
       a new tag, and an acknowledge with the old tag is ignored.
     - bench run ``+test=core_reset``; both guarded branches of the link
       (an acknowledge during the flush, a stale tag) in ``make bench-link``,
       whose synchronizer model resolves a cycle late
   * - DR-13
     - ``rst_core_n`` falls between two edges while ``in_valid`` and
       ``in_ready`` are high. The logic behind the port enters reset at once,
       but ``in_ready`` falls only at the next edge, so a beat is accepted
       while that logic is in reset, and ``out_valid`` can go metastable
       because the flops that feed it are cleared between edges.
     - serious
     - Both resets are synchronized on assertion as well as on release. The
       ports close at the second edge and the logic behind them enters reset
       one cycle later, from a flop, so the timing of the reset is checked
       like any other path. An assertion checks that both ports are closed
       while the core is in reset.
     - bench run ``+test=core_reset`` and the assertion in ``azores_mv``;
       recovery and removal in sign-off timing
   * - G-1
     - After a core reset no valid bit is in flight, so a unit gate whose
       enable is the OR of the unit's valid bits and ``~rst_n`` closes at
       the edge that takes the first input beat, and the beat is lost. A
       compositor gated as a whole would never start its raster.
     - serious
     - A unit gate's enable is the OR of every load condition below it,
       the upstream registered valid included. Port stages and the raster
       generator never sit below a unit gate.
     - ``make trace-compare`` (every port, every cycle, all ten bench runs,
       against release 1.0's RTL); bench runs ``core_reset`` and
       ``backpressure``
   * - G-2
     - The plan gave the core's return data "the link's state" as its
       enable, a ``clk_reg`` signal into a ``clk_core`` gate, which can load
       part of a word and reload it after the read was served.
     - serious
     - Each ``reg_port`` gate takes the register's own load condition in
       its own domain, and no enable reads the other domain except through
       the second synchronizer stage.
     - sign-off ``crossings`` check; ``make trace-compare`` on
       ``register_reset`` and ``core_reset``; ``make bench-link``
   * - G-3
     - A gate below a unit gate, built as a plain sink of the outer tree,
       leaves its registers one gate level late (0.13 to 0.22 ns at the fast
       corner), beyond the 0.1 ns skew bound and the hold slack.
     - serious
     - The gate trees are built deepest level first, then the taps.
     - clock-tree stage report and sign-off ``clocks`` and ``slack``
       (hold at both corners)
   * - G-4
     - The input skid buffer's only load condition is the port handshake,
       so the rule that enables come from registers caps ``u_line_input``
       at about 84.5% gated.
     - minor
     - An enable may come from an input port within the input link's
       budget (6.4 ns at 90 MHz, less the gate's early clock).
     - sign-off ``slack`` (clock gate enables group, ``make worst-paths``)
       at each revision's period, down to +1.483 ns at 105 MHz in
       ``release-1.3``
   * - G-5
     - The census counts a unit gate's registers as gated even where they
       keep a hold multiplexer, so a unit can score 100% while held
       registers still clock on every busy cycle.
     - minor
     - The plan's results table gives, from the census's held and ungated
       counts, the registers that keep a multiplexer behind a gate apart
       from those gated by their own condition.
     - ``make cell-census``
   * - G-6
     - "Shallow logic", "wide compare" and the units that a unit gate
       covers were not defined, so the rules could not be checked.
     - minor
     - The plan names the units with a unit gate and bounds an enable at
       about six levels with 1.0 ns of setup slack at 90 MHz after
       placement.
     - placement stage report and sign-off ``slack`` of all three
       revisions
   * - G-7
     - The gates change every unit's RTL and the clock tree after the
       netlist freeze, so the base would no longer be signed off from the
       frozen netlist and the ECO's baseline and figures go stale.
     - serious
     - The RTL is frozen again for release 1.1 at the commit that completes
       the gates, both revisions are rebuilt from it, and the raised
       revision is reached by new ECO rounds with a new frozen start.
     - release runs ``release-1.1``, ``release-1.2`` and ``release-1.3``;
       the 105 MHz revision's ECO rounds start from the same frozen layout
