# Azores-MV: one timing ECO round on a routed database
#
# Inputs (environment):
#   FLOW_ECO_FROM   folder with the previous routed database, 6_final.odb
#   FLOW_ECO_SPEF_SLOW, FLOW_ECO_SPEF_FAST
#                   sign-off's extraction of that database at each corner
#   FLOW_ECO_START  file of the cells of the ECO's start (the base
#                   revision's routed database), against which the running
#                   counts are made; round 1 writes it
#   FLOW_ECO_DIR    this round's folder: 6_final.odb, .def, .v, .spef and
#                   the round's reports
#   FLOW_ECO_ROUND  the round's number
#   FLOW_ECO_SETTINGS  the round's settings (flow/eco/REVISION-round-N.tcl)
#   FLOW_ECO_SETUP_ARGS, FLOW_ECO_HOLD_ARGS
#                   further options of the setup and hold repair
#
# The round times the previous database on sign-off's extraction at the new
# period, since the flow's extraction reads the thin drivers of the deep
# paths up to 0.5 ns faster than sign-off, repairs setup with the moves that its settings allow, repairs
# hold, places the new and resized cells with every other cell locked,
# reroutes only the nets whose pins changed or moved, and extracts again.
# It stops with an error when its timing before detailed routing is under
# the round's accept_wns, or when routing leaves a violation.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clocks.tcl
source $::env(FLOW_ECO_SETTINGS)

set from_dir $::env(FLOW_ECO_FROM)
set eco_dir $::env(FLOW_ECO_DIR)
set round $::env(FLOW_ECO_ROUND)
file mkdir $eco_dir
foreach key {period setup_margin hold_margin moves accept_wns} {
  if {![info exists eco_$key]} {
    error "eco: round $round has no eco_$key in $::env(FLOW_ECO_SETTINGS)"
  }
}

read_corner_libraries
read_db $from_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $eco_period
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
eval $::env(FLOW_STEP_TCL)
set block [ord::get_db_block]
read_spef -corner slow $::env(FLOW_ECO_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_ECO_SPEF_FAST)

# placed standard cells: name -> {master x y orient}
proc cell_states {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  return $cells
}

# Added, removed, resized and moved cells of one state against another. A
# resized cell that also moved counts twice, as the frozen comparison counts.
proc cell_changes {before after} {
  set added 0
  set removed 0
  set resized 0
  set moved 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      incr resized
    }
    if {[lrange $old 1 3] ne [lrange $state 1 3]} {
      incr moved
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

# Setup WNS and TNS at the slow corner, the worst slack of each path group
# (clock, and ports by direction), hold WNS at both corners
proc round_timing {label} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0.5 -sort_by_slack -scene slow] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set group [get_property [get_property $path endpoint_clock] full_name]
    if {[string first / $start] < 0} {
      set group "$group:in"
    } elseif {[string first / $end] < 0} {
      set group "$group:out"
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [get_property $path slack]
    }
  }
  set setup [sta::worst_slack -max -scene slow]
  set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  puts [format "eco: round %s %s: %.3f ns period, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $::round $label [get_property [get_clocks clk_core] period] $setup \
    [sta::total_negative_slack -max -scene slow] $hold]
  set line "eco: round $::round $label: worst slack by group (under 0.5 ns):"
  dict for {group slack} $groups {
    append line [format " %s %.3f" $group $slack]
  }
  puts $line
  return [list $setup [sta::total_negative_slack -max -scene slow] $hold $groups]
}

# the worst ends of clk_core in one line each, then the worst path in full
proc write_worst_paths {file} {
  report_checks -path_delay max -path_group clk_core -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 3 -scene slow > $file
  report_checks -path_delay max -path_group clk_core -fields {fanout cap slew} -digits 3 -scene slow >> $file
}

lassign [round_timing "before"] setup_before tns_before hold_before groups_before
write_worst_paths $eco_dir/paths_before.txt
set before_cells [cell_states $block]

# Round 1 starts from the ECO's start and writes it down, as a DEF for the
# frozen comparison at sign-off and as a list of cells; later rounds read
# the list.
set start_file $::env(FLOW_ECO_START)
if {$round == 1} {
  write_def [file dirname $start_file]/start.def
  set out [open $start_file w]
  dict for {name state} $before_cells {
    puts $out "$name\t[join $state \t]"
  }
  close $out
}
set start_cells [dict create]
set in [open $start_file]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  dict set start_cells [lindex $fields 0] [lrange $fields 1 end]
}
close $in
if {[dict size $start_cells] == 0} {
  error "eco: no cells in $start_file"
}

# The clock tree stays as it is: every cell that drives a clock net, the
# clock nets themselves and the macros are kept from the repairs.
set kept_cells 0
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr kept_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept_cells
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "eco: round $round keeps $kept_nets clock nets and their $kept_cells driving cells"

# Repair setup with the round's moves on the extracted wires, then hold.
# Fill comes out first so that larger and new cells find room, and goes
# back once they are placed.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin \
  -sequence [join $eco_moves ,] -skip_last_gasp {*}$::env(FLOW_ECO_SETUP_ARGS)
# Hold is repaired only where it misses the margin: the base layout's hold
# padding stays, and no end that meets it gets more.
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp {*}$::env(FLOW_ECO_HOLD_ARGS)

# Place the new and resized cells; every other cell is locked in place.
set repaired_cells [cell_states $block]
set locked {}
dict for {name state} $repaired_cells {
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [lindex $state 0]} {
    set inst [$block findInst $name]
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "FIXED"} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Reroute the nets whose pins changed or moved: those of new, resized and
# moved cells, and nets that the repair created.
set placed_cells [cell_states $block]
set touched [dict create]
dict for {name state} $placed_cells {
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
puts "eco: round $round reroutes $rerouted nets"

# Judge the round on its timing before detailed routing: sign-off's
# extraction where nothing changed, the repair's estimates where it did.
lassign [round_timing "after global route"] setup_groute tns_groute hold_groute
if {$setup_groute < $eco_accept_wns} {
  error [format "eco: round %s does not converge: setup WNS %.3f ns before detailed routing, under its accept_wns %.3f ns" \
    $round $setup_groute $eco_accept_wns]
}

# Route the touched nets in detail, fill and connect the supplies.
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $eco_dir/route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $eco_dir/final_drc.rpt
set markers 0
set drc [open $eco_dir/final_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
set antennas [check_antennas -report_file $eco_dir/antennas.txt]
puts "eco: round $round routing: $markers router DRC violations, $antennas antenna violations"

# Counts of this round, and of all rounds against the ECO's start
set after_cells [cell_states $block]
lassign [cell_changes $before_cells $after_cells] added removed resized moved
puts [format "eco: round %s changes: %d added, %d removed, %d resized, %d moved, %d nets rerouted" \
  $round $added $removed $resized $moved $rerouted]
lassign [cell_changes $start_cells $after_cells] all_added all_removed all_resized all_moved
set share [expr {100.0 * ($all_added + $all_removed + $all_resized + $all_moved) / [dict size $start_cells]}]
puts [format "eco: rounds 1 to %s against the start: %d added, %d removed, %d resized, %d moved of %d placed, %.2f %% changed (goal 4 %%)" \
  $round $all_added $all_removed $all_resized $all_moved [dict size $start_cells] $share]

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
lassign [round_timing "after, flow extraction"] setup_after tns_after hold_after groups_after
write_worst_paths $eco_dir/paths_after.txt
report_checks -path_delay min -group_path_count 5 -digits 3 -scene fast > $eco_dir/hold.txt
report_sram_advance eco $eco_dir/sram_advance.tsv

# this round's record line
set record [open $eco_dir/round.tsv w]
puts $record "round\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\tadded\tremoved\tresized\tmoved\tnets_rerouted\tshare_pct\tgroups"
set group_text {}
dict for {group slack} $groups_after {
  lappend group_text [format "%s=%.3f" $group $slack]
}
puts $record [format "%s\t%.3f\t%.3f\t%.3f\t%d\t%d\t%d\t%d\t%d\t%.2f\t%s" $round $setup_after $tns_after $hold_after \
  $added $removed $resized $moved $rerouted $share [join $group_text " "]]
close $record

if {$markers > 0 || $antennas > 0} {
  error "eco: round $round left $markers router DRC violations and $antennas antenna violations"
}
