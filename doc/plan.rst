Azores-MV design plan
=====================

Azores-MV is the multiviewer downscaler-compositor of the broadcast monitoring
chip. It filters each received SD line horizontally, weights it into its flow's
two open output rows, rounds complete rows to 8-bit 4:2:0 and stores them as a
96x54 tile in the flow's own SRAM bank. The compositor reads the twelve banks
in raster order and sends a 4x3 mosaic to the thumbnail encoder. What the
ports and registers do is specified in the Azores-MV interface specification.
This plan gives the units, their pipelines and internal interfaces, the
memories, clocks and resets, scan, and the floorplan with its power grid.

The RTL was frozen at commit ``a6f4830``, and the outline in section Floorplan
is derived from it. A later RTL change needs a reason from a report, a review
or a failing test. The second review of the plan (DR-10 to DR-13 in the
design review) changed the resets, the register link and the field rule in
commits ``85bb20b`` and ``fd395f6``, which left the outline as it was.

The block is one flat level, ``azores_mv``. There is no hardened partition, so
sign-off times the whole block in one flat run and no separate flat-timing
step exists.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - module
     - zone
     - function
   * - ``line_input``
     - west
     - input skid buffer, burst checks, per-flow frame state, line descriptor
   * - ``hfilter``
     - west
     - ``LUMA_TAPS`` luma taps and 3 chroma taps, 8 phases, one luma and one
       chroma value per cycle at most
   * - ``vaccum``
     - west
     - read-modify-write of the three accumulator SRAMs, same-address bypass,
       row retirement
   * - ``tile_writer``
     - west
     - rounding, packing into 64-bit words, write queue, buffer hand-over
   * - ``bank_slice`` (x12)
     - banks
     - read-over-write arbiter, tile SRAM, read-data capture register
   * - ``compositor``
     - east
     - raster generator, bank reads, 4:2:0 to 4:2:2, overlays, output skid
       buffer
   * - ``reg_port``
     - east
     - four-phase handshake, ``clk_reg`` to ``clk_core`` crossing, internal
       register bus
   * - ``reg_bank_west``
     - west
     - ``ID``, ``STATUS``, scale settings, ``FLOW_CTRL``, ``VINC``,
       coefficients
   * - ``reg_bank_east``
     - east
     - ``TILE``, colours, ``OVERLAY``, ``FLOW_STATUS``

Wrappers stand between the units and every SRAM, clock gate and synchronizer:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``acc_sram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, port A reads, port B writes, BIST
       inputs inactive, ``*_DLY`` and bit masks tied high
   * - ``tile_sram``
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``, BIST inputs inactive, ``A_DLY``
       and bit mask tied high
   * - ``clk_gate``
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``sync_2ff``
     - two-flop synchronizer
   * - ``reset_sync``
     - asynchronous assertion, release through two flops, bypass in
       ``scan_mode``

Instance names
~~~~~~~~~~~~~~

The floorplan finds macros and units by these names, so keep them:

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``u_line_input``, ``u_hfilter``, ``u_vaccum``, ``u_tile_writer``
     - west datapath
   * - ``u_vaccum.g_acc[k].u_acc_sram.u_macro``
     - accumulator SRAM k (0 to 2)
   * - ``g_bank[b].u_bank_slice``
     - bank slice b (0 to 11)
   * - ``g_bank[b].u_bank_slice.u_tile_sram.u_macro``
     - tile SRAM of flow b
   * - ``u_compositor``, ``u_reg_port``
     - east zone
   * - ``u_reg_bank_west``, ``u_reg_bank_east``
     - register banks

Pipeline and internal interfaces
--------------------------------

All units but the ``clk_reg`` half of ``reg_port`` run on ``clk_core``.

Line descriptor
~~~~~~~~~~~~~~~

``line_input`` keeps each flow's frame state and decides, at the first beat of
each burst, whether the line is used. For a used line it advances the flow's
phases and row counts at once, because they depend only on ``VINC`` and not on
the pixels. The result is a descriptor that travels with the line through the
filter to the accumulator and the tile writer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - field
     - bits
     - meaning
   * - ``flow``
     - 4
     - flow ID 0 to 11
   * - ``buffer``
     - 1
     - tile buffer that the frame is written into
   * - ``first``
     - 1
     - first used line of the frame, so the current rows read as 0
   * - ``luma_use``, ``chroma_use``
     - 1 each
     - the component still takes lines
   * - ``luma_close``, ``chroma_close``
     - 1 each
     - the line completes the current row
   * - ``luma_w0``, ``luma_w1``, ``chroma_w0``, ``chroma_w1``
     - 9 each
     - weights for the current and the next row, in 1/256
   * - ``luma_slot``, ``chroma_slot``
     - 1 each
     - half of the accumulator word that holds the current row
   * - ``luma_row``
     - 6
     - current luma row, 0 to 53
   * - ``chroma_row``
     - 5
     - current chroma row, 0 to 26
   * - ``done``
     - 1
     - the tile is complete after this line

The current row's slot flips each time a row is completed. A line that
completes a row writes the next row's slot as its own contribution alone,
without adding the old value, so a slot never needs clearing and a row is 0
before its first line. The first used line of a frame also reads its current
slot as 0.

Link between the units
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - interface
     - signals and rules
   * - ``line_input`` to ``hfilter``
     - valid/ready beats of used lines only: 40-bit data, ``first`` and
       ``last`` (last beat used, at ``in_eol`` or at ``LINE_BEATS``) and the
       descriptor with ``first``
   * - ``hfilter`` to ``vaccum``
     - one output a cycle at most, no back-pressure: valid, x (7 bits),
       10-bit luma, 10-bit chroma, and the line's descriptor. Outputs come in
       order x = 0 to 95 for every line.
   * - ``vaccum`` to ``tile_writer``
     - complete row values, 16 bits, one luma and one chroma a cycle at most,
       each with flow, buffer, row and x; a tile-done pulse with flow and
       buffer after the last value of the tile
   * - ``tile_writer`` to ``bank_slice``
     - write bus, one word a cycle: valid, bank (4 bits), address (11 bits),
       data (64 bits), registered at both ends
   * - ``compositor`` to ``bank_slice``
     - read request bus, one read a cycle: valid, bank, address, registered at
       both ends. Reads of one bank are never in consecutive cycles.
   * - ``bank_slice`` to ``compositor``
     - 64-bit read data from the capture register of each bank, registered
       again at the compositor
   * - ``tile_writer`` and ``compositor``
     - ``tile_ready`` and ``ready_buffer`` for each flow to the east,
       ``shown_buffer`` for each flow back to the west, all levels
   * - ``reg_port`` to the banks
     - internal register bus: request pulse with write, address and data,
       answered by an acknowledge pulse and read data from the bank that owns
       the address (west: 0x000 to 0x03F and 0x100 to 0x1FF, east: the rest)

Accumulator
~~~~~~~~~~~

Luma of flow f lives in accumulator SRAM f mod 3 and its chroma in SRAM
(f + 1) mod 3, at address {component, f div 3, x} (1 + 2 + 7 bits), so luma
and chroma of one output never share an SRAM. A word holds the two open rows
of one position, slot 0 in bits 15 to 0 and slot 1 in bits 31 to 16. The
read-modify-write takes four edges:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - address register drives port A
   * - 1
     - the SRAM samples the read
   * - 2
     - the capture register at the SRAM pins takes the word
   * - 3
     - bypass multiplexer and two 16-bit adders into the write register
   * - 4
     - port B samples the write

The add is one cycle after the captured read. A read that meets an address
being written, or written in the last two cycles, takes the word from the
bypass instead of the SRAM. An assertion checks that no accumulator SRAM gets
two reads in one cycle.

Raster read
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - the compositor's request register launches bank and address
   * - 1
     - the bank's arbiter register drives the SRAM pins
   * - 2
     - the SRAM samples the address
   * - 3
     - the capture register at the bank takes the data
   * - 4
     - the return register at the compositor takes the data after the long
       wire
   * - 5
     - byte select and 4:2:0 to 4:2:2
   * - 6
     - overlay blend
   * - 7
     - output register drives ``out_data``

Each tile line needs 12 luma and 12 chroma words for its 48 output words. The
compositor requests luma word k and chroma word k two cycles apart, and word
k + 1 four cycles after word k, so a bank is read at most every other cycle
and a waiting write is served in the cycle between.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - raised
     - notes
   * - ``clk_core``
     - 86.5 MHz (11.561 ns)
     - 90 MHz (11.111 ns)
     - every unit but the register handshake
   * - ``clk_reg``
     - 50 MHz (20 ns)
     - 50 MHz
     - asynchronous to ``clk_core``
   * - shift
     - 25 MHz (40 ns) on both
     - same
     - ``shift`` mode only

Each reset passes a ``reset_sync`` in every domain that it reaches. Two flops
with an asynchronous clear catch the reset, however short, and release it on
the second edge. Two plain flops then synchronize the caught reset again, so
that it also takes effect on a clock edge, and a last flop delays it by one
cycle. The synchronized reset (``close_n``) clears the flops that drive
``in_ready`` and ``out_valid`` and the skid buffers behind them, and the
delayed one (``rst_n``) clears everything else. The stream ports therefore
close one cycle before the logic behind them enters reset and open on the edge
at which it leaves reset. Both resets reach every register from a flop, so
recovery and removal are timed like any other path, and no register can see
its neighbours change between two edges. An assertion in the top checks that
``in_ready`` and ``out_valid`` are low in every cycle in which ``rst_n`` is
low. ``scan_mode`` bypasses every ``reset_sync``.

``reg_port`` has three parts. The processor side (``port_state``, ``reg_ack``
and ``reg_rdata``) is reset by the register-domain reset. The link to the core
(``link_state``, the request level, its tag and the request register) is not,
so an access that was taken always finishes in the core. Its request register
has no reset at all. The link sees the core reset through its own
``reset_sync`` in ``clk_reg``, as a level that changes on ``clk_reg`` edges.
While the core is in reset, it withdraws the request and waits until the
returned acknowledge has stayed low for three cycles. It then raises a request
that was not yet acknowledged again, with its one-bit tag inverted. The core
returns the tag of the request that it served with its acknowledge, and the
link takes an acknowledge only when that tag matches, so an acknowledge from
before a core reset can never complete a later request. The core side
(``core_state``) serves each request exactly once and holds its return data
and tag, which have no reset, until it serves the next. The request level
crosses to ``clk_core`` and the acknowledge level back through a ``sync_2ff``
each. The request register, the tag and the return data are taken only while
the synchronized level that qualifies them is high.

Clock gating
~~~~~~~~~~~~

Every unit gates its clock wherever registers hold their value, because
the requirements ask for clock gating throughout and the registers' clock
pins take most of the clock tree's power. Synthesis infers no gate, so each
gate is a ``clk_gate`` instance in the RTL. The rules are:

- A group of registers of 8 bits or more that loads under one condition is
  clocked through a gate whose enable is exactly that condition, in the
  group's own clock domain. The group then loads on every edge of its gated
  clock, and its hold multiplexer is removed. A register whose condition is
  narrower than its gate's enable keeps its multiplexer.
- A unit whose pipeline idles between lines, rows or frames (``hfilter``,
  ``vaccum``, ``tile_writer`` and the compositor's pixel pipeline) is gated
  as a whole. The enable of such a gate is the OR of every load condition of
  the registers below it: the unit's own valid bits, the upstream unit's
  registered valid, any start or run state, and ``~rst_n``. Group gates
  inside such a unit hang below its gate.
- The stages that take a port (the input skid buffer and ``in_ready``, the
  output skid buffer and ``out_valid``) and anything that starts work on its
  own (the raster generator) never sit below a unit gate. Their groups get
  gates of their own.
- Registers that load in every cycle, groups under 8 bits, the flops of
  every ``sync_2ff`` and ``reset_sync``, and the flops that compute a gate's
  enable stay on the free-running clock. A group of 8 bits or more is gated
  even inside a unit gate.
- An enable comes from registers or from input ports, through at most
  about six levels of logic, and must keep 1.0 ns of setup slack at 90 MHz
  after placement. It never comes from SRAM read data or from a
  synchronizer's first stage. An enable from ``in_valid`` has the input
  link's budget (11.111 - 4.4 - 0.333 = 6.4 ns at 90 MHz, less the gate's
  early clock).
- Every gate takes ``scan_en`` on its test enable, so all gates pass the
  clock in scan shift and every flop shifts. In capture the gates work as in
  the functional mode.

In ``reg_port``, the request register and the processor's read data are
gated on ``clk_reg`` and the core's return data on ``clk_core``. Each gate's
enable is the load condition that the register had before, in its own
domain: the request register loads when the link takes a new request, the
read data when the processor side takes an acknowledge, and the return data
when the core side serves a request. No enable reads a signal of the other
domain other than through the second stage of its ``sync_2ff``. The two
``sync_2ff``, the request level and its tag, the acknowledge and both state
machines stay on the free clocks, because a crossing must go on resolving
while its side is idle.

The SRAM clocks are not gated. Each SRAM branch leaves its tap's pad chain at
the point that gives the advance of 0.9 to 1.0 ns (see Clock tree), and a
gate in the branch would add its own delay and spread to that window. On an
edge with its enable pins low the macro's clock pin draws no power in the
kit's Liberty views (the rows with ``A_MEN`` low read 0 to 2.4, against 92 to
129 with an access), so only the branch buffers toggle.

The latch-based gate passes the clock's rising edge only while its enable
was high before that edge, so an enable path is timed like any other
register input, but to the gate's clock pin. The gate sits above the tree
below it, and its clock arrives about 0.3 to 0.5 ns ahead of its registers
at the slow corner, which that path loses. The placer puts each gate by its
registers. The tree builder builds the trees below the gates first, deepest
gate first, so that a gate's tree is built knowing the trees of the gates
below it, then the trees below the taps, which therefore allow for the
gates' delay.

This is a change of the RTL after its freeze, made for the requirements'
clock gating throughout. The RTL is frozen again for release 1.1 at the
commit that completes the gates, both revisions are rebuilt from it, and the
base is signed off from its netlist. The raised revision is reached again by
ECO rounds on that base layout.

The table gives each unit's share as ``make cell-census`` counted it on the
routed layout of release 1.0 (run ``route-04-reset-rework``). A register
counts as able to hold (held) when its D input equals its Q under some
condition of its input cone, which is the form that ``if (enable) q <= d``
takes after synthesis. Release 1.1 aims at 90% of the held registers behind
a gate in every unit. A register counts as gated when a gate clocks it, whether its own group's gate or a unit gate only, and the census reports held registers that still keep a multiplexer behind a gate apart.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - held, no gate
     - share of held registers gated
   * - ``u_line_input``
     - 612
     - 0
     - 579
     - 0%
   * - ``u_hfilter``
     - 867
     - 867
     - 0
     - 100%
   * - ``u_vaccum``
     - 644
     - 644
     - 0
     - 100%
   * - ``u_tile_writer``
     - 401
     - 0
     - 356
     - 0%
   * - each of the 12 bank slices
     - 218
     - 64
     - 151
     - 29.8%
   * - ``u_compositor``
     - 1,892
     - 768
     - 969
     - 44.2%
   * - ``u_reg_port``
     - 166
     - 0
     - 148
     - 0%
   * - ``u_reg_bank_west``
     - 916
     - 845
     - 19
     - 97.8%
   * - ``u_reg_bank_east``
     - 226
     - 157
     - 8
     - 95.2%
   * - ``u_core_reset``
     - 5
     - 0
     - 0
     - none to gate
   * - total
     - 8,345
     - 4,049
     - 3,891
     - 51.0%

Inside ``u_hfilter``, 682 registers also keep a hold multiplexer behind the
unit's gate.

The same census found cells that serve little in release 1.0's layout. One
tie cell held each of the 2,202 SRAM BIST pins, because design repair split
the ties, 73 repair buffers carried a tie's constant to 91 pins, and 1,539
repair repeaters fed exactly one other repair repeater (974 of them inverter
pairs). Section Memories gives the tie grouping that replaces them, and
section Floorplan the placement that no longer keeps its own buffers.

Clock gating results
~~~~~~~~~~~~~~~~~~~~

The gated RTL has 137 gates, 44 of them below a unit gate. The table gives
each unit's figures as ``make cell-census`` counted them on the routed layout
of release 1.3 (run ``release-1.3``), and the last column as it counted them
on release 1.1's. The share is that of the registers able to hold that a
gate clocks. The last column counts registers behind a gate that still keep
a multiplexer of their own.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gates
     - behind a gate
     - held, no gate
     - share of held registers gated
     - behind a gate, with a multiplexer
   * - ``u_line_input``
     - 612
     - 17
     - 592
     - 3
     - 99.5%
     - 15
   * - ``u_hfilter``
     - 867
     - 14
     - 867
     - 0
     - 100%
     - 14
   * - ``u_vaccum``
     - 644
     - 1
     - 644
     - 0
     - 100%
     - 0
   * - ``u_tile_writer``
     - 401
     - 18
     - 365
     - 24
     - 93.8%
     - 10
   * - each of the 12 bank slices
     - 218
     - 4
     - 214
     - 1
     - 99.5%
     - 0
   * - ``u_compositor``
     - 1,892
     - 31
     - 1,715
     - 23
     - 98.7%
     - 43
   * - ``u_reg_port``
     - 166
     - 4
     - 136
     - 12
     - 91.9%
     - 0
   * - ``u_reg_bank_west``
     - 916
     - 2
     - 877
     - 5
     - 99.4%
     - 845
   * - ``u_reg_bank_east``
     - 226
     - 2
     - 189
     - 0
     - 100%
     - 157
   * - ``u_core_reset``
     - 5
     - 0
     - 0
     - 0
     - none to gate
     - 0
   * - total
     - 8,345
     - 137
     - 7,953
     - 79
     - 99.0%
     - 1,084

The registers left ungated are the handshake and valid flops that load in
every cycle, the state machines and levels of the register link, the
synchronizers and ``reset_sync`` flops, and groups under 8 bits (the per-flow
``tile_ready`` and ``ready_buffer`` bits of the tile writer, the
compositor's group and skid pointers). The register banks keep each
register's own address check behind their settings gate, which opens only
for a register write, so those 1,002 registers are clocked on writes alone
and take no gate of their own.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 46

   * - memory
     - macro
     - count
     - use
   * - accumulator
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 3
     - the two open rows of 16-bit accumulators of each flow, 768 of 1024
       words used
   * - tile bank
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 12
     - two buffers of one 96x54 tile of one flow, 972 of 1024 words used in
       each buffer

The accumulator address is {component, f div 3, x}. Luma (component 0) of
flow f is in SRAM f mod 3 and its chroma (component 1) in SRAM (f + 1) mod 3,
so every SRAM holds the luma of four flows and the chroma of four others. The
tile bank address is {buffer, word}, with luma rows at 12 r + k and chroma
rows at 648 + 12 r + k.

The two-port macro has no conflict handling, and its read data appears after
the clock edge that samples the address. Every ``*_DLY`` pin is tied to 1, as
the kit's datasheet requires, and every bit-mask input is tied high, so that
only address, data and control pins need hold repair. The BIST inputs are tied
inactive.

Each tie cell holds up to 8 constant pins of one SRAM, all within 45 um of
the first along the pin edge. A tie cell has no timing arc, so no slew limit
applies to its net. Its capacitance limit is the library default of 0.3 pF,
and eight SRAM inputs of about 4 fF each leave room for over a millimetre of
wire, so the fanout limit of 8 binds. The span is four bit slices of the tile
SRAM (4 x 11.24 um). Each slice has two pins held low (``A_BIST_DIN``,
``A_BIST_BM``) and one held high (``A_BM``), so a low tie takes the 8 BIST
pins of four slices over 39.3 um, and a high tie up to five mask pins over
45 um. The 16 BIST address and control pins in the middle of the edge fill
two low ties. On the accumulator SRAM, whose slice is 17.68 um wide, low ties
take 8 pins within 30 um and high ties 4 to 6 mask and delay pins. Each tie
stands in the first row in front of its pins, so its net is one stub per pin
plus at most 45 um along the row. The register and gate pins held constant
share ties by the same rule. This gives 32 ties per tile SRAM and 36 per
accumulator SRAM. The tie nets are marked so that no repair splits them or
puts a repeater on them.

The tile SRAM's clock-to-output is 9.0 ns at the slow corner (9.45 ns with 5%
OCV). At 90 MHz (11.111 ns) this leaves about 1.1 ns for the wire to the
capture register, its setup and the clock skew, so the capture register sits
at each bank's output pins and the long return wire gets its own cycle. The
accumulator SRAM's 7.41 ns (7.78 ns derated) is captured the same way.

The accumulator's same-address bypass covers a read that meets a word written
in the last three cycles. With 96 outputs to every line and one output a cycle
at most, one word of a flow comes back only 96 or more cycles later, so the
bypass never selects the forwarded word in traffic that the interface allows.
It is kept because the macro gives no guarantee for such a read, and the mutants
inside it cannot be caught by any test (see Testbench).
Reference model
---------------

The reference model in ``model/azores_mv_model.py`` computes every tile and mosaic word bit-exactly from the rules of the Azores-MV interface specification. It is plain Python 3.11 with the standard library only, and the testbench builds its expected data with it. The model knows no cycles, so it never drops a frame because a tile is still waiting to be shown. It fills every frame and records every tile that completes. A frame that the block drops is one whose tile never appears. The testbench therefore accepts a shown tile when it equals one of the model's tiles of that flow, in non-decreasing frame order.

The model also settles a few points that the specification leaves open. ``LINE_BEATS`` = 0 counts as 1 in the length checks as well as in the filter. The alarm and border overlays also apply to positions that show the background. The frame index counts the bursts that start a frame (an ``in_sof``, or a field change while both fields are used), from construction on and across core resets. ``SHOWN_BUFFER`` reads 0 after a reset and flips at each hand-over. The model's ``FRAME_CUT``, ``LONG_LINE`` and ``SHORT_LINE`` match the block only while the block drops no frame, because the block neither checks the lines of a dropped frame nor cuts it.

``python3 model/check_model.py`` runs the model's self-check: twelve hand-worked cases (register map, flat grey, linear ramp, row split, rounding and saturation, edge clamps, short and long lines, chroma interleave, overlay blend, odd border width, frames). It prints one line for each case and exits with 1 on any mismatch.

Testbench
---------

The self-checking testbench ``tb/azores_mv_tb.sv`` drives the block from
scripts that ``tests/gen_cases.py`` writes into ``tests/cases/`` with the
reference model. Every shown tile is compared word by word with the complete
tiles that the model made for its flow, and whole mosaic frames are compared
where the model gives them. Monitors check both links, the register handshake
and clock-edge timing in every run. You select a run with ``+test=NAME``. Run
``python3 tests/gen_cases.py`` after you change the model, a case or
``LUMA_TAPS``. ``python3 tests/gen_cases.py --check`` fails when a committed
case differs from the generator's output.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - checks
     - review finding
   * - ``workload``
     - Twelve flows interleaved at full rate with sharpening filters.
       ``in_ready`` stays high, and every flow's tile is shown. Prints
       ``FIGURE in_px_per_cycle``. It is also the power workload.
     -
   * - ``core_reset``
     - Core resets at every sixteenth of a ``clk_core`` cycle with both links
       busy, pulses shorter than a cycle, and resets in mid-burst. Accesses
       meet the reset in flight, a few cycles before their acknowledge,
       raised while it is asserted, and acknowledged with ``reg_req`` still
       high. Beats are counted on both links, and the background is shown
       until each flow's first tile after the reset. At the end a 1 ns pulse
       is stepped in 1/64 of a ``clk_reg`` cycle across the acknowledge of a
       write and of a read in turn, from five cycles before the acknowledge
       of a plain write until a pulse comes after ``reg_ack`` has fallen (450
       pulses). An access acknowledged before the core reset ends must have
       been made before it, so the write is undone and the read returns the
       old value. Any other access must have been made after it. ``reg_ack``
       must rise once for each access.
     - DR-2, DR-4, DR-5, DR-12, DR-13
   * - ``register_reset``
     - Register-domain resets with a read or a write in flight, one to five
       cycles before an acknowledge, and swept over a write in sixteenths of
       a cycle from the rise of ``reg_req`` until a reset comes after
       ``reg_ack`` has fallen, so the window follows the access's own timing.
       The address and data on the port change as the reset falls.
       ``reg_req`` stays low until the reset has ended, and the access raised
       in the first cycle after that must be served normally. In test mode,
       pulses on both reset ports change no register, stop no access and do
       not interrupt the video.
     - DR-3, DR-11
   * - ``sram_pairs``
     - Every ordered pair of flows back to back, so that luma and chroma of
       neighbouring lines meet at one accumulator SRAM.
     - DR-1
   * - ``malformed``
     - Bad flow IDs, long, short and joined lines, missing and repeated
       ``in_sof``, ``LINE_BEATS`` of 0, a one-beat line behind a full line,
       field selection and a disabled flow. ``STATUS`` and the tiles are
       checked.
     -
   * - ``backpressure``
     - Random and long ``out_ready`` stalls with words held unchanged. A
       tile's last line is filtered at a step of 4.0 with the input idle
       after it.
     -
   * - ``register_map``
     - Defaults of all 1024 addresses, ``STATUS`` set and clear, two data
       patterns written to every register and read back, one more write to
       each bank and every register read again, defaults after a core reset,
       registers kept through a register-domain reset.
     -
   * - ``handover``
     - Frames faster than mosaic frames, with dropped frames and no torn
       tile. Frames start while the flows show different buffers, and two
       positions that show one flow show the same tile. ``SHOWN_BUFFER`` is
       checked against the hand-overs that the mosaic showed.
     - DR-2
   * - ``overlays``
     - Borders of odd and even width, alarm and border blends with alphas
       at and above 16, and the background colour, compared with two mosaic
       frames of the model.
     -
   * - ``fields``
     - Interlaced flows with ``FIELD`` at 0, 1, 2 and 3. The second field
       is sent once the first field's tile is shown. With 2 or 3 each field
       fills a tile of its own and the two tiles are shown in turn, which
       ``SHOWN_BUFFER`` confirms. A field change while the first
       field's tile is still filling abandons that tile.
     - DR-10

Every run checks the edge counts of both resets at the ports. The stream
ports must be closed from the second ``clk_core`` edge after ``rst_core_n``
falls until ``in_ready`` rises at the fifth after it rises, and ``reg_ack``
must be low from the third ``clk_reg`` edge after ``rst_reg_n`` falls.

The file ``tb/vaccum_bypass_check.sv`` binds an assertion to the
accumulator. At every ``clk_core`` edge out of reset at which the add stage
holds a luma or a chroma read, that component's bypass must select nothing.
The bypass registers also load in idle cycles, where a stale position often
matches, so they are checked only with a read. The sign-off command builds the
bench without this file, because its design check refuses a bench that reaches
inside ``dut``, so ``make bench-bypass`` runs every bench run in the simulator
with the file bound in, in CI. In the ``workload`` run it checked 124,453
edges, 72,192 of them with a read at the add stage, and no read took the
bypass in any run. ``make bench-bypass-selftest`` shows the assertion firing
on a copy of the RTL whose luma bypass matches every position.

``verif/port_trace.sv`` binds a monitor to the block's ports that writes
every port's value at each ``clk_core`` and ``clk_reg`` edge. ``make
trace-compare`` runs all ten bench runs with it on the RTL and on the RTL of
release 1.0 (commit ``66310df``) and requires the traces to be equal line for
line. It holds any change that must not touch the ports' cycle behaviour,
such as the clock gates of release 1.1, to that rule, which the bench alone
does not check. ``make trace-compare-selftest`` shows it failing on a copy of
the compositor whose output words have their lowest bit inverted, which the
``register_map`` run does not notice.

The power-up reset is applied twice. With every flop starting at 0 in a
two-state simulation, the synchronized reset only falls at its second
assertion, and flops behind clock gates need that edge.

Known weaknesses of the testbench:

- Four of the thirty mutants of the sign-off draw survive. Three are in the
  accumulator's same-address bypass and the registers that feed it
  (``chroma_word_3`` without its reset, bit 0 of ``flow_3`` stuck at 0 in
  ``match``, bit 5 of ``x_4`` inverted). The bypass check confirms in every
  bench run that legal traffic never selects the bypass (see Memories).
  Eight runs on copies of the RTL with either of the two ``match`` mutants
  found no read that took the bypass, because their false matches never
  meet a read either. The fourth is in the line input's per-flow state,
  which the clock gates moved into a generate block: ``held_buffer`` of
  flow 10 without its reset. A flow's first frame update after a reset is
  always a new frame, which takes the buffer from the shown buffer, so that
  reset value never reaches an output. ``tb/pending`` lists it, since the
  testbench is locked for release 1.1.
- No bench run takes the register link's branch for an acknowledge seen
  while it flushes after a core reset, or its stale-tag branch
  (``LINK_CHECK`` to ``LINK_STALE``), because in a zero-delay simulation the
  core is reset at the third ``clk_core`` edge after ``rst_core_n`` falls,
  before the link withdraws the request at the third ``clk_reg`` edge, and
  no acknowledge from before the reset is left. ``make bench-link`` covers
  them outside the sign-off bench. It replaces the link's two ``sync_2ff``
  with a model whose first stage keeps its old value on about half of the
  edges after an input change, from a core reset until 16 ``clk_reg`` edges
  after it, binds a monitor into ``reg_port`` that checks every access
  against the interface specification, and runs every bench run with them.
  Each of its three ``core_reset`` seeds takes both branches (1 to 5 stale
  tags and 58 to 66 flush acknowledges a run), and the copy of ``reg_port``
  without the tag comparison fails it, because the access is then made a
  third time after ``reg_ack``. The late rule is generous against silicon,
  and the other bench runs have no core reset that meets an access. With
  late resolution everywhere, the bench's own ``core_reset`` stimulus check
  fails, because it times a reset from the previous access's latency, so
  the late window covers the core resets only.
- Neither the ``core_reset`` nor the ``register_reset`` run of the sign-off
  bench places a register reset just after the end of a core reset that met
  an access. ``make bench-reg-reset`` runs ``verif/reg_reset_tb.sv``, a bench
  of the block's ports, for it at each rated ``clk_core`` period. In each of
  48 trials a write is taken while the core enters reset, ``rst_core_n``
  rises 0.3 to 1.5 ns after a ``clk_reg`` edge, ``rst_reg_n`` falls 0.4 to
  2.0 ns after the end of the core reset and abandons the write, and the next
  write is raised in the first cycle after the register reset ends. Both
  registers are then read back through the port. The bench fails unless both
  writes land in every trial and at least one trial showed the second request
  first at the edge where the link raises the abandoned write again. Its
  selftest runs it on a copy of ``reg_port`` whose take does not wait for the
  access that the link still has to raise, and that copy must fail it.
- A core reset can make the withdrawn access a second time, as above, before
  the link makes it again. The testbench sees only the register's value, so
  it cannot tell an access made twice from one made once. The interface
  specification, section Resets, states the case, and a write of ones to
  ``STATUS`` made twice can clear a flag set between the two. Removing the
  double access is a candidate for a later RTL change.
- The sign-off command's coverage build fails when the simulator's C++ for
  one of the bench's processes passes about 200,000 bytes, because it moves
  the excess into a file of its own without the declarations that it needs.
  The two sweeps therefore run in processes of their own, and the main
  process stays under that size (188,721 bytes in the coverage build).
- The sweep of ``register_reset`` expects an abandoned write to land once a
  ``clk_reg`` edge has seen ``reg_req``. That holds only while the core side
  is idle, so the sweep waits 18 ``clk_core`` cycles before each request.
- Only the ``handover`` run writes a bank that is being shown and checks the
  new tile afterwards, so it alone would catch a tile write lost behind a
  raster read.
- The shown-buffer check of ``handover`` covers flows 4 to 7 only.
- Border widths 0 and 7 and coefficient changes while a line is being
  filtered are not tested.

Floorplan
---------

The die is 7898.88 x 1840.86 um around a core of 7879.68 x 1825.74 um (4.3:1).
The core sits 9.60 um (x) and 7.56 um (y) inside the die, so that it lies on
the 0.48 um site grid and the 0.42 um track grid. The outline was derived from
the synthesized cell area of ``synth-01-four-taps``, the frozen RTL.

Both SRAMs have every signal pin on the bottom edge of their LEF (Metal2,
y = 0), and their supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are upright
Metal4 stripes. In R0 the pins face south and in MX they face north.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - orientation
   * - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 784.48 x 626.70
     - 12
     - north row R0, south row MX
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 3
     - MX

Each macro has a keep-out of 20 um to the west and east and 10 um to the north
and south, with no rows inside it. The side keep-outs of neighbouring bank
columns fill the 40 um gaps, so the gaps carry routes only.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - quantity
     - derivation
     - value
   * - core height
     - 2 x 626.70 + 2 x 10 + 550, rounded up to 483 rows of 3.78 um
     - 1825.74 um
   * - channel between keep-outs
     - 1825.74 - 2 x 626.70 - 2 x 10
     - 552.34 um (1315 Metal3 and Metal5 tracks)
   * - west zone
     - 3 x 685.49 + 2 x 20 + 40
     - 2136.47 um
   * - bank zone
     - 6 x 784.48 + 5 x 40
     - 4906.88 um
   * - macro area
     - 12 x 784.48 x 626.70 + 3 x 685.49 x 385.37
     - 6.692 mm2
   * - cell area
     - synthesized cells with their scan twins
     - 0.788 mm2
   * - core area at 52%
     - (6.692 + 0.788) / 0.52
     - 14.385 mm2
   * - core width
     - 14.385 mm2 / 1825.74 um, rounded up to the site
     - 7879.68 um
   * - east zone
     - 7879.68 - 2136.47 - 4906.88
     - 836.33 um

Bank b is placed in column b mod 6 and row b div 6. Row 0 is the north row, in
R0 and flush with the north core edge. Row 1 is the south row, in MX and flush
with the south edge. The accumulator SRAMs 0 to 2 stand in a row along the
south edge of the west zone, in MX, 20 um apart. The flow finds each macro by
its master and instance path, and stops if one has no place.

For the first placements the units are fenced into their zones. The west
datapath and ``u_reg_bank_west`` go in the west zone, ``u_compositor``,
``u_reg_port`` and ``u_reg_bank_east`` in the east zone, and each bank slice
in the half of the channel in front of its bank's pins. Without the fences the
placer packed every unit into the channel. The fences are released before the
timing-driven placement, because held fences shut repair buffers out. That
placement keeps none of its own timing buffers, which the repair after it
would only build over, and ``scan_en`` and both resets get a fanout tree by
place, a ``sg13g2_buf_2`` for each group of 8 loads at every level, before
repair adds repeaters where a long wire of the tree needs one.

Pins
~~~~

All pins are on Metal2 or Metal4, each bus in bit order, and none is on a
short edge. Since release 1.0 the chip's view of the block is fixed: the
floorplan places every signal pin where release 1.0's routed layout has it,
from ``reference/release-1.0/floorplan.def``, and the checks compare each
placed, routed and ECO layout and the pin order files with that release.

.. list-table::
   :header-rows: 1

   * - ports
     - edge and place
   * - ``in_*``
     - north edge, 300 to 2000 um
   * - ``clk_core``, ``rst_core_n``
     - north edge, in the gap between bank columns 2 and 3
   * - ``scan_*``
     - north edge, east zone
   * - ``out_*``
     - south edge, west half of the east zone
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - south edge, east half of the east zone

Power grid
~~~~~~~~~~

- Metal1 rails, 0.44 um wide, run along every row and reach the TopMetal1
  straps by stacked vias.
- TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, form the block's VDD and
  VSS pins. TopMetal2 is left to the chip.
- Over each SRAM, Metal5 stripes 2.2 um wide at a 25.2 um pitch join the
  macro's Metal4 pins to TopMetal1. The pitch stays under 27 um so that a VDD
  stripe crosses the short ``VDD!`` pins at the pin edge.
- ``VDD!`` and ``VDDARRAY!`` connect to VDD, and ``VSS!`` to VSS.

The integration notes give the feed points where the chip's TopMetal2 straps
cross the block, and the block's share of the IR-drop limit (1.5% of each
rail).

Clock tree
----------

The ``clk_core`` tree follows the floorplan. A root buffer stands in the
channel below the ``clk_core`` pin, and a trunk runs from it west and east
along the middle of the central channel. The trunk has a stop in each bank
column and one in each outer zone, and a repeater wherever a stretch of wire
would pass 450 um. Its nets route on Metal4 and Metal5.

Each stop feeds a tap buffer. The tree builder builds the trees below the
clock gates first, one level of nesting at a time from the deepest, and then
the trees below the taps, which therefore allow for the gates' delay. It
keeps at most 8 pins on a net and bounds skew at 0.1 ns. Pad buffers
between each stop and its tap then bring every tap to the latency of the
latest one. The tree is judged on global routes, because the
placement's wire estimate does not know that the trunk runs on the upper
layers.

Each SRAM has a branch of its own. The branch is a buffer in the first row in
front of its clock pins, fed over a line of repeaters from the chain of pads
of its tap. It leaves the chain at the point that clocks the SRAM about
0.965 ns ahead of the registers of its unit at the slow corner. Because the
branch's delay lies in cells, the advance at the fast corner is about 0.43 of
its slow value, so the slow window of 0.9 to 1.0 ns narrows to about 0.93 to
1.0 ns if the fast floor of 0.4 ns is to hold. ``make check-sram-advance``
holds every SRAM to both bounds.

``clk_reg`` gets the tree builder's own tree. Every clock net is checked for
the fanout limit of 8 and for registers without a tree buffer. All clock cells
are fixed in size and place before timing is repaired with a hold margin of
0.1 ns. Before the tree is built, every port gets a buffer, and any SRAM
output whose first load lies over 100 um from the pin has that load moved in
front of the pin.

.. list-table:: Routed base layout (run ``release-1.3``; latencies on sign-off's extraction, the SRAM advance and hold cells from the flow)
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core`` register latency
     - 2.89 to 3.32 ns
     - 1.29 to 1.47 ns
   * - SRAM clock advance
     - 0.940 to 0.992 ns
     - 0.405 to 0.447 ns
   * - ``clk_reg`` register latency, mean
     - 0.76 ns
     - 0.32 ns
   * - hold cells on SRAM input pins
     - 132 on 105 pins after the tree, 835 on 628 pins after global route
     -

The gates widen the spread of ``clk_core`` latencies from 0.23 ns in release
1.0 to 0.43 ns, and the gates of ``reg_port`` lengthen the ``clk_reg`` tree
from 0.43 to 0.76 ns at the slow corner.

The kit has fast SRAM views at -55 C only, so those stand in at the fast
corner of -40 C.

Routing
-------

Signals route on Metal2 to Metal5, and Metal1 is left to the cells' pins and
rails. The global router's capacity is reduced by 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5. After global routing, antennas are
repaired with ``sg13g2_antennanp`` diodes at a 30% ratio margin, and the slew
and capacitance limits (15% margin), setup and hold (0.15 ns margin) are
repaired again on the global routes. The flow stops there if setup or hold
fails. The detailed router runs on 8 threads. The rows are then filled with
``sg13g2_fill`` cells alone, because the kit's decap cells break M1.b, and the
stage fails if the router leaves any violation. ``make gds`` merges the routed
DEF with the cells' and SRAMs' GDS in KLayout.

The buses stay in the central channel, and the gaps between bank columns carry
almost nothing:

.. list-table:: Global route (run ``route-03-signoff-electrical``)
   :header-rows: 1

   * - region
     - layer
     - most nets across
     - adjusted tracks
     - use
   * - central channel
     - Metal3
     - 519
     - 657
     - 79%
   * - central channel
     - Metal5
     - 582
     - 1117
     - 52%
   * - gaps between columns
     - Metal2
     - 0
     - 28 to 29
     - 0%
   * - gaps between columns
     - Metal4
     - 2
     - 70 to 71
     - 2.8%
   * - over the banks
     - Metal5
     - 24
     - 1268
     - 1.9%

The global-route stage writes these tables to
``build/flow/reports/5_groute_regions.txt``, the router's crowded gcells to
``5_groute_congestion.rpt``, and OpenROAD's heat map of its own global route of
the same placement to ``5_groute_congestion.png``.

Scan
----

After the floorplan every flop is swapped for its scan twin under the same
name (for example ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``), with its scan
enable on ``scan_en``. After the first global placement the ``clk_core`` flops
are split along x into 8 spans of equal count. Each span is walked one clock
leaf after another, the leaves in the order of their middles along x, and
each leaf in 20 um strips, every other strip backwards. The ``clk_reg`` flops
form chain 8.
No chain ends on a flop that loads a port, a constant or another clock's flop,
so no chain ends on a synchronizer's first stage. Each chain ends in a buffer
on its ``scan_out`` port. The clock gates take ``scan_en`` on their test
enable.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 7
     - ``clk_core``
     - 1031 or 1032 (8254 in all)
   * - 8
     - ``clk_reg``
     - 91

Chain lengths are written to ``build/flow/reports/scan_chains.txt`` and the
flop order to ``scan_order.txt`` at each placement.

Scan shift check
~~~~~~~~~~~~~~~~

``make scan-sim`` simulates shift mode on the placed, stitched netlist with the
kit's cell and SRAM models, in four states and without timing. Both clocks run
at 40 ns with ``scan_en`` and ``scan_mode`` high and both resets asserted. The
chain lengths are read from ``scan_chains.txt``, and every chain is given its
own random pattern for the longest chain's length plus 128 shifts. Each
``scan_out`` must deliver its own pattern after exactly the reported length,
so a chain that is longer, shorter, broken, inverted or crossed with another
fails. A missing or unreadable report fails too. To check the routed netlist,
set ``SCANSIM_NETLIST=build/flow/6_final.v``. ``make scan-sim-selftest`` must
fail on a copy with chain 3 cut and on one with the inputs of chains 2 and 5
exchanged. The simulation has no timing, so shift setup and hold are left to
the timing sign-off in ``shift`` mode.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` simulates the RTL and the placed netlist from unknown state.
Both resets are held for 16 ``clk_reg`` cycles with the clocks running at
their design periods, then released, with every input at a fixed value.
``in_ready``, ``out_valid``, ``out_sof``, ``out_eol``, ``reg_ack`` and
``scan_out`` must be known in every sample from 8 cycles into the reset to 200
``clk_core`` cycles after release. The check shows that the outputs are
defined, not that every flop has a reset. ``make xcheck-selftest`` must fail
on a copy of the RTL in which ``out_valid`` has no reset.

Raised revision
---------------

The raised revision runs ``clk_core`` at 90 MHz (11.111 ns) with the RTL,
netlist, pins, outline and clock tree of the base revision. Its timing ECO is
a script on the routed database, ``make eco`` (``flow/eco.tcl``). It times the
layout at 11.111 ns on the extracted wires with the base revision's
constraints, and only where setup or hold misses does it repair, in at most
two rounds. Each round takes the fill out, resizes and buffers with
``repair_timing`` (0.05 ns of margin, at most 2% new buffers), legalizes,
reroutes the touched nets incrementally, puts the fill back and extracts
again. The script counts the cells added, removed and resized against the
routed layout and writes the raised revision's database, DEF and SPEF under
``build/eco/r90``, and ``make eco`` merges its GDS. ``make eco-equiv`` proves
the ECO's netlist equal to the RTL after every ECO. The revision has its own
sign-off configuration, ``signoff/azores_mv_r90.toml``, with the same limits,
a ``[frozen]`` table that keeps ports, logic, clock tree, pins, pin order and
outline, and goals of 11.111 ns and at most 4% of the cells changed.

The frozen comparison starts from the routed database as the ECO read it. The
ECO writes that start as a DEF before it changes anything, and ``make eco``
writes it again as ``build/eco/r90/start.odb`` in the database schema that the
sign-off command reads. Its counts of added, removed, resized and moved cells
feed the 4% goal, since a moved cell is a changed one. The comparison's placement item is not kept, because it would
forbid the standard-cell moves that an ECO round may make. The macros, which
the specification freezes, are held instead by the floorplan check, which
``make signoff-own`` runs on the ECO's DEF against the base DEF: every
macro's master, place, orientation and status, every pin's layers and shape,
and the die must be equal. ``make check-frozen-floorplan-selftest`` shows it
failing on a layout with one bank moved by a single site.

Every flow stage reports slack at both periods, so the base layout is built
with the raised period in view. On the layout built at commit ``8c0c4e8``
the ECO found setup +1.764 ns and hold +0.124 ns at 11.111 ns on the flow's
extraction and changed no cell (run ``release-1.3``).

105 MHz revision
----------------

The 105 MHz revision runs ``clk_core`` at 9.524 ns with the base revision's
RTL, netlist, macros, pins, outline and clock tree. The setup uncertainty
stays at the locked 0.3468 ns, which is 3.6% of the new period. The port
budgets follow the period, because the constraints take them as shares of
it: 3.810 ns each way on the input link (40%), 4.286 ns on the output link
(45%) and 3.810 ns on the scan ports of chains 0 to 7 (40%). The register
port, chain 8 and scan shift keep their own clocks and budgets.

Paths at 9.524 ns
~~~~~~~~~~~~~~~~~

``make eco-r105-paths`` times the base's routed database at 9.524 ns at the
slow corner, once on the flow's extraction and once on the extraction of the
base's sign-off run, and lists every end under 0.3 ns with its logic depth,
cell and wire delay and worst fanout. On sign-off's extraction of the
layout built at commit ``8c0c4e8``, one end fails:

.. list-table::
   :header-rows: 1

   * - unit and path
     - ends under 0.3 ns (sign-off extraction)
     - worst slack
     - depth
     - wire share
   * - ``u_core_reset.sync_stage2`` into the asynchronous reset of
       ``u_line_input.head_valid`` (recovery)
     - 1
     - -0.389 ns
     - 9 cells
     - 15.1%
   * - ``u_hfilter``, the stage-1 phase into ``luma_product`` and
       ``chroma_product``
     - 3
     - +0.169 ns
     - 34 to 36 cells
     - 0.4%
   * - tile SRAM reads into ``rd_data``
     - 64 a bank, in 7 banks
     - +0.212 ns
     - the macro alone
     - none

Depth counts the cells after the launching register or macro, and wire
share is the interconnect delay over the path's data delay. The failing end
lies at the far end of the core reset's tree, in the west zone: the
synchronizer's last flop, of the smallest drive, drives an OR gate and a
chain of eight buffers of drive 1 to 4. The flow's extraction reads that end over +0.3 ns, so it is not in
its list. A run of the same script with a bound of 1.5 ns, outside the make
target, read it at +0.413 ns, 0.80 ns better than sign-off: the tree's wires
at 0.73 ns where sign-off reads 1.21 ns, and its cells 0.31 ns faster. Sign-off's slow corner takes the wire
capacitance 1.12 times and reads the coupling of long wires higher than the
router does. The flow's worst end at 9.524 ns is a tile SRAM read at
+0.177 ns.

The reset tree therefore needs its drivers sized. No end has logic that a
move would shorten. The ``u_hfilter`` products, all of cells of the
smallest drive, pass; only a further pipeline stage in the RTL would cut
their depth. The SRAM reads have no logic to size: only the frozen clock
tree could move them, and they leave +0.21 ns, which sets a wall near
107 MHz.

ECO rounds
~~~~~~~~~~

The revision is reached by rounds of ``flow/eco_round.tcl``, each a make
stage that starts from the previous round's routed database (round 1 from
the base's) and writes its own database, DEF, netlist and SPEF under
``build/eco/r105/round-N``. Each round's settings stand in
``flow/eco/r105-round-N.tcl``: the setup aim, the hold margin, the kinds of
moves and the least slack before detailed routing for which the round goes
on. A round:

#. times the previous layout at 9.524 ns on sign-off's extraction of it,
   from a sign-off run of the parasitics check alone,
#. keeps the clock tree (every clock net and the cells that drive one) and
   the macros from any change,
#. takes the fill out and resizes, swaps pins, buffers and clones toward
   the setup aim, without rebuilding logic, and repairs hold only at ends
   that miss its margin,
#. places the changed cells with every other cell locked,
#. destroys the wires of every net whose pins changed or moved, routes those
   nets globally and stops if setup before detailed routing is under the
   round's least slack,
#. routes them in detail, puts the fill back, extracts and counts the
   cells added, removed, resized and moved, in the round and against the
   start.

A resized cell that also had to move counts twice, as the frozen
comparison counts it. ``make eco-r105-equiv`` proves each round's netlist
equal to the RTL, and ``make signoff-r105-round ROUND=N`` runs the round's
sign-off checks (timing, equivalence, RTL, frozen, placement, macros, bench,
power, IR drop and goals) into an output of its own. The revision's layout
is the last round's, and its sign-off configuration,
``signoff/azores_mv_r105.toml``, has goals of 9.524 ns and at most 4% of the
placed cells changed.

The rounds read sign-off's extraction, with an aim of +0.10 ns, because a
round 1 that read the flow's extraction and aimed at +0.20 ns was failed by
sign-off on release 1.2's layout (record ``eco-r105-01-flow-extraction``).

One round closes the revision. Round 1 resized 2 cells on the reset path,
the synchronizer flop ``u_core_reset.sync_stage2`` to ``sg13g2_sdfrbpq_2``
and the repair buffer ``load_slew42057`` to ``sg13g2_buf_4``, moved none and
rerouted 8 nets. It read +0.149 ns before detailed routing, and sign-off
read the routed result at +0.170 ns, in the ``--record`` run of commit
``72a8d4a`` and in the release run ``release-1.3``. That is 2 of the 37,180
placed cells, 0.005% against the 4% goal, with no cell added or removed and
no hold repair. Hold, slew, capacitance and fanout pass as in the base, and
the clock tree, pins and outline are unchanged. The settings of a second
round, ``flow/eco/r105-round-2.tcl``, served release 1.2's layout, and are
outside the build since round 2 found nothing to change on this one.
