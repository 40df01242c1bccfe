# Azores-MV placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
read_libraries
read_constraints
set_dont_use $dont_use_cells

# place once with the pins free, then stitch the chains by location
global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl

# place again in the zones, with the pins where the floorplan fixed them
global_placement -density $place_density

# Release the zone fences before the timed placement, because the placer
# keeps every cell that joins no fence, repair buffers included, outside all
# of them. Starting from the zoned placement keeps the units in their zones.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $place_density

# repair and legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# report timing at the SDC's period
estimate_parasitics -placement
report_design_area
report_design_area > $report_dir/3_place_area.txt
puts [format "timing: %.3f ns period, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
  [get_property [get_clocks clk_core] period] [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report_dir/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/3_place_hold.txt
write_path_table $report_dir/3_place_worst.tsv 300

# save, then time again at the raised clock
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

read_constraints $raised_period
puts [format "timing: %.3f ns period, setup WNS %.3f ns, TNS %.2f ns" \
  [get_property [get_clocks clk_core] period] [sta::worst_slack -max] [sta::total_negative_slack -max]]
write_path_table $report_dir/3_place_worst_90.tsv 300
