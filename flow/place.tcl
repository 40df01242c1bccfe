# Azores-MV placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
read_libraries
read_constraints
set_dont_use $dont_use_cells
eval $::env(FLOW_STEP_TCL)

# place once with the pins free, then stitch the chains by location
global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl

# place again in the zones, with the pins where the floorplan fixed them
global_placement -density $place_density

# Release the zone fences before the timed placement, because the placer
# keeps every cell that joins no fence, repair buffers included, outside all
# of them. Starting from the zoned placement keeps the units in their zones.
# The placement keeps none of its own buffering for timing, which repair
# would only build over, and leaves the limits to repair_design.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

# Share the tie cells among neighbouring pins of one macro, or of the cells,
# and mark their nets so that no repair splits them or puts a repeater on
# them. A tie has no timing arc and its capacitance limit would allow far
# more wire, so it takes up to the fanout limit of pins within 45 um of the
# first, four bit slices of the tile SRAM.
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_loads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_pins $master]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set owner [expr {[[$load getMaster] isBlock] ? [$load getName] : "cells"}]
      lassign [$iterm getAvgXY] found x y
      dict lappend tie_loads [list $master $owner] [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# Take the westmost free pin and the nearest free pins within the span of it.
set tie_count 0
set tie_widest 0
dict for {key loads} $tie_loads {
  lassign $key master owner
  set free [lsort -real -index 1 $loads]
  while {[llength $free] > 0} {
    lassign [lindex $free 0] first seed_x seed_y
    set near {}
    foreach entry $free {
      lassign $entry iterm x y
      if {$x - $seed_x > $tie_span} {
        break
      }
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $tie_span} {
        lappend near [list $distance $entry]
      }
    }
    set group [lmap pair [lrange [lsort -real -index 0 $near] 0 [expr {$fanout_limit - 1}]] {lindex $pair 1}]
    set free [lmap entry $free {expr {$entry in $group ? [continue] : $entry}}]

    # Stand the tie at the middle of its pins, in front of the pin edge of a macro.
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    if {$owner ne "cells"} {
      set box [[$block findInst $owner] getBBox]
      set middle [ord::dbu_to_microns [$box yCenter]]
      set y [expr {$y > $middle ? $y + $macro_halo_y + 2 : $y - $macro_halo_y - 2}]
    }
    set name [string map {sg13g2_tie tie_} $master]_[incr tie_count]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [dict get $tie_pins $master]] connect $net
    foreach entry $group {
      [lindex $entry 0] connect $net
    }
    $net setDoNotTouch 1
    set tie_widest [expr {max($tie_widest, [llength $group])}]
  }
}
puts "ties: [tcl::mathop::+ {*}[lmap loads [dict values $tie_loads] {llength $loads}]] pins on $tie_count tie cells, at most $tie_widest on one"

# Split a list of {pin x y} into as few groups of at most size pins as can
# be, cutting across the wider side at the share of the groups on each side.
proc split_by_place {entries size} {
  set count [llength $entries]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $entries]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $size] [split_by_place [lrange $sorted $cut end] $size]
}

# Give every net of over four times the fanout limit in loads that reaches
# no clock pin (scan_en and the resets) a tree by place, with a buffer for
# each group of loads at every level. Repair then adds repeaters only where
# a long wire of the tree needs one, where on its own it built about 40%
# more buffers than the fanout limit asks for.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] <= 4 * $fanout_limit} {
    continue
  }
  set clocked 0
  foreach iterm $loads {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    set port [expr {[llength $cell] == 1 ? [$cell find_liberty_port [[$iterm getMTerm] getName]] : "NULL"}]
    if {$port ne "NULL" && $port ne "" && ([get_property $port is_clock] || [get_property $port is_register_clock])} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend wide_nets $net
  }
}
set tree_count 0
foreach net $wide_nets {
  set levels 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $fanout_limit} {
      break
    }
    foreach group [split_by_place $loads $fanout_limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set name fanout_tree_[incr tree_count]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      foreach entry $group {
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
    }
    incr levels
  }
  puts "trees: [$net getName] in $levels levels"
}
puts "trees: $tree_count buffers on [llength $wide_nets] nets"

# repair and legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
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
