# Azores-MV global route

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clocks.tcl

read_corner_libraries
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
eval $::env(FLOW_STEP_TCL)
set block [ord::get_db_block]
find_zones

# route the nets globally
set_routing
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt -verbose

# repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set violations [check_antennas -report_file $report_dir/5_groute_antennas.txt]
puts "antennas: $violations nets over the antenna ratio after repair"

# Repair the limits and timing on the routes' parasitics. The limits keep a
# margin because sign-off extracts the slow corner with its maximum RC, and
# hold takes a wider margin than at the clock tree, because the detailed
# routes and sign-off's own extraction took 0.02 to 0.08 ns of it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup
set before [instance_names]
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
count_sram_hold_cells $before

# Count the nets that the guides carry across cut lines in the central
# channel, in the gaps between bank columns and over the banks, against the
# tracks that the adjustments leave.
write_guides $build_dir/5_groute.guide
set tech [[ord::get_db] getTech]
proc tracks {layer span} {
  set pitch [ord::dbu_to_microns [[$::tech findLayer $layer] getPitch]]
  expr {int($span / $pitch * (1 - [dict get $::layer_adjustments $layer]))}
}

set cuts {}
set bank_middles [list [expr {$core_lly + $tile_height / 2}] [expr {$core_ury - $tile_height / 2}]]
for {set column 0} {$column < [llength $column_x]} {incr column} {
  set west [lindex $column_x $column]
  set middle [expr {$west + $tile_width / 2}]
  foreach layer {Metal3 Metal5} {
    lappend cuts [list "channel column $column" $layer x $middle $channel_south $channel_north]
  }
  foreach bank_y $bank_middles row {south north} {
    lappend cuts [list "over bank column $column $row" Metal5 x $middle \
      [expr {$bank_y - $tile_height / 2}] [expr {$bank_y + $tile_height / 2}]]
  }
  if {$column + 1 < [llength $column_x]} {
    set gap_west [expr {$west + $tile_width}]
    set gap_east [lindex $column_x [expr {$column + 1}]]
    foreach layer {Metal3 Metal5} {
      lappend cuts [list "channel gap $column-[expr {$column + 1}]" $layer x \
        [expr {($gap_west + $gap_east) / 2}] $channel_south $channel_north]
    }
    foreach bank_y $bank_middles row {south north} {
      foreach layer {Metal2 Metal4} {
        lappend cuts [list "gap $column-[expr {$column + 1}] $row" $layer y $bank_y $gap_west $gap_east]
      }
    }
  }
}

# Read the guides, one box a line between the net's brackets. A net counts
# once at a cut that one of its boxes spans, with the cut moved onto a gcell
# edge, so that boxes of vias alone within a gcell do not count.
set counts [dict create]
set gcell 0
set guide [open $build_dir/5_groute.guide]
while {[gets $guide line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign [lmap value [lrange $line 0 3] {ord::dbu_to_microns $value}] x1 y1 x2 y2
  set layer [lindex $line 4]
  if {$gcell == 0} {
    set gcell [expr {min($x2 - $x1, $y2 - $y1)}]
    set cuts [lmap cut $cuts {lreplace $cut 3 3 [expr {round([lindex $cut 3] / $gcell) * $gcell}]}]
  }
  foreach cut $cuts {
    lassign $cut name cut_layer axis at low high
    if {$layer ne $cut_layer} {
      continue
    }
    if {$axis eq "x"} {
      set across [expr {$x1 < $at && $at < $x2}]
      set along [expr {($y1 + $y2) / 2}]
    } else {
      set across [expr {$y1 < $at && $at < $y2}]
      set along [expr {($x1 + $x2) / 2}]
    }
    if {$across && $along >= $low && $along <= $high} {
      dict set counts [list $name $layer] $net 1
    }
  }
}
close $guide

set report [open $report_dir/5_groute_regions.txt w]
puts $report [format "%-28s %-7s %6s %6s %6s" region layer nets tracks use_pct]
set worst [dict create]
foreach cut $cuts {
  lassign $cut name layer axis at low high
  set nets [expr {[dict exists $counts [list $name $layer]] ? [dict size [dict get $counts [list $name $layer]]] : 0}]
  set capacity [tracks $layer [expr {$high - $low}]]
  set use [expr {100.0 * $nets / max(1, $capacity)}]
  puts $report [format "%-28s %-7s %6d %6d %6.1f" $name $layer $nets $capacity $use]
  set kind [lindex $name 0]
  if {$kind eq "over"} {
    set kind "over banks"
  }
  set key [list $kind $layer]
  if {![dict exists $worst $key] || $use > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $use $name $nets $capacity]
  }
}
close $report
dict for {key value} $worst {
  lassign $value use name nets capacity
  puts [format "congestion: %-10s %s at most %5.1f%% (%d nets on %d tracks, %s)" [lindex $key 0] [lindex $key 1] $use $nets $capacity $name]
}

# report
report_register_latency groute
report_sram_advance groute $report_dir/5_groute_sram_advance.tsv
report_design_area
report_stage_timing groute
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -scene slow > $report_dir/5_groute_paths.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $report_dir/5_groute_hold.txt
write_path_table $report_dir/5_groute_worst.tsv 300
report_wire_length -summary -global_route > $report_dir/5_groute_wire_length.txt

# Count the pins over a slew, capacitance or fanout limit at the slow corner.
# The tile SRAM's outputs are counted apart, because their Liberty limit of
# 6.4e-14 pF can't be met by any load.
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene slow > $report_dir/5_groute_limits.txt
set limits [open $report_dir/5_groute_limits.txt]
set over [dict create slew 0 capacitance 0 fanout 0 sram_outputs 0]
set check ""
while {[gets $limits line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} {
    continue
  }
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    if {$check eq ""} {
      error "limits: a violation outside any section of $report_dir/5_groute_limits.txt"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    if {$check eq "capacitance" && $inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict incr over sram_outputs
    } else {
      dict incr over $check
    }
  }
}
close $limits
puts [format "limits: %d slew, %d capacitance and %d fanout violations, %d SRAM outputs over their capacitance limit" \
  {*}[dict values $over]]
puts [format "limits: worst slew slack %.1f%% of its limit, worst fanout slack %.1f%%" \
  [expr {100 * [sta::max_slew_check_slack_limit]}] [expr {100 * [sta::max_fanout_check_slack_limit]}]]

write_db $build_dir/5_groute.odb
write_def $build_dir/5_groute.def

# Stop before detailed routing while timing fails at the SDC's period.
set setup [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
if {$setup < 0 || $hold < 0} {
  error [format "timing: setup WNS %.3f ns, hold WNS %.3f ns after global route; read the paths first" $setup $hold]
}
