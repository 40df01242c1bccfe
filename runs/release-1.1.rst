release-1.1
===========

The release run of Azores-MV release 1.1: ``make -j2 signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit ``aed8db3`` with an
empty ``build/`` and an empty home folder, started at 19:59 UTC and finished
after 61 minutes (3,683 s). It synthesized the gated RTL (frozen at ``6813543``),
built the base layout to GDS, ran the raised revision's timing ECO and its
equivalence proof, wrote the hand-off views of both revisions with the pin
order check against release 1.0, ran a whole sign-off run of each revision
with the release bars side by side, then the project's own checks, the pin
order selftests, the cell census and the worst path of each timing group.
Every figure quoted below and in the README comes from this run, unless it
names release 1.0, whose figures come from ``release-1.0``.

Verdicts
--------

::

   base (signoff/azores_mv.toml, --release), 30 passed:
   PASS  lock 3 of 3, design 14 of 14, size 2 of 2, bench 14 of 14, coverage 3 of 3, mutants 2 of 2
   PASS  gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7, structure 7 of 7, crossings 7 of 7
   PASS  slack 36 of 36, corners 12 of 12, clocks 16 of 16, electrical 19 of 19, parasitics 3 of 3
   PASS  placement 3 of 3, macros 11 of 11, grid 7 of 7, routing 6 of 6, antenna 1 of 1, power 4 of 4
   PASS  ir 2 of 2, drc 3 of 3, lvs 11 of 11, goals 4 of 4, record 17 of 17, constrained 19 of 19,
         exceptions 3 of 3, sdc 23 of 23
   SIGNOFF PASS azores_mv: 30 passed; not applicable: frozen, rebuilt, levels, faults

   raised (signoff/azores_mv_r90.toml, --release), 31 passed:
   PASS  the same checks, with frozen 6 of 6, goals 6 of 6 and record 18 of 18
   SIGNOFF PASS azores_mv_r90: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks all passed::

   pin_order: PASS, 186 pins in the same order in 3 revisions (base, raised, release 1.0)
   scan shift: 9 passed, 0 failed
   reset xcheck: 12 passed, 0 failed (RTL and routed netlist)
   check_floorplan: all checks passed, pass frozen against reference/release-1.0/floorplan.def (base)
   check_floorplan: pass frozen: 15 macros and 188 pins against build/flow/6_final.def (raised)
   check_floorplan: all checks passed, pass frozen against reference/release-1.0/floorplan.def (raised)
   sram advance: 15 passed, 0 failed (0.948 to 0.990 ns slow, 0.412 to 0.437 ns fast)
   selftest: the pin order check failed on a pin moved onto the west edge and on two exchanged pins, as it must
   selftest: both comparisons with release 1.0 failed on out_data[9] moved by 0.48 um, as they must
   census: pass, 496054 instances in 14 kinds, 8345 registers

Before the release run, a ``--record`` run of bench, size, placement,
macros, routing, slack, power, IR, the constraint checks, frozen and goals on
the same layout (commit ``b477910``, whose flow inputs equal the release
run's) wrote the figures of both levels to ``runs/signoff.csv``, which the
record check of the release run then compared. ``--release`` and
``--record`` cannot be combined in one run.

First attempt
-------------

The same command on commit ``73d9271`` (62 minutes) gave ``SIGNOFF PASS`` at
both levels with the release bars (30 and 31 checks passed) and passed every
own check, but ``make signoff`` stopped in its cell census::

   census: FAIL 26 instances unclassified
   make[1]: *** [Makefile:475: cell-census] Error 1

The 26 were buffers that the repair names ``max_length*`` when it cuts a
long wire, which the flow had started to ask for in ``7c6051a`` and neither
census knew. Both now count them as design repair (``aed8db3``), and the
release run was made again from a fresh clone. The layout and every sign-off
figure of the two runs are equal, since the census reads the layout and
writes nothing that the flow reads.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, 11.561 ns
     - raised, 11.111 ns
   * - setup WNS, slow corner, 5% OCV
     - +1.430 ns (``scan_in[2]`` into ``u_hfilter``)
     - +1.160 ns (the same path)
   * - worst register-to-register setup
     - +1.658 ns (``u_hfilter`` chroma product)
     - +1.208 ns
   * - worst clock gate enable, setup / hold
     - +3.655 / +0.347 ns
     - +3.205 / +0.347 ns
   * - reset recovery, slow corner
     - +3.114 ns
     - +2.664 ns
   * - hold WNS, fast / slow corner
     - +0.117 / +0.240 ns
     - +0.117 / +0.240 ns
   * - workload power (typical corner)
     - 23.81 mW
     - 24.77 mW
   * - static IR drop, VDD / VSS
     - 0.049% / 0.044%
     - 0.051% / 0.046%
   * - routed cells, cell area
     - 37,309, 843,888 um2
     - same layout
   * - utilization at the outline
     - 52.4%
     - same layout
   * - die area, goal at most 14,541,000 um2
     - 14,540,732 um2, pass
     - 14,540,732 um2, pass
   * - cells changed by the ECO
     - not applicable
     - 0 of 37,309 (frozen: no change against the new start)
   * - SRAM clock advance, slow / fast
     - 0.948 to 0.990 / 0.412 to 0.437 ns
     - same layout

The ECO of the raised revision read the routed base database at 11.111 ns
(setup WNS +1.299 ns, hold WNS +0.110 ns on the router's own extraction),
found nothing to repair, and wrote the layout unchanged: no round, 0 cells
added, removed or resized. Its netlist is proved equivalent to the RTL, and
the frozen check compared ports, logic, clock tree, pins, pin order and
outline with the ECO's start and found no change.

Power and area against release 1.0
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 base
     - 1.1 base
     - 1.0 raised
     - 1.1 raised
   * - workload power
     - 39.11 mW
     - 23.81 mW (-39.1%)
     - 40.68 mW
     - 24.77 mW (-39.1%)
   * - of it, clock network
     - 9.79 mW
     - 5.88 mW
     - 10.18 mW
     - 6.11 mW
   * - of it, sequential cells
     - 18.69 mW
     - 7.50 mW
     - 19.44 mW
     - 7.80 mW
   * - of it, combinational cells
     - 2.60 mW
     - 2.40 mW
     - 2.70 mW
     - 2.50 mW
   * - of it, SRAM macros
     - 8.03 mW
     - 8.03 mW
     - 8.36 mW
     - 8.36 mW
   * - workload energy
     - 56.3 uJ
     - 34.3 uJ
     - 56.3 uJ
     - 34.3 uJ
   * - registers behind a clock gate
     - 4,049 (48.5%)
     - 7,953 (95.3%)
     - same
     - same
   * - routed cells
     - 51,572
     - 37,309
     - same
     - same
   * - cell area without fill and macros
     - 923,550 um2
     - 843,888 um2
     - same
     - same
   * - utilization at the outline
     - 52.9%
     - 52.4%
     - same
     - same

The aim of at least 10% less workload power is met at both levels. With
137 gates stopping the clock of idle registers, the clock network's power
fell by 3.9 mW and that of the sequential cells by 11.2 mW. The SRAM macros'
8.0 mW did not change, since their clocks stay ungated and their enables
already kept them idle.

Routed cells by kind (``make cell-census``) and the gated share of each unit
are below. The share counts the registers able to hold (held) that a gate
clocks.

.. list-table:: Routed cells by kind
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - logic of synthesis
     - 27,741
     - 18,839
   * - registers (scan flops)
     - 8,345
     - 8,345
   * - clock gates
     - 28
     - 137
   * - tie cells
     - 3,283
     - 513
   * - design repair buffers
     - 9,753
     - 3,147
   * - fanout trees of ``scan_en`` and the resets
     - none
     - 2,397
   * - hold buffers
     - 633
     - 1,707
   * - clock tree (tree builder)
     - 1,457
     - 1,875
   * - clock trunk, taps, pads and SRAM branches
     - 151
     - 147
   * - port and scan output buffers
     - 179
     - 178
   * - antenna diodes
     - 2
     - 24
   * - cells (all but fill and macros)
     - 51,572
     - 37,309

No cell drives nothing and no repeater carries a constant. Design repair
buffers by net class at global route (``make repair-census``) against
release 1.0's flow:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - limits that the class repairs
   * - constants
     - 73
     - 0
     - none, tie nets are untouchable
   * - ``scan_en`` (tree included)
     - 1,506
     - 1,605
     - fanout, capacitance, slew
   * - resets (trees included)
     - 2,013
     - 1,582
     - fanout, capacitance, slew
   * - SRAM outputs
     - 868
     - 7
     - capacitance
   * - write bus
     - 171
     - 170
     - slew, capacitance, fanout
   * - read returns
     - 1,225
     - 816
     - slew, capacitance
   * - enables
     - 607
     - 7
     - slew, capacitance
   * - the rest
     - 3,290
     - 1,357
     - slew, capacitance, fanout
   * - total
     - 9,753
     - 5,544
     -

.. list-table:: Registers behind a clock gate, by unit
   :header-rows: 1

   * - unit
     - registers
     - gates
     - behind a gate
     - held, no gate
     - share of held registers gated
   * - ``u_line_input``
     - 612
     - 17
     - 592
     - 3
     - 99.5%
   * - ``u_hfilter``
     - 867
     - 14
     - 867
     - 0
     - 100%
   * - ``u_vaccum``
     - 644
     - 1
     - 644
     - 0
     - 100%
   * - ``u_tile_writer``
     - 401
     - 18
     - 365
     - 24
     - 93.8%
   * - each bank slice
     - 218
     - 4
     - 214
     - 1
     - 99.5%
   * - ``u_compositor``
     - 1,892
     - 31
     - 1,715
     - 23
     - 98.7%
   * - ``u_reg_port``
     - 166
     - 4
     - 136
     - 10
     - 93.2%
   * - ``u_reg_bank_west``
     - 916
     - 2
     - 877
     - 5
     - 99.4%
   * - ``u_reg_bank_east``
     - 226
     - 2
     - 189
     - 0
     - 100%
   * - ``u_core_reset``
     - 5
     - 0
     - 0
     - 0
     - none to gate
   * - total
     - 8,345
     - 137
     - 7,953
     - 77
     - 99.0%

Release 1.0 gated 4,049 of its 8,345 registers (48.5%, 51.0% of the held
ones). The aim of 90% of held registers behind a gate is met in every unit.
The repair's wider margins, which sign-off's extraction of the long channel
wires made necessary (``route-07-long-wire-slew``), also lower the fanout
that repair allows, so it added 760 buffers to the trees of ``scan_en`` and
the resets, and the census estimates that 736 repair buffers lie on nets
that break no limit without them.


Worst path of each group
------------------------

The slack of each group's worst endpoint comes from the sign-off runs'
timing tables (``make worst-paths``, ``build/paths/worst_paths.tsv``). The
full reports on the sign-off parasitics are in ``build/paths``.

.. list-table:: Setup and recovery, slow corner
   :header-rows: 1
   :widths: 20 32 32 8 8

   * - group
     - endpoint
     - startpoint
     - 86.5 MHz
     - 90 MHz
   * - clk_core register to register
     - ``u_hfilter.chroma_product[2][19]/D``
     - ``u_hfilter.stage1_chroma_phase[2]/Q``
     - +1.658
     - +1.208
   * - tile SRAM read to capture
     - ``g_bank[7].u_bank_slice.rd_data[34]/D``
     - ``g_bank[7].u_bank_slice.u_tile_sram.u_macro/A_DOUT[34]``
     - +2.291
     - +1.841
   * - tile SRAM inputs
     - ``g_bank[11].u_bank_slice.u_tile_sram.u_macro/A_MEN``
     - ``g_bank[11].u_bank_slice.sram_enable/Q``
     - +7.882
     - +7.432
   * - clock gate enables
     - ``u_line_input.g_flow[3].u_flow_gate.u_cell/GATE``
     - ``u_hfilter.line_beats[0]/Q``
     - +3.655
     - +3.205
   * - accumulator read-modify-write
     - ``u_vaccum.captured[12]/D``
     - ``u_vaccum.g_acc[0].u_acc_sram.u_macro/A_DOUT[12]``
     - +2.651
     - +2.201
   * - input link
     - ``u_line_input.head_beat[5]/D``
     - ``in_flow[2]``
     - +4.165
     - +3.895
   * - output link
     - ``u_compositor.g_skid[4].u_entry_gate.u_cell/GATE``
     - ``out_ready``
     - +2.874
     - +2.627
   * - clk_reg register to register
     - ``u_reg_port.ack_tag/D``
     - ``u_reg_port.link_state[0]/Q``
     - +17.411
     - +17.411
   * - register port inputs
     - ``u_reg_port.link_state[0]/D``
     - ``reg_req``
     - +7.321
     - +7.321
   * - register port outputs
     - ``reg_rdata[26]``
     - ``u_reg_port.reg_rdata[26]/Q``
     - +8.377
     - +8.377
   * - bounded crossings
     - ``u_reg_port.rb_wdata[5]/D``
     - ``u_reg_port.request_wdata[5]/Q``
     - +8.660
     - +8.660
   * - reset recovery clk_core
     - ``u_line_input.head_beat[29]/RESET_B``
     - ``u_core_reset.sync_stage2/Q``
     - +3.114
     - +2.664
   * - reset recovery clk_reg
     - ``u_reg_port.u_core_reset.catch_stage1/RESET_B``
     - ``rst_core_n``
     - +7.263
     - +7.263
   * - scan ports
     - ``u_hfilter.pair_phase[0]/SCD``
     - ``scan_in[2]``
     - +1.430
     - +1.160

.. list-table:: Hold and removal, fast corner
   :header-rows: 1
   :widths: 20 32 32 8 8

   * - group
     - endpoint
     - startpoint
     - 86.5 MHz
     - 90 MHz
   * - clk_core register to register
     - ``u_compositor.g_skid[2].entry[13]/D``
     - ``u_compositor.blend_word[13]/Q``
     - +0.122
     - +0.122
   * - tile SRAM read to capture
     - ``g_bank[9].u_bank_slice.rd_data[8]/D``
     - ``g_bank[9].u_bank_slice.u_tile_sram.u_macro/A_DOUT[8]``
     - +2.644
     - +2.644
   * - tile SRAM inputs
     - ``g_bank[8].u_bank_slice.u_tile_sram.u_macro/A_DIN[30]``
     - ``g_bank[8].u_bank_slice.sram_data[30]/Q``
     - +0.135
     - +0.135
   * - clock gate enables
     - ``g_bank[10].u_bank_slice.u_address_gate.u_cell/GATE``
     - ``g_bank[10].u_bank_slice.write_valid/Q``
     - +0.347
     - +0.347
   * - accumulator read-modify-write
     - ``u_vaccum.chroma_slot_0/D``
     - ``u_hfilter.hf_desc[6]/Q``
     - +0.117
     - +0.117
   * - input link
     - ``u_line_input.head_beat[28]/D``
     - ``in_data[21]``
     - +0.181
     - +0.181
   * - output link
     - ``out_valid``
     - ``u_compositor.out_valid/Q``
     - +0.184
     - +0.184
   * - clk_reg register to register
     - ``u_reg_port.u_port_reset.sync_stage1/SCD``
     - ``u_reg_port.u_port_reset.catch_stage2/Q``
     - +0.164
     - +0.164
   * - register port inputs
     - ``u_reg_port.request_addr[5]/D``
     - ``reg_addr[5]``
     - +0.142
     - +0.142
   * - register port outputs
     - ``reg_rdata[21]``
     - ``u_reg_port.reg_rdata[21]/Q``
     - +0.210
     - +0.210
   * - reset removal clk_core
     - ``u_tile_writer.g_queue[0].held[57]/RESET_B``
     - ``u_core_reset.hold_n/Q``
     - +0.774
     - +0.774
   * - reset removal clk_reg
     - ``u_reg_port.reg_rdata[6]/RESET_B``
     - ``u_reg_port.u_port_reset.hold_n/Q``
     - +0.336
     - +0.336
   * - scan ports
     - ``u_compositor.group_eol/SCD``
     - ``scan_in[7]``
     - +0.126
     - +0.126


The worst clock gate enable at the slow corner starts at
``u_hfilter.line_beats[0]``, whose clock comes through two gates (3.226 ns),
and reaches the enable of flow 3's gate in the line input after 6.25 ns of
synthesized logic (arriving at 9.855 ns). By the RTL, that is the filter's
span compare into ``li_ready``, then the line input's accept and frame
update. That gate's clock pin sees the
clock at 2.359 ns, 0.77 ns before the mean of the port registers, and its
setup takes 0.221 ns, which leaves +3.654 ns at 86.5 MHz and +3.205 ns at
90 MHz. The worst enable at the fast corner, the address gate of bank 10
from ``write_valid``, keeps +0.347 ns of hold.

Runs on the way
---------------

The layout runs ``route-05-clock-gating``, ``route-06-ties-and-repair`` and
``route-07-long-wire-slew`` record how the gated RTL reached this layout,
with three sign-off runs that failed on the way: two return wires over
their capacitance limit, a netlist that the sign-off reader refused because
the shared ties' nets had their cells' names, and six pins over the slew
limit on the long level wires, then one more return wire over capacitance.
Each led to a flow change, and the last layout passed.

Not checked
-----------

- DRC ran the kit's main rules, not the extra rules, and density was not
  checked. The SRAM macros are black boxes to DRC and LVS.
- Power leaves out glitches, because the activity comes from a zero-delay
  simulation of the ``workload`` run.
- The sign-off comparison of the routed netlist with the RTL proves 29,256
  of its 29,512 compare points, and the other 256 (the compositor's alarm
  offsets among them) rest on 20,000 random cycles.
- Four mutants of thirty survive: three in the accumulator's bypass, which
  legal traffic never selects, and ``held_buffer`` of one flow without its
  reset, listed in ``tb/pending``.
- The sign-off bench does not reach the register link's flush and stale-tag
  branches. ``make bench-link`` does, with a synchronizer model that resolves
  a cycle late, in CI.
- Hold buffers rose from 633 to 1,707, about half of them in front of SRAM
  input pins, and the census estimates that a few hundred repair buffers lie
  on nets that break no limit without them.
