# Azores-MV path reports of chosen endpoints

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner $::env(FLOW_PATHS_CORNER)
set out_file $::env(FLOW_PATHS_OUT)
close [open $out_file w]

# Load one corner and the sign-off parasitics
if {$corner eq "fast"} {
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
  }
  set delay min
} else {
  read_libraries
  set delay max
}
read_db $::env(FLOW_PATHS_DB)
read_constraints $::env(FLOW_PATHS_PERIOD)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_PATHS_SPEF)

# Find a port or a pin by its plain name
proc path_point {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports $pattern]
  }
  return [get_pins $pattern]
}

# Report each listed path: group, endpoint, startpoint
set list [open $::env(FLOW_PATHS_LIST)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] group endpoint startpoint
  if {$group eq "" || [string match #* $group]} {
    continue
  }
  set out [open $out_file a]
  puts $out "== $group"
  close $out
  report_checks -path_delay $delay -from [path_point $startpoint] -to [path_point $endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out_file
  puts "paths: $group"
}
close $list
