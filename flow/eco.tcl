# Azores-MV timing ECO for the raised revision

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clocks.tcl

set eco_dir $::env(FLOW_ECO_DIR)
file mkdir $eco_dir

# repair rounds and their margins
set eco_rounds 2
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_buffer_percent 2

read_corner_libraries
read_db $build_dir/6_final.odb

# Keep the start as read, for the frozen comparison at sign-off
write_def $eco_dir/start.def

set ::clock_tree_built 1
read_constraints $raised_period
set_propagated_clock [all_clocks]
eval $::env(FLOW_STEP_TCL)
set block [ord::get_db_block]

# list the placed cells and their masters before any change
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

proc report_eco_timing {label} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  puts [format "eco: %s %.3f ns period, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $label \
    [get_property [get_clocks clk_core] period] $setup [sta::total_negative_slack -max -scene slow] \
    $hold [sta::total_negative_slack -min -scene fast]]
  return [list $setup $hold]
}

set start_cells [placed_cells $block]

# time the routed layout at the raised period on its extracted wires
read_spef $build_dir/6_final.spef
lassign [report_eco_timing "start"] setup_wns hold_wns

# Repair only what misses at the raised period. Fill comes out first, so
# that new and larger cells find room, and goes back once they are placed.
set round 0
while {($setup_wns < 0.0 || $hold_wns < 0.0) && $round < $eco_rounds} {
  incr round
  remove_fillers
  estimate_parasitics -placement
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -max_buffer_percent $eco_buffer_percent
  detailed_placement
  check_placement -verbose

  # reroute only the nets that the repair touched
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
  lassign [split $route_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_route_drc_$round.rpt
  filler_placement $fill_cells
  global_connect

  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $eco_dir/6_final.spef
  read_spef $eco_dir/6_final.spef
  lassign [report_eco_timing "round $round"] setup_wns hold_wns
}

# count the changed cells against the routed layout
set end_cells [placed_cells $block]
set added 0
set removed 0
set resized 0
dict for {name master} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne $master} {
    incr resized
  }
}
dict for {name master} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set changed_pct [expr {100.0 * ($added + $removed + $resized) / [dict size $start_cells]}]
puts [format "eco: %d rounds, %d cells added, %d removed, %d resized of %d placed (%.2f%%)" \
  $round $added $removed $resized [dict size $start_cells] $changed_pct]

# The layout is written even when no round was needed, so that the raised
# revision has its own database.
if {$round == 0} {
  file copy -force $build_dir/6_final.spef $eco_dir/6_final.spef
}
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -scene slow > $eco_dir/paths.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $eco_dir/hold.txt

if {$setup_wns < 0.0 || $hold_wns < 0.0} {
  error [format "eco: setup WNS %.3f ns, hold WNS %.3f ns left after %d rounds" $setup_wns $hold_wns $round]
}
