# Azores-MV flow settings

# design
set top azores_mv
set tile_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set acc_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# floorplan outline in um, derived in the design plan, section Floorplan
set site CoreSite
set core_width 7879.68
set core_height 1825.74
set core_margin_x 9.60
set core_margin_y 7.56
set track_pitch_x 0.48
set track_pitch_y 0.42
set target_utilization 52
set utilization_margin 5

# floorplan macros and zones
set macro_halo_x 20.0
set macro_halo_y 10.0
set acc_gap 20.0
set bank_gap 40.0
set bank_columns 6
set west_to_bank_gap 40.0
set west_units {u_line_input u_hfilter u_vaccum u_tile_writer u_reg_bank_west}
set east_units {u_compositor u_reg_port u_reg_bank_east}

# pins, edge stretches in um from the die's west end
set input_link_span {300 2000}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set signal_layers Metal1-Metal5

# power grid
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 37.8
set macro_m5_width 2.2
set macro_m5_pitch 25.2
set macro_m5_offset 6.0

# scan
set scan_chains_core 8
set scan_chain_reg 8
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_out_buffer sg13g2_buf_2
set scan_strip 20.0
set scan_en_fanout 8
set sync_first_stages {meta catch_stage1 sync_stage1}

# placement
set place_density 0.60
set ocv_early 0.95
set ocv_late 1.05
set raised_period 11.111
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set fanout_limit 8
set tie_span 45.0
set tree_buffer sg13g2_buf_2

# clock tree
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set sram_buffer sg13g2_buf_8
set sram_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pad_buffer sg13g2_buf_2
set trunk_segment 450.0
set cluster_size 8
set clock_fanout 8
set sram_output_reach 100.0
# The SRAMs' advance at the fast corner is 0.42 to 0.44 of that at the slow
# one, so the aim sits high in the slow window to keep the fast floor.
set sram_advance 0.972
set sram_advance_window {0.90 1.00}
set sram_advance_fast 0.40
set sram_advance_margin 0.02
set hold_margin 0.10
set routed_hold_margin 0.15

# routing
set route_layers Metal2-Metal5
set trunk_layers Metal4-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Sign-off extracts the slow corner with 1.12 times the rule's capacitance
# and reads the coupling of the long parallel wires in the channel higher
# than the router does. Its slew on the level wires from the tile writer to
# the compositor read up to 1.9 times the router's own extraction (3.66 ns
# against 2.51 on a 3.6 mm wire with one buffer), and a return wire read
# 340 fF against 300 at a capacitance margin of 25%. Long wires are therefore
# cut at 2 mm, and the margins are 40% for slew and 40% for capacitance. With
# a slew margin of 30%, sign-off read 0.598 ns against the accumulator
# SRAMs' limit of 0.595 ns on a 950 um address wire from one buf_4 to two
# SRAMs, which the router's own extraction read at 0.50 ns.
set slew_margin 40
set cap_margin 40
set max_wire_length 2000
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules rcx_patterns.rules
