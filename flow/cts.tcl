# Azores-MV clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clocks.tcl

read_corner_libraries
read_db $build_dir/3_place.odb
read_constraints
set_dont_use $dont_use_cells
eval $::env(FLOW_STEP_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# Put a buffer on every input and output port, so that no port meets logic
# directly. The clock ports get theirs with the tree.
buffer_ports -inputs -outputs

# Pull the first load of each SRAM output to the row in front of its pin,
# or buffer the output there when it has several loads, so that no SRAM
# output drives a long wire into its capacitance limit.
set pulled 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set middle [ord::dbu_to_microns [[$inst getBBox] yCenter]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    lassign [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}] pin_x pin_y
    set loads {}
    set reach 0.0
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
        lassign [lmap value [lrange [$load getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    if {$reach <= $sram_output_reach} {
      continue
    }
    set front [expr {$pin_y > $middle ? $pin_y + $macro_halo_y + 2 : $pin_y - $macro_halo_y - 2}]
    if {[llength $loads] == 1} {
      set load [[lindex $loads 0] getInst]
      $load setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $front]
      $load setPlacementStatus PLACED
    } else {
      insert_buffer -buffer_cell $pad_buffer -net [$net getName] -location [list $pin_x $front]
    }
    incr pulled
  }
}
detailed_placement
puts "sram: $pulled outputs had their first load pulled in front of the pin"

# find the zones from the placed macros
find_zones
set column_pitch [expr {$tile_width + $bank_gap}]
set bank_zone_x [lindex $column_x 0]
set bank_zone_end [expr {[lindex $column_x end] + $tile_width}]
set trunk_y [expr {($channel_south + $channel_north) / 2}]

# sort the clk_core sinks by region, SRAM clock pins apart
set clock_net [[$block findBTerm clk_core] getNet]
set sinks [dict create]
set sram_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins [region_of $x] [list $iterm $x $y]
  } else {
    dict lappend sinks [region_of $x] [list $iterm $x $y]
  }
}

# Put a tap in each bank column on the trunk line and one at the middle of
# the sinks of each outer zone.
set regions {}
set tap_at [dict create]
dict set tap_at west [centroid [dict get $sinks west]]
lappend regions west
for {set column 0} {$column < [llength $column_x]} {incr column} {
  dict set tap_at column$column [list [expr {[lindex $column_x $column] + $tile_width / 2}] $trunk_y]
  lappend regions column$column
}
dict set tap_at east [centroid [dict get $sinks east]]
lappend regions east
foreach region $regions {
  set count [expr {[dict exists $sram_pins $region] ? [llength [dict get $sram_pins $region]] : 0}]
  puts [format "clocks: tap %-8s at %7.1f %7.1f um, %4d sinks, %d SRAM clock pins" $region \
    {*}[dict get $tap_at $region] [llength [dict get $sinks $region]] $count]
}

# take every sink off the port's net
dict for {region entries} $sinks {
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
}
dict for {region entries} $sram_pins {
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
}

# Start the root in the channel below the pin, then run one arm west and one
# east along the trunk line.
set pin_x [ord::dbu_to_microns [[[$block findBTerm clk_core] getBBox] xCenter]]
set root_at [list $pin_x [expr {$channel_north - 4}]]
set root_net [add_buffer clk_core_root $trunk_buffer {*}$root_at $clock_net]
set middle [expr {[llength $column_x] / 2}]
set west_stops [lreverse [lrange $regions 0 $middle]]
set east_stops [lrange $regions [expr {$middle + 1}] end]
set stop_nets [dict merge [lay_arm $root_net $root_at $west_stops] [lay_arm $root_net $root_at $east_stops]]

# hang each region's sinks on its tap
set tap_nets {}
foreach region $regions {
  lassign [dict get $tap_at $region] x y
  set tap_net [add_buffer clk_core_tap_$region $tap_buffer $x [expr {$y + 4}] [dict get $stop_nets $region]]
  foreach entry [dict get $sinks $region] {
    [lindex $entry 0] connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
}

# Give each SRAM a branch of its own from its region's stop: a buffer in the
# first row in front of its clock pins, fed over a line of repeaters that
# starts at the stop. The branch's delay then lies in cells, which scale with
# the corner as the tree does, and the fast corner keeps its share of the
# advance.
set sram_lines [dict create]
dict for {region entries} $sram_pins {
  set by_sram [dict create]
  foreach entry $entries {
    dict lappend by_sram [[[lindex $entry 0] getInst] getName] $entry
  }
  dict for {sram pins} $by_sram {
    regexp {(bank|acc)\\?\[(\d+)} [string map {g_bank bank g_acc acc} $sram] -> kind index
    lassign [centroid $pins] x y
    set box [[[lindex $pins 0 0] getInst] getBBox]
    if {$y > [ord::dbu_to_microns [$box yCenter]]} {
      set y [expr {$y + $macro_halo_y + 2}]
    } else {
      set y [expr {$y - $macro_halo_y - 2}]
    }
    set name clk_core_sram_$kind$index
    lassign [lay_line $name [dict get $stop_nets $region] [dict get $tap_at $region] [list $x $y] $sram_buffer 1] net first
    foreach entry $pins {
      [lindex $entry 0] connect $net
    }
    dict set sram_lines $sram [list $region $name $first [lmap entry $pins {
      format %s/%s $sram [[[lindex $entry 0] getMTerm] getName]
    }]]
  }
}
detailed_placement

# Give every clock gate its depth: the number of gates above it.
set gate_depth [dict create]
set gates [lmap inst [$block getInsts] {expr {[gate_cell $inst] ? $inst : [continue]}}]
foreach gate $gates {
  set depth 0
  set above $gate
  while {$depth <= [llength $gates]} {
    set driver NULL
    foreach iterm [[[$above findITerm CLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![gate_cell $driver]} {
      break
    }
    incr depth
    set above $driver
  }
  dict lappend gate_depth $depth [[output_net $gate GCLK] getName]
}

# Build the trees behind the clock gates first, one depth at a time from the
# deepest, so that each tree sees the delay of the gates and trees below it.
# The taps' trees and the clk_reg tree follow.
set tree_args [list -sink_clustering_size $cluster_size {*}$::env(FLOW_CTS_ARGS)]
foreach depth [lsort -integer -decreasing [dict keys $gate_depth]] {
  set nets [dict get $gate_depth $depth]
  puts "clocks: [llength $nets] gates at depth $depth"
  clock_tree_synthesis {*}$tree_args -clk_nets $nets
}
clock_tree_synthesis {*}$tree_args -clk_nets $tap_nets
clock_tree_synthesis {*}$tree_args -clk_nets [[[$block findBTerm clk_reg] getNet] getName]
set_propagated_clock [all_clocks]

# The builder can hang more clock gates on a tap than the fanout limit, and
# can leave a small clock without a tree. Split such a net's loads by place
# under new buffers, or put a buffer behind its driver.
foreach fault [check_clock_nets] {
  lassign $fault net loads bare
  puts "clocks: net [$net getName] has $loads loads, $bare registers without a tree buffer"
  if {$loads <= $clock_fanout} {
    insert_buffer -buffer_cell $tap_buffer -net [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set groups [expr {int(ceil(double($loads) / $clock_fanout))}]
  for {set group 0} {$group < $groups} {incr group} {
    set names [lmap entry [lrange $pins [expr {$group * $loads / $groups}] [expr {($group + 1) * $loads / $groups - 1}]] {
      lindex $entry 1
    }]
    insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $names]
  }
}
detailed_placement

# Judge the tree on global routes, because the trunk runs on the upper
# layers, which the placement's estimate does not know. An incremental
# session stays open while the tree is tuned.
set_routing
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

# the registers behind each tap
set tap_registers [dict create]
foreach region $regions {
  dict set tap_registers $region [lindex [clock_network [[[$block findInst clk_core_tap_$region] findITerm X] getNet]] 0]
}

# Every tap is padded to one latency: that of the latest tap, or more where
# an SRAM branch, hung on its stop, would not be early enough.
set neighbours [sram_neighbours]
set aim 0.0
foreach region $regions {
  set aim [expr {max($aim, [region_latency $region])}]
}
dict for {sram line} $sram_lines {
  lassign $line region name first clocks
  set registers [lindex [dict get $neighbours $sram] 1]
  set earliest [expr {[mean_latency $clocks slow] + $sram_advance + $sram_advance_margin}]
  set aim [expr {max($aim, $earliest + [region_latency $region] - [mean_latency $registers slow])}]
}
puts [format "clocks: taps balanced to %.3f ns at the slow corner" $aim]

# Insert the pads in batches a step short of the aim, then one at a time.
set pad_count 0
set pad_step 0.1
foreach region $regions {
  lassign [dict get $tap_at $region] x y
  set tap_input [[$block findInst clk_core_tap_$region] findITerm A]
  set pads 0
  set shortfall [expr {$aim - [region_latency $region]}]
  while {$shortfall > $pad_step / 2} {
    set wanted [expr {max(1, int(floor($shortfall / $pad_step)) - 1)}]
    set before [region_latency $region]
    for {set i 0} {$i < $wanted} {incr i} {
      add_pad clk_core_pad_${region}_[incr pads] $tap_input $x [expr {$y + 4}]
    }
    detailed_placement
    refresh_routes
    set pad_step [expr {([region_latency $region] - $before) / $wanted}]
    set shortfall [expr {$aim - [region_latency $region]}]
  }
  incr pad_count $pads
  puts [format "clocks: tap %-8s padded by %2d buffers, %6.3f ns from the aim" $region $pads [expr {-$shortfall}]]
}
puts [format "clocks: %d pad buffers, %.3f ns each at the slow corner" $pad_count $pad_step]

# Step each SRAM branch towards its aim, the advance before the registers of
# its unit, then size the first and last buffers of the branch for the last
# part of a step. Later passes take again the SRAMs that legalizing the last
# pass moved out of their window.
foreach pass {1 2 3} {
  dict for {sram line} $sram_lines {
    lassign $line region name first clocks
    set registers [lindex [dict get $neighbours $sram] 1]
    lassign [advance_cost $registers $clocks] cost outside
    if {$pass > 1 && $outside == 0 && $cost < $sram_advance_margin} {
      continue
    }
    set last 0
    for {set tries 0} {$tries < 40} {incr tries} {
      set miss [expr {[mean_latency $registers slow] - [mean_latency $clocks slow] - $sram_advance}]
      set step [expr {$miss > 0 ? 1 : -1}]
      if {abs($miss) < $pad_step / 5 || $step == -$last || ![shift_branch $sram $step]} {
        break
      }
      refresh_routes
      set now [expr {[mean_latency $registers slow] - [mean_latency $clocks slow] - $sram_advance}]
      if {abs($now) > abs($miss)} {
        shift_branch $sram [expr {-$step}]
        refresh_routes
        break
      }
      set last $step
    }
    set branch [$block findInst $name]
    set head [$first getInst]
    set best [size_branch $head $branch $registers $clocks]

    # Where no size keeps the advance in its window, try one step further.
    if {[lindex $best 3] != 0} {
      set here $best
      set step [expr {[lindex $best 3] > 0 ? 1 : -1}]
      if {[shift_branch $sram $step]} {
        set best [size_branch $head $branch $registers $clocks]
        if {[lindex $best 2] >= [lindex $here 2]} {
          shift_branch $sram [expr {-$step}]
          set best $here
        }
      }
    }
    $head swapMaster [$db findMaster [lindex $best 0]]
    $branch swapMaster [$db findMaster [lindex $best 1]]
  }
  detailed_placement
  refresh_routes
}
dict for {sram line} $sram_lines {
  lassign $line region name first clocks
  set registers [lindex [dict get $neighbours $sram] 1]
  puts [format "clocks: SRAM branch %-20s on %-26s advance %.3f ns slow, %.3f ns fast" $name \
    [[$first getNet] getName] [expr {[mean_latency $registers slow] - [mean_latency $clocks slow]}] \
    [expr {[mean_latency $registers fast] - [mean_latency $clocks fast]}]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Fix every cell of both clock networks in size and place, so that the
# repairs and their legalizing keep the tuned latencies.
set tree_cells 0
foreach port {clk_core clk_reg} {
  foreach net [lindex [clock_network [[$block findBTerm $port] getNet]] 2] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        [$iterm getInst] setDoNotTouch 1
        [$iterm getInst] setPlacementStatus FIRM
        incr tree_cells
      }
    }
  }
}
puts "clocks: $tree_cells cells of the clock networks fixed"

# check every clock net again
set faults [check_clock_nets]
puts "clocks: [llength $faults] clock nets over the fanout limit or without a tree"
if {[llength $faults] > 0} {
  error "clocks: [llength $faults] clock nets left over the fanout limit or without a tree"
}
report_clock_skew

# Time the ports from the tree's mean arrival, as the SDC does once the tree
# is built, then repair setup and hold at both corners on the global routes.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
# Repair setup only where a path fails. On paths that met, the repair's
# last sizing pass still added about 1,200 buffers.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}

set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# route again from scratch for the reports, as the next stage will
global_route -allow_congestion
estimate_parasitics -global_routing

count_sram_hold_cells $before
report_register_latency cts
report_sram_advance cts $report_dir/4_cts_sram_advance.tsv

# report
report_design_area
report_design_area > $report_dir/4_cts_area.txt
report_clock_skew > $report_dir/4_cts_skew.txt
report_stage_timing cts
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -scene slow > $report_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $report_dir/4_cts_hold.txt
write_path_table $report_dir/4_cts_worst.tsv 300

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
