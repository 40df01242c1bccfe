eco-r105-rounds
===============

The 105 MHz revision is reached from the base revision's routed layout
(release 1.1's, unchanged since) in two timing ECO rounds, ``make eco-r105``
at commit ``3c5a3a9``. Each round timed the previous layout at 9.524 ns on
sign-off's extraction of it and aimed the setup repair at +0.10 ns with
sizing, pin swaps, buffers and clones. Each round's netlist was proved equal
to the RTL (``make eco-r105-equiv``), and each round had its own sign-off run
of timing, equivalence, RTL, frozen, placement, macros, bench, power, IR drop
and goals (``make signoff-r105-round ROUND=N``, into
``build/signoff/r105-round-N``). Both runs ended SIGNOFF PARTIAL with every
check that they ran passing. The layouts were built twice and came out the
same, DEF for DEF.

Rounds
------

Setup and hold are sign-off's, at the slow corner for setup and the worst of
both corners for hold. The counts are sign-off's frozen comparison against
the base layout, over all rounds so far. The round's own count of rerouted
nets (nets whose wires it destroyed) is given in brackets; sign-off counts
the nets whose wires differ from the start.

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS
     - setup TNS
     - hold WNS
     - added
     - removed
     - resized
     - moved
     - nets rerouted
     - share of 37,309
   * - base layout at 9.524 ns (round 1's timer)
     - -0.380 ns
     - -2.544 ns
     - +0.116 ns
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0%
   * - after round 1
     - +0.069 ns
     - 0
     - +0.117 ns
     - 0
     - 0
     - 26
     - 9
     - 59 (63)
     - 0.094%
   * - after round 2
     - +0.104 ns
     - 0
     - +0.117 ns
     - 0
     - 0
     - 29
     - 10
     - 66 (70)
     - 0.105%

The share against the 4% goal is (added + removed + resized + moved) over
the placed cells; a resized cell that had to move counts in both columns.
Round 1 resized 26 cells, 9 of which moved within their rows to fit, and
round 2 resized 3, one of which moved. No buffer or clone was needed, and
hold repair found no end under its 0.05 ns margin in either round.

Worst slack of each path group at sign-off's slow corner:

.. list-table::
   :header-rows: 1

   * - group
     - base at 9.524 ns (round 1's timer, both corners loaded)
     - round 1
     - round 2
   * - ``clk_core`` register to register
     - -0.380 ns
     - +0.069 ns
     - +0.104 ns
   * - tile SRAM read to capture
     - +0.253 ns
     - +0.254 ns
     - +0.254 ns
   * - scan ports
     - +0.226 ns (the worst input)
     - +0.208 ns
     - +0.208 ns
   * - accumulator read-modify-write
     - not listed
     - +0.614 ns
     - +0.614 ns
   * - reset recovery ``clk_core``
     - not listed
     - +1.077 ns
     - +1.077 ns
   * - output link
     - +0.260 ns (the worst output)
     - +1.754 ns
     - +1.754 ns
   * - input link
     - not listed
     - +2.943 ns
     - +2.943 ns

Groups above +0.5 ns were not listed by the round's timer. The ``clk_reg``
groups, the register port and the bounded crossings do not follow the
period and keep their base slack (+7.3 ns and more).

Round 1
-------

Round 1 read 29 failing ends and resized 26 cells, all upward, on the
``u_hfilter`` products, the ``u_line_input`` row paths and the read
multiplexer of ``u_reg_bank_west``. Before detailed routing it read +0.106
ns. Its worst ends before and after, on sign-off's extraction before and on
the round's own timer after global routing:

::

   u_hfilter.chroma_product[2][19]$_DFF_PP0_/D        11.956   12.336   -0.380 (VIOLATED)
   u_hfilter.chroma_product[2][18]$_DFF_PP0_/D        11.973   12.209   -0.236 (VIOLATED)
   u_reg_bank_west.rb_rdata[31]$_DFF_PP0_/D           11.963   12.118   -0.155 (VIOLATED)
   u_line_input.g_flow[9].held_luma_row[5]$_DFF_PP0_/D 11.955  12.095   -0.140 (VIOLATED)

   eco: round 1 after global route: 9.524 ns period, setup WNS 0.106 ns, TNS 0.000 ns, hold WNS 0.116 ns
   eco: round 1 changes: 0 added, 0 removed, 26 resized, 9 moved, 63 nets rerouted

Sign-off read the routed round at +0.069 ns, 37 ps under the round's
estimate, on the same ``rb_rdata`` ends: their rerouted nets came out longer
than their global routes.

Round 2
-------

Round 2 started from round 1's layout on sign-off's extraction of it, with
the same aim and moves. It resized 3 cells on the ``rb_rdata`` paths and
read +0.103 ns before detailed routing; sign-off read +0.104 ns.

::

   u_reg_bank_west.rb_rdata[31]$_DFF_PP0_/D           11.963   11.894    0.069 (MET)
   u_reg_bank_west.rb_rdata[13]$_DFF_PP0_/D           11.963   11.893    0.069 (MET)
   u_line_input.g_flow[9].held_luma_row[5]$_DFF_PP0_/D 11.982  11.888    0.093 (MET)

   eco: round 2 after global route: 9.524 ns period, setup WNS 0.103 ns, TNS 0.000 ns, hold WNS 0.116 ns
   eco: round 2 changes: 0 added, 0 removed, 3 resized, 1 moved, 7 nets rerouted

What changed
------------

Every change is an upsizing to the next drive or two of the same function:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cells
   * - ``sg13g2_inv_1``
     - ``sg13g2_inv_2``
     - 16
   * - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 3, 1
   * - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
     - 3
   * - ``sg13g2_nor2b_1``
     - ``sg13g2_nor2b_2``
     - 2
   * - ``sg13g2_and2_1``, ``and4_1``, ``nor2_1``, ``a21oi_1``
     - the ``_2`` size
     - 1 each

The three registers are the launching registers of the three paths
(``stage1_chroma_phase``, ``head_beat`` and ``bus_addr``). They stay on
their clock nets with the same names, and the frozen check keeps the clock
tree, but their larger clock pins move the mean clock arrival of their
units by under a picosecond: the SRAM clock advance of
``u_vaccum.g_acc[0]`` reads 0.411 ns at the fast corner against 0.412 ns
in the base. ``make check-sram-advance`` passes on each round's report (15
of 15, 0.948 to 0.990 ns slow, 0.411 to 0.437 ns fast). The scan shift
simulation (9 chains) and the four-state reset check (12 outputs) pass on
both rounds' netlists.

Cost
----

``make eco-r105`` rebuilt both rounds, the GDS and the start database in
6.5 minutes on an otherwise idle machine. Most of a round is sign-off's
extraction of its start (about two minutes) and the router's reading,
extraction and writing of the whole layout, while the repair and the routing
of the changed nets took seconds. Each equivalence proof took about a minute
and each round's sign-off run 12 to 15 minutes. Both rounds left 0 router
DRC violations and 0 antenna violations. Workload power at 105 MHz was 28.87
mW after either round, and the worst IR drop 0.059%.

Not covered here
----------------

The round runs left out DRC, LVS, routing, antennas, coverage, mutants,
gate-level simulation, crossings and structure; the whole run of the last
round's layout in the release run covers them. The flow's own extraction
reads the final layout at +0.199 ns, 0.095 ns more than sign-off.
