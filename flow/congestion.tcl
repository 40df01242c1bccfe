# Azores-MV congestion map

source [file join [file dirname [file normalize [info script]]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/5_groute.def

# OpenROAD fills its heat map only from a global route of its own, so the
# placed design is routed here once more with the flow's layers and
# adjustments.
set_routing
global_route -allow_congestion

# draw the heat map alone over the die
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $report_dir/5_groute_congestion.png
puts "picture: $report_dir/5_groute_congestion.png"
exit
