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
