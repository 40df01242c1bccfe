# Azores-MV pins

# Sort ports by bus name and bit, so that each bus lands in order.
proc ports_in_order {pattern} {
  set keyed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $keyed]] {
    lappend names [lindex $entry 2]
  }
  set names
}

proc edge_span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# find the zones from the placed tile banks
set bank_columns_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend bank_columns_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  }
}
set bank_columns_x [lsort -real -unique $bank_columns_x]
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tile_master] getWidth]]
set die_urx [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set middle_gap_west [expr {[lindex $bank_columns_x [expr {[llength $bank_columns_x] / 2 - 1}]] + $tile_width}]
set middle_gap_east [lindex $bank_columns_x [expr {[llength $bank_columns_x] / 2}]]
set east_x [expr {[lindex $bank_columns_x end] + $tile_width + $macro_halo_x}]
set east_mid [expr {($east_x + $die_urx) / 2}]

# put the input link on the western third of the north edge
set_io_pin_constraint -group -order -pin_names [ports_in_order in_*] \
  -region [edge_span top {*}$input_link_span]

# put the core clock and reset in the north end of the middle bank gap
set_io_pin_constraint -group -order -pin_names {clk_core rst_core_n} \
  -region [edge_span top [expr {$middle_gap_west + 10}] [expr {$middle_gap_east - 10}]]

# put the test ports on the north edge of the east zone
set_io_pin_constraint -group -order \
  -pin_names [concat scan_en scan_mode [ports_in_order scan_in*] [ports_in_order scan_out*]] \
  -region [edge_span top $east_x [expr {$die_urx - 20}]]

# put the output link and register port on the south edge of the east zone
set_io_pin_constraint -group -order -pin_names [ports_in_order out_*] \
  -region [edge_span bottom $east_x $east_mid]
set_io_pin_constraint -group -order -pin_names [concat [ports_in_order reg_*] clk_reg rst_reg_n] \
  -region [edge_span bottom $east_mid [expr {$die_urx - 20}]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude left:* -exclude right:* -corner_avoidance 20
