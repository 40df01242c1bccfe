# Azores-MV detailed route

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clocks.tcl

read_corner_libraries
read_db $build_dir/5_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
eval $::env(FLOW_STEP_TCL)
set block [ord::get_db_block]

# route the guides in detail
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/6_route_drc.rpt -verbose 1

# Fill the rows with plain fill cells. The kit's decap cells break Metal1
# spacing (M1.b) beside some cells, so none is used.
filler_placement $fill_cells
global_connect
check_placement -verbose

# count what is left to the rules
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set markers 0
set drc [open $report_dir/6_final_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set antennas [check_antennas -report_file $report_dir/6_final_antennas.txt]
puts "route: $markers router DRC violations, $antennas antenna violations"

# count the cells without fill and macros
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "route: %d cells, %.0f um2 without fill and macros" $cells $area]

# Write the database and the DEF first, because extraction drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# extract the wires and time on them
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_register_latency route
report_sram_advance route $report_dir/6_final_sram_advance.tsv
report_design_area
report_design_area > $report_dir/6_final_area.txt
report_wire_length -summary -detailed_route > $report_dir/6_final_wire_length.txt
report_stage_timing route
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -scene slow > $report_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $report_dir/6_final_hold.txt
write_path_table $report_dir/6_final_worst.tsv 300

# The router must leave no violation.
if {$markers > 0 || $antennas > 0} {
  error "route: $markers router DRC violations and $antennas antenna violations left"
}
