signoff-r90-02-frozen-start
===========================

Runs of the raised revision's frozen check on the layout of
``eco-01-raised-revision`` (the base layout, unchanged by the ECO), to find a
start that the check can read. The ECO reads the routed database
``build/flow/6_final.odb``, so that was named first.

.. list-table::
   :header-rows: 1

   * - ``frozen.start``
     - run
     - what the check said
   * - ``build/flow/6_final.def`` (before)
     - ``signoff-r90-01-whole-run``
     - ``frozen.start is the final layout itself``
   * - ``build/flow/6_final.odb``
     - ``--only frozen``
     - ``Error: incompatible database schema revision 0.139 > 0.129``
   * - ``build/flow/6_final.v``
     - ``--only frozen``, scratch configuration
     - ``frozen.start is a netlist, which can show only ports, logic,
       netlist, clock_tree``
   * - ``build/eco/r90/start.odb``
     - ``--only frozen``, then a whole run
     - 6 of 6 items passed

The base DEF equals the ECO's DEF byte for byte after an ECO that changed
nothing, and the check refuses that as its own final layout. The database
that the ECO reads is written by the router in a newer schema than the
OpenROAD inside the sign-off command reads. A netlist start can't show pins,
pin order or outline. The ECO now writes its start as a DEF right after
reading the database, and ``make eco`` writes that DEF again as
``build/eco/r90/start.odb`` with openroad, which the check reads::

   PASS  frozen       6 of 6 items passed, 205 s
         pass ports: 0 changes
         pass logic: 0 changes
         pass clock_tree: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

Both ``tool:`` rows (``azores_mv_r90:frozen`` and
``azores_mv_r90:goals:eco_changed_pct``) were then removed from
``signoff/pending``, which is now empty. A ``--record`` run of the frozen
check wrote nothing to ``runs/signoff.csv`` ("the checks that ran gave no
figure"), since its counts are not among the recorded figures.

A whole run with the new start (``make signoff-r90``) then passed lock,
design, size, structure, crossings, equiv, placement, antenna, parasitics,
electrical, slack (36 of 36), grid, exceptions, constrained, clocks, corners,
sdc, macros and frozen (6 of 6, after 808 s). Its bench, coverage, mutants,
gatesim, power and IR checks failed to build the bench, because the bench
file was being edited while the run read it
(``tb/azores_mv_tb.sv:1448:18: syntax error``), so they say nothing about the
design. The run was stopped before DRC and LVS, and its verdict was not
reached. The raised revision's whole run at release is recorded in
``release-1.0``.

The floorplan check's comparison with the base layout on the ECO's DEF
(``make signoff-own``) passed::

   check_floorplan: reading build/flow/6_final.def
   check_floorplan: pass frozen: 15 macros and 188 pins against build/flow/6_final.def

and failed, as it must, on the placed layout with bank 4 moved by 0.48 um
(``make check-frozen-floorplan-selftest``)::

   check_floorplan: FAIL frozen: 15 macros and 188 pins against build/flow/3_place.def
     macro g_bank[4].u_bank_slice.u_tile_sram.u_macro is RM_IHPSG13_1P_2048x64_c2_bm_bist 5445.06 1206.6 N FIXED, was RM_IHPSG13_1P_2048x64_c2_bm_bist 5444.58 1206.6 N FIXED
