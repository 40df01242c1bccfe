release-1.0
===========

The release run of Azores-MV: ``make -j2 signoff`` in a fresh clone of commit
``d664c80`` with an empty ``build/``, started at 12:21 UTC and finished after
65 minutes (3,928 s). It synthesized the frozen RTL, built the base layout to GDS, ran
the raised revision's timing ECO and its equivalence proof, wrote the
hand-off views of both revisions with the pin order check, ran a whole
sign-off run of each revision side by side, then the project's own checks,
the cell census and the worst path of each timing group. Every figure quoted
below and in the README comes from this run.

Verdicts
--------

::

   base (signoff/azores_mv.toml), 30 passed:
   PASS  bench 14 of 14, coverage 3 of 3, mutants 2 of 2, gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7
   PASS  crossings 7 of 7, structure 7 of 7, slack 36 of 36, corners 12 of 12, clocks 16 of 16, electrical 19 of 19
   PASS  placement 3 of 3, macros 11 of 11, grid 7 of 7, routing 6 of 6, antenna 1 of 1, power 4 of 4, ir 2 of 2
   PASS  drc 3 of 3, lvs 11 of 11, goals 4 of 4, record 17 of 17, and lock, design, size, parasitics,
         constrained, exceptions, sdc
   SIGNOFF PASS azores_mv: 30 passed; not applicable: frozen, rebuilt, levels, faults

   raised (signoff/azores_mv_r90.toml), 31 passed:
   PASS  the same checks, with frozen 6 of 6, goals 6 of 6 and record 18 of 18
   SIGNOFF PASS azores_mv_r90: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks (``make signoff-own`` and the pin order check of
``make handoff``) all passed::

   scan shift: 9 passed, 0 failed
   xcheck rtl / netlist: in_ready, out_valid, out_sof, out_eol, reg_ack, scan_out defined in all 337 samples
   check_floorplan: all checks passed (base layout)
   check_floorplan: pass frozen: 15 macros and 188 pins against build/flow/6_final.def
   check_floorplan: all checks passed (ECO layout)
   sram advance: 15 passed, 0 failed (0.936 to 0.981 ns slow, 0.405 to 0.423 ns fast)
   pin_order: PASS, 186 pins in the same order in 2 revisions, every pin within its interface's stretch
   census: pass, 513645 instances in 13 kinds, 8345 registers

With the release bars (``signoff run --release``)::

   SIGNOFF PASS azores_mv: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS azores_mv_r90: 31 passed; not applicable: rebuilt, levels, faults

The base revision's release run (64 minutes) ran on the build of the first
attempt below, at commit ``e6cc72f``, whose sources and layout equal the
release run's, since the later commits change only records and documents.
The raised revision's first release run there was stopped after 18 minutes
by the machine's out-of-memory killer (its sign-off process held 8.9 GB while
three sign-off runs and the flow shared the 47 GB), so it was made again on
this run's own build with no other sign-off run beside it (48 minutes).

First attempt
-------------

The same command on commit ``e6cc72f`` (78 minutes) gave ``SIGNOFF PASS`` for
the base revision, and for the raised revision 30 passed checks and one
failure::

   FAIL  record       15 of 16 items passed
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): eco_changed_pct, power_mw
   SIGNOFF FAIL azores_mv_r90 (not signed off): 30 passed; failed: record

The raised revision's power had not been recorded before, and the ECO size
became a figure only once the frozen check could read its start. A
``--record`` run of bench, placement, macros, slack, power, IR, frozen and
goals wrote both (40.679 mW, 0%), the file was committed (``ba0a708``), and
the release run above was made from a fresh clone again. Its figures equal
the first attempt's.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, 11.561 ns
     - raised, 11.111 ns
   * - setup slack, slow corner
     - +2.138 ns
     - +1.703 ns
   * - hold slack, fast / slow corner
     - +0.107 / +0.333 ns
     - +0.107 / +0.333 ns
   * - workload power (clock / macros)
     - 39.1 mW (9.8 / 8.0)
     - 40.7 mW (10.2 / 8.4)
   * - static IR drop, worst rail
     - 0.052% (0.62 mV)
     - 0.054% (0.64 mV)
   * - clock skew at the registers / port skew
     - 0.237 / 0.129 ns
     - 0.237 / 0.129 ns
   * - die area, goal at most 14,541,000 um2
     - 14,540,732 um2, pass
     - 14,540,732 um2, pass
   * - cells changed by the ECO
     - not applicable
     - 0 (frozen: 6 of 6 items, no change)

Worst path of each group
------------------------

The slack of each group's worst endpoint comes from the sign-off runs' timing
tables (``make worst-paths``, ``build/paths/worst_paths.tsv``). What limits
each path was read from its full report on the sign-off parasitics
(``build/paths/*_slow.txt``, ``*_fast.txt``). Those reports use the flow's
constraints, in which the port delays count from the clock pin, so on the
port paths their slack differs from sign-off's by the clock's arrival at the
registers (3.10 ns slow, 1.35 ns fast). The table gives sign-off's slack. The
endpoints are the same at both periods.

.. list-table:: Setup and recovery, slow corner
   :header-rows: 1
   :widths: 20 30 9 9 32

   * - group
     - endpoint
     - 86.5 MHz
     - 90 MHz
     - what limits it
   * - clk_core register to register
     - ``u_hfilter.luma_product[3][19]/D``
     - +2.302
     - +1.852
     - tap 3 coefficient select and luma product in u_hfilter, 46 cells (8.2 ns)
   * - tile SRAM read to capture
     - ``g_bank[4].u_bank_slice.rd_data[9]/D``
     - +2.153
     - +1.703
     - SRAM clock-to-output at the slow corner (9.48 ns)
   * - tile SRAM inputs
     - ``g_bank[11].u_bank_slice.u_tile_sram.u_macro/A_REN``
     - +8.283
     - +7.833
     - read enable through one gate and two repair buffers (1.8 ns)
   * - clock gate enables
     - ``u_hfilter.u_clk_gate.u_cell/GATE``
     - +5.246
     - +4.796
     - the logic reset reaches u_hfilter's gate through about 30 repair buffers (4.4 ns)
   * - accumulator read-modify-write
     - ``u_vaccum.captured[4]/D``
     - +2.764
     - +2.314
     - accumulator SRAM clock-to-output (7.81 ns) and a buf_1 with 1.0 ns slew behind it
   * - input link
     - ``u_line_input.head_beat[4]/D``
     - +3.218
     - +2.948
     - 40% input budget, then in_valid into the line head decode (2.8 ns)
   * - output link
     - ``u_compositor.skid[8][17]/D``
     - +2.359
     - +2.112
     - 45% budget on out_ready, then the compositor's skid select (2.9 ns)
   * - clk_reg register to register
     - ``u_reg_port.reg_rdata[28]/D``
     - +16.489
     - +16.489
     - link state decode into reg_rdata (2.6 ns of 20 ns)
   * - register port inputs
     - ``u_reg_port.request_wdata[24]/D``
     - +6.285
     - +6.285
     - 10 ns input budget, then reg_req's fanout into the request register (2.7 ns)
   * - register port outputs
     - ``reg_rdata[24]``
     - +8.196
     - +8.196
     - 10 ns output budget after reg_rdata's clock-to-output (0.83 ns)
   * - bounded crossings
     - ``u_reg_port.reg_rdata[10]/D``
     - +8.862
     - +8.862
     - 10 ns maximum delay, core_rdata into reg_rdata (0.8 ns)
   * - reset recovery clk_core
     - ``u_vaccum.captured[33]/RESET_B``
     - +3.091
     - +2.641
     - the logic reset crosses the strip from u_core_reset through about 60 repeaters (7.4 ns)
   * - reset recovery clk_reg
     - ``u_reg_port.u_core_reset.catch_stage1/RESET_B``
     - +7.118
     - +7.118
     - 10 ns maximum delay, rst_core_n to the catching flop (2.6 ns)
   * - scan ports
     - ``u_vaccum.captured[33]/SCD``
     - +2.138
     - +1.868
     - 40% input budget on scan_in[0], then 2.5 ns of wire across the strip to u_vaccum

.. list-table:: Hold and removal, fast corner
   :header-rows: 1
   :widths: 20 30 9 9 32

   * - group
     - endpoint
     - 86.5 MHz
     - 90 MHz
     - what limits it
   * - clk_core register to register
     - ``u_hfilter.hf_desc[27]/SCD``
     - +0.107
     - +0.107
     - scan data from Q straight to SCD between u_line_input and u_hfilter
   * - tile SRAM read to capture
     - ``g_bank[5].u_bank_slice.rd_data[0]/D``
     - +2.721
     - +2.721
     - SRAM clock-to-output (3.14 ns)
   * - tile SRAM inputs
     - ``g_bank[8].u_bank_slice.u_tile_sram.u_macro/A_DIN[16]``
     - +0.137
     - +0.137
     - the SRAM's own hold time on A_DIN (0.35 ns)
   * - clock gate enables
     - ``g_bank[7].u_bank_slice.u_capture_gate.u_cell/GATE``
     - +0.410
     - +0.410
     - read_sampled straight into the capture gate
   * - accumulator read-modify-write
     - ``u_vaccum.chroma_slot_1/SCD``
     - +0.120
     - +0.120
     - scan data between two slot registers
   * - input link
     - ``u_line_input.skid_beat[15]/D``
     - +0.242
     - +0.242
     - hold buffers on in_data after a 0 ns hold budget
   * - output link
     - ``u_compositor.pending[0]/D``
     - +0.181
     - +0.181
     - out_ready straight into the pending flag
   * - clk_reg register to register
     - ``u_reg_port.port_state[0]/SCD``
     - +0.169
     - +0.169
     - scan data into port_state
   * - register port inputs
     - ``u_reg_port.request_wdata[11]/D``
     - +0.243
     - +0.243
     - reg_wdata straight into the request register
   * - register port outputs
     - ``reg_rdata[8]``
     - +0.247
     - +0.247
     - reg_rdata straight to its port
   * - reset removal clk_core
     - ``g_bank[8].u_bank_slice.write_addr[0]/RESET_B``
     - +0.491
     - +0.491
     - the logic reset into a bank slice register
   * - reset removal clk_reg
     - ``u_reg_port.reg_rdata[23]/RESET_B``
     - +0.347
     - +0.347
     - the port reset into reg_rdata
   * - scan ports
     - ``u_compositor.tile_shadow[41]/SCD``
     - +0.168
     - +0.168
     - scan_in[5] straight into the compositor

The reset paths show the cost of a 7.9 mm strip. The logic reset reaches the
farthest registers from ``u_core_reset`` through about 60 repeaters, and the
same net feeds ``u_hfilter``'s clock gate through about 30. Both keep over
2.6 ns at 90 MHz.

Where the cells go
------------------

``make cell-census`` sorted the 51,572 routed cells (fill and the 15 macros
aside) by the step that made them:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - share
   * - logic from synthesis
     - 27,741
     - 53.8%
   * - registers (scan flops)
     - 8,345
     - 16.2%
   * - clock gates
     - 28
     - 0.1%
   * - tie cells
     - 3,283
     - 6.4%
   * - clock tree (tree builder)
     - 1,457
     - 2.8%
   * - clock trunk, taps and SRAM branches (flow script)
     - 151
     - 0.3%
   * - design repair buffers (slew, capacitance, fanout, wire length)
     - 9,753
     - 18.9%
   * - timing repair buffers (setup)
     - 0
     - 0%
   * - hold buffers
     - 633
     - 1.2%
   * - port buffers
     - 172
     - 0.3%
   * - scan output buffers
     - 7
     - 0.0%
   * - antenna diodes
     - 2
     - 0.0%

Synthesis gave 38,133 cells, and design repair added most of the rest: 9,671
of its 9,753 buffers were added during placement and 82 at global route. The
shares of registers behind a clock gate in each unit, and the cells that
serve little, are given in the design plan, section Clocks and resets.

Not checked
-----------

DRC ran the kit's main rules only, density was not checked, and the SRAM
macros are black boxes to DRC and LVS. The sign-off command's comparison of
the routed netlist with the RTL left 262 of 29,520 compare points (the
compositor's alarm offsets among them) to 20,000 random cycles, with a note
at both levels. Power leaves out glitches. The
remaining weaknesses of the testbench are listed in the design plan.
