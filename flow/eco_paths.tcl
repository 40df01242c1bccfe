# Azores-MV: read the setup paths of a routed database at another period
#
# Times FLOW_PATHS_DB on FLOW_PATHS_SPEF at clk_core period FLOW_PATHS_PERIOD,
# slow corner only, and writes to FLOW_PATHS_OUT:
#   endpoints.tsv  every endpoint under FLOW_PATHS_SLACK ns, with its group,
#                  units, logic depth, cell and wire delay, worst fanout and
#                  its cells
#   summary.txt    counts, worst slack and TNS by group and end unit
# The startpoint's clock arrival is left out of the path's delay, so the
# wire share is that of the data path alone.

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set period $::env(FLOW_PATHS_PERIOD)
set out_dir $::env(FLOW_PATHS_OUT)
set slack_limit $::env(FLOW_PATHS_SLACK)
file mkdir $out_dir

read_libraries
read_db $::env(FLOW_PATHS_DB)
set ::clock_tree_built 1
read_constraints $period
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_PATHS_SPEF)
eval $::env(FLOW_STEP_TCL)

puts [format "paths: %.3f ns period, setup WNS %.3f ns, TNS %.2f ns" \
  [get_property [get_clocks clk_core] period] [sta::worst_slack -max] [sta::total_negative_slack -max]]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Walk one path: cell arcs (into and out of one instance) and wire arcs
proc walk_path {path_end} {
  set points [get_property $path_end points]
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  set cells {}
  set worst_fanout 0
  set previous ""
  set previous_arrival 0.0
  set first 1
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$first} {
      set step [expr {$arrival - $previous_arrival}]
      set inst [$pin instance]
      set previous_inst [$previous instance]
      if {$inst ne "NULL" && $previous_inst ne "NULL" && [get_full_name $inst] eq [get_full_name $previous_inst]} {
        incr depth
        set cell_delay [expr {$cell_delay + $step}]
        lappend cells [get_property $inst ref_name]
        # the driver's fanout
        set net [$pin net]
        if {$net ne "NULL"} {
          set fanout [llength [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]]
          set fanout [expr {$fanout + [llength [get_ports -quiet -of_objects [get_nets [get_full_name $net]]]]}]
          if {$fanout > $worst_fanout} {
            set worst_fanout $fanout
          }
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set first 0
    set previous $pin
    set previous_arrival $arrival
  }
  return [list $depth $cell_delay $wire_delay $worst_fanout $cells]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
set table [open $out_dir/endpoints.tsv w]
puts $table "slack\tgroup\tstart_unit\tend_unit\tdepth\tcell_ns\twire_ns\twire_pct\tfanout\tstartpoint\tendpoint\tcells"
set summary [dict create]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set start [plain [get_full_name [get_property $path_end startpoint]]]
  set end [plain [get_full_name [get_property $path_end endpoint]]]
  set group [get_property [get_property $path_end endpoint_clock] full_name]
  if {[string first / $start] < 0} {
    set group "$group:in"
  } elseif {[string first / $end] < 0} {
    set group "$group:out"
  }
  lassign [walk_path $path_end] depth cell_delay wire_delay fanout cells
  set total [expr {$cell_delay + $wire_delay}]
  set wire_pct [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
  set end_unit [unit_of $end]
  puts $table [format "%.3f\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.1f\t%d\t%s\t%s\t%s" $slack $group \
    [unit_of $start] $end_unit $depth $cell_delay $wire_delay $wire_pct $fanout $start $end [join $cells ,]]
  set key "$group\t$end_unit"
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 $slack 0.0]
  }
  lassign [dict get $summary $key] count worst tns
  incr count
  if {$slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
  }
  dict set summary $key [list $count $worst $tns]
}
close $table

set report [open $out_dir/summary.txt w]
puts $report [format "period %.3f ns, slow corner, endpoints under %.3f ns of slack: %d" $period $slack_limit [llength $paths]]
puts $report "group\tend_unit\tendpoints\tworst_ns\ttns_ns"
dict for {key value} $summary {
  lassign $value count worst tns
  puts $report [format "%s\t%d\t%.3f\t%.3f" $key $count $worst $tns]
}
close $report
puts "paths: [llength $paths] endpoints under $slack_limit ns, $out_dir/endpoints.tsv"
