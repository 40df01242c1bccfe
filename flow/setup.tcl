# Azores-MV flow setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
set sdc_file $::env(FLOW_SDC)
file mkdir $report_dir

# kit views from the Makefile, slow corner, macros last
set lef_files $::env(FLOW_LEFS)
set lib_files $::env(FLOW_LIBS)

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

# Read the slow and the fast corner. This must come before the database.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# The SDC takes the clk_core period from PERIOD, so a second read at another
# period retimes the same constraints.
proc read_constraints {{period ""}} {
  if {$period ne ""} {
    set ::env(PERIOD) $period
    set ::PERIOD $period
  }
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_timing_derate -early $::ocv_early
  set_timing_derate -late $::ocv_late
}

# Find the bank columns and the central channel from the placed macros.
proc find_zones {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::core_llx [ord::dbu_to_microns [$core xMin]]
  set ::core_lly [ord::dbu_to_microns [$core yMin]]
  set ::core_urx [ord::dbu_to_microns [$core xMax]]
  set ::core_ury [ord::dbu_to_microns [$core yMax]]
  set master [[ord::get_db] findMaster $::tile_master]
  set ::tile_width [ord::dbu_to_microns [$master getWidth]]
  set ::tile_height [ord::dbu_to_microns [$master getHeight]]
  set columns {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend columns [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
  }
  set ::column_x [lsort -real -unique $columns]
  set ::channel_south [expr {$::core_lly + $::tile_height + $::macro_halo_y}]
  set ::channel_north [expr {$::core_ury - $::tile_height - $::macro_halo_y}]
}

# Route signals on Metal2 to Metal5, leaving Metal1 to the cells, and keep
# the clock trunk on the two upper layers.
proc set_routing {} {
  set_routing_layers -signal $::route_layers -clock $::trunk_layers
  dict for {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Report setup at the slow corner at the SDC's period and the raised one,
# and hold at both corners, then leave the SDC's period in force.
proc report_stage_timing {stage} {
  foreach period [list "" $::raised_period] {
    if {$period eq ""} {
      unset -nocomplain ::env(PERIOD)
    }
    read_constraints $period
    set_propagated_clock [all_clocks]
    puts [format "timing: %s %.3f ns period, setup WNS %.3f ns, TNS %.2f ns" $stage \
      [get_property [get_clocks clk_core] period] \
      [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
  }
  unset -nocomplain ::env(PERIOD)
  read_constraints
  set_propagated_clock [all_clocks]
  puts [format "timing: %s hold WNS %.3f ns slow, %.3f ns fast, TNS %.2f ns fast" $stage \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] \
    [sta::total_negative_slack -min -scene fast]]
}

# write the worst endpoints with their units, for the RTL
proc write_path_table {file count} {
  set table [open $file w]
  puts $table "slack\tstart_unit\tend_unit\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [format "%.3f\t%s\t%s\t%s\t%s" [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
  }
  close $table
}

proc unit_of {name} {
  if {[regexp {^\\?(u_\w+|g_bank\\?\[\d+\\?\])[./]} $name -> unit]} {
    return [string map {\\ ""} $unit]
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}
