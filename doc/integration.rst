Azores-MV integration notes
===========================

Azores-MV is a flat hard block, long and narrow, that sits between the receive
engine to the north and the thumbnail encoder and control processor to the
south. Its outline, macro rows and power grid are given in the Azores-MV design
plan, section Floorplan. This page gives what you need to place, connect, time
and feed the block in the chip. The same pins and supply apply to all three
revisions (86.5 MHz, 90 MHz and 105 MHz), and the port budgets follow each
revision's period.

Pins
----

Every signal pin is on the north or the south edge, on Metal2 or Metal4. The
west and east edges have no pins. Along each edge the groups below are placed
from west to east. Within a group the ports follow the order of the list, and
each bus runs from bit 0 upwards.

.. list-table::
   :header-rows: 1
   :widths: 10 28 18 44

   * - edge
     - place (from the west end)
     - group
     - ports
   * - north
     - 0.3 mm to 2.0 mm
     - input link
     - ``in_data[39:0]``, ``in_eol``, ``in_field``, ``in_flow[3:0]``,
       ``in_ready``, ``in_sof``, ``in_valid``
   * - north
     - gap between bank columns 2 and 3
     - core clock and reset
     - ``clk_core``, ``rst_core_n``
   * - north
     - east zone
     - test
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
   * - south
     - east zone, west of the register port
     - output link
     - ``out_data[31:0]``, ``out_eol``, ``out_ready``, ``out_sof``,
       ``out_valid``
   * - south
     - east zone, east of the output link
     - register port and its clock and reset
     - ``reg_ack``, ``reg_addr[9:0]``, ``reg_rdata[31:0]``, ``reg_req``,
       ``reg_wdata[31:0]``, ``reg_we``, ``clk_reg``, ``rst_reg_n``

The exact pin positions are in the block's LEF and DEF, which are written for
every revision from the same pin placement.

Pin order
---------

``make handoff`` writes the pin order of each revision from its routed DEF,
into the revision's folder beside its other views (``build/handoff/base``,
``build/handoff/r90`` and ``build/handoff/r105``). ``pins_north.tsv`` is the edge that faces the receive
engine, and ``pins_south.tsv`` the edge that faces the encoder and control
processor. Each file lists every signal pin of its edge from the west end, one
pin a line, in tab-separated columns below a header line. The first line is a
comment with the command that wrote the file. Do not edit the files, but write
them again with ``make handoff``. Because the revisions have the same pins, a
``diff`` of their files shows that first line alone.

The pin order of releases 1.1 to 1.3 is that of release 1.0. Release 1.0's
pin order files and its die, macros and pins as a DEF stand in
``reference/release-1.0``, the floorplan places every signal pin from that
DEF, and ``make handoff`` fails when any revision's pin order differs from
release 1.0's in any column. The chip therefore needs no change of wiring to
take release 1.3 or its 105 MHz revision.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - content
   * - ``order``
     - place along the edge, counted from 1 at the west end
   * - ``pin``
     - port name
   * - ``bus``, ``bit``
     - bus name and bit (``-`` for a single-bit port, whose bus is its name)
   * - ``edge``
     - the die edge that the pin touches (``north`` or ``south``)
   * - ``x_um``, ``y_um``
     - centre of the pin shape in um from the die's lower left corner
   * - ``layer``
     - metal layer of the pin shape
   * - ``width_um``
     - width of the pin shape along the edge in um
   * - ``direction``
     - ``input`` or ``output``, seen from the block
   * - ``interface``
     - the group of the pin in the table above

After writing the files, ``make handoff`` checks them against each other and
against each revision's DEF. The check fails and names each fault when a pin's
edge, order, position, layer or width differs between the revisions, when a
pin lies on the west or east edge, or when it lies outside its group's
stretch of edge. These stretches are derived from the placed tile banks in the
same way as in the floorplan check. A missing file, a line that can't be read
and a signal pin of the DEF that no file lists also fail the check.
``make handoff-pins-selftest`` shows the check failing on a pin moved onto the
west edge and on two exchanged pins.

Hand-off views
--------------

``make handoff`` writes the views of each revision from its routed database,
the base revision under ``build/handoff/base``, the raised revision under
``build/handoff/r90`` and the 105 MHz revision under ``build/handoff/r105``.
The three revisions have the same pins, outline, macros and clock tree. The
base and raised revisions also have the same netlist, so their views differ
only in the period that their constraints and timing views are written at.
The 105 MHz revision's netlist differs from theirs in the drive of 2 cells
that its timing ECO resized, and is proved equal to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``azores_mv.gds``
     - the layout, with the kit's cells and the SRAMs merged in
   * - ``azores_mv.lef``
     - abstract with pins, obstructions on Metal1 to Metal5 and the TopMetal1
       supply straps
   * - ``azores_mv_slow.lib``
     - timing view at the slow corner (1.08 V, 125 C)
   * - ``azores_mv_fast.lib``
     - timing view at the fast corner (1.32 V, -40 C, SRAMs at -55 C)
   * - ``azores_mv.v``
     - the routed netlist, without fill cells
   * - ``azores_mv.spef``
     - parasitics extracted by the router with the kit's nominal rules
   * - ``azores_mv.sdc``
     - the functional constraints at the revision's period
   * - ``pins_north.tsv``, ``pins_south.tsv``
     - the pin order (section Pin order)

Each Liberty view comes from a run of its own, with only that corner's
libraries loaded. With both corners loaded, the fast view would take the slow
clock-to-output delays and hide hold misses at the top. The views are also
written from a copy of the constraints without ``set_driving_cell``, because
the driving cell's delay would be counted into every input arc, while the
chip drives the pins with its own cells and times those itself.

.. list-table:: Figures of each revision at hand-off (run ``release-1.3``)
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - base (86.5 MHz)
     - raised (90 MHz)
     - 105 MHz
   * - ``clk_core`` period
     - 11.561 ns
     - 11.111 ns
     - 9.524 ns
   * - workload power (sign-off, typical corner)
     - 24.3 mW (39.1 mW at release 1.0)
     - 25.2 mW (40.7 mW at release 1.0)
     - 29.4 mW
   * - static IR drop, worst rail (limit 1.5% for the block)
     - 0.060% (0.72 mV)
     - 0.062% (0.74 mV)
     - 0.072% (0.87 mV)
   * - ``clk_core`` insertion delay at the port registers, slow / typical / fast
     - 3.169 / 2.034 / 1.398 ns (port skew 0.212 ns slow)
     - same
     - same
   * - ``clk_reg`` insertion delay at the port registers, slow / typical / fast
     - 0.755 / 0.483 / 0.323 ns (port skew 0.023 ns slow)
     - same
     - same

The clock insertion delay is the mean arrival of the clock at the block's
port registers, measured from the clock pin, at which the port budgets of
section Port timing are counted. Give the neighbours' port registers the same
arrival in the chip's clock tree. The port skew, the largest distance of a
port register's arrival from that mean, is given in brackets. Release 1.1
changed both figures, because clock gates now stand in front of many port
registers: ``clk_core`` moved from 3.098 / 1.972 / 1.347 ns and ``clk_reg``
from 0.442 / 0.283 / 0.189 ns at release 1.0. Release 1.3 was laid out
again and changed them once more: ``clk_core`` moved from 3.129 / 2.009 /
1.381 ns and ``clk_reg`` from 0.805 / 0.516 / 0.345 ns at release 1.2.
Rebalance the neighbours' port registers to the new arrivals before you take
release 1.3.

The 105 MHz revision's timing ECO changed no clock-tree cell, so its clock
arrives at the port registers as in the other two, within 0.1 ps. The scan chains
are the same in all three revisions, with the lengths that the Azores-MV
design plan gives in section Scan. Chains 0 to 7 run on
``clk_core`` from ``scan_in[k]`` to ``scan_out[k]``, and chain 8 runs on
``clk_reg`` from ``scan_in[8]`` to ``scan_out[8]``.

Port timing
-----------

Budgets are the time that the chip may use outside the block, as input delay
on the block's inputs and output delay on its outputs. They count from the mean
arrival of the clock at the block's own registers, not from the clock pin.
Balance the chip's clock tree so that the neighbours' port registers are
clocked at that mean arrival. Every hold budget is 0 ns.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 18 10 18 18 18 18

   * - interface
     - clock
     - budget each way
     - at 86.5 MHz
     - at 90 MHz
     - at 105 MHz
   * - input link
     - ``clk_core``
     - 40% of the period
     - 4.624 ns
     - 4.444 ns
     - 3.810 ns
   * - output link
     - ``clk_core``
     - 45% of the period
     - 5.202 ns
     - 5.000 ns
     - 4.286 ns
   * - register port
     - ``clk_reg``
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns
   * - scan chains 0 to 7
     - ``clk_core``
     - 40% of the period
     - 4.624 ns
     - 4.444 ns
     - 3.810 ns
   * - scan chain 8
     - ``clk_reg``
     - 40% of the period
     - 8 ns
     - 8 ns
     - 8 ns

In shift mode both clocks run at 40 ns. The scan ports then have 16 ns each
way, and the functional ports keep their share of the period: 16 ns on the
input link, 18 ns on the output link and 20 ns on the register port.
``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 7 are timed on
``clk_core``, and ``scan_in[8]`` and ``scan_out[8]`` on ``clk_reg``.

The block was timed with every input driven by an ``sg13g2_buf_4`` and with
the output loads below. Drive each input, clocks included, with at least that
strength, and keep the load on each output within its figure.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - outputs
     - load
     - reason
   * - ``in_ready``
     - 10 fF
     - the receive engine abuts the block
   * - ``out_*``
     - 25 fF
     - the encoder's input register sits across a channel
   * - ``reg_ack``, ``reg_rdata``
     - 15 fF
     - the control processor's port
   * - ``scan_out``
     - 10 fF
     - the chip's scan routing

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - raised
     - 105 MHz
     - shift
     - setup uncertainty
   * - ``clk_core``
     - 86.5 MHz (11.561 ns)
     - 90 MHz (11.111 ns)
     - 105 MHz (9.524 ns)
     - 25 MHz
     - 0.3468 ns (1.2 ns in shift)
   * - ``clk_reg``
     - 50 MHz (20 ns)
     - 50 MHz
     - 50 MHz
     - 25 MHz
     - 0.6 ns (1.2 ns in shift)

Hold uncertainty is 50 ps on both clocks. Jitter and skew that the chip adds at
the clock pins must stay within these figures. ``clk_reg`` may have any
phase to ``clk_core``, because the register port crosses into the core through
two-flop synchronizers. Every path between the
two clocks is held under 10 ns inside the block.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. You can assert and release
them at any time and for any length of time. Inside the block each is caught
at once and synchronized again in every clock domain that it reaches, so that
it takes effect and ends on clock edges. Both clocks must run while a reset is
asserted. At power-up, hold both resets low together for at least five
``clk_reg`` cycles, because the register link to the core starts idle only
when both domains have been in reset at the same time. The block bounds the
raw reset from its pin to every catching flop to 10 ns.

A core reset closes ``in_ready`` and ``out_valid`` at the second ``clk_core``
edge after the pin falls, and opens ``in_ready`` at the fifth edge after it
rises. A register-domain reset takes effect at the third ``clk_reg`` edge and
ends at the fifth after the pin rises. Keep ``reg_req`` low until then.

What a reset of one domain alone does at the ports is given in the Azores-MV
interface specification, section Resets.

Test
----

Functional mode needs ``scan_en`` = 0 and ``scan_mode`` = 0. For scan shift,
set both to 1, which bypasses the reset synchronizers and opens every clock
gate. Both are static within a mode and are not timed as data, so change them
only while the clocks are stopped or at least one shift period before the next
clock edge. While ``scan_mode`` is 1 the block ignores both reset pins.

Supply and IR drop
------------------

The block has one supply, VDD at 1.2 V, with ground VSS. The SRAM array
supplies are joined to VDD inside the block. The supply pins are the block's
TopMetal1 straps, which run north to south over the full height of the block,
one VDD and one VSS strap every 75.6 um, 37.8 um apart. TopMetal2 is
left free for the chip.

Feed the block from the chip's TopMetal2 straps, which run east to west over
the block, with one VDD strap and one VSS strap every 200 um. Connect each of
them to every TopMetal1 strap of its net that it crosses. Sign-off places the
feed points at those crossings, with the VDD straps at y = 100 um + k 200 um and
the VSS straps at y = 200 um + k 200 um above the block's south edge (k from 0
to 8). If your straps lie elsewhere, their pitch must still be 200 um or less
on each net.

The specification's limit of 3% static drop on each rail is shared between the
levels, because their drops add. The block takes 1.5% (18 mV) from the feed
points to any cell or macro pin, and the chip's grid takes the other 1.5% from
its pads to the feed points. In the release run ``release-1.3`` the block's
own drop on the worst rail measured 0.060% (0.72 mV) at the base revision's
24.3 mW, 0.062% (0.74 mV) at the raised revision's 25.2 mW and 0.072%
(0.87 mV) at the 105 MHz revision's 29.4 mW, with the sign-off command fed at
the points below.

The feed points are listed in ``signoff/azores_mv.feeds.toml``, which
``signoff/feed_points.py`` writes from the routed DEF. Write it again after any
change of the outline or the grid::

   python3 signoff/feed_points.py build/flow/6_final.def signoff/azores_mv.feeds.toml
