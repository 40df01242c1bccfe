# Azores-MV repair census

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set census_db $::env(FLOW_CENSUS_DB)
set census_report $::env(FLOW_CENSUS_REPORT)
read_libraries
read_db $census_db
set block [ord::get_db_block]
puts "repairs: [llength [$block getInsts]] instances in $census_db"

# Read the limits from the Liberty files: the capacitance limit of each
# cell's output, the tightest slew limit of its inputs and the fanout limit.
set cap_limit [dict create]
set slew_limit [dict create]
set fanout_limit 0
foreach lib $lib_files {
  set file [open $lib]
  set default_cap 0
  set default_slew 0
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default_cap $value
    } elseif {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default_slew $value
    } elseif {[regexp {^\s*default_max_fanout\s*:\s*"?([0-9]+)} $line -> value]} {
      set fanout_limit [expr {$fanout_limit == 0 ? $value : min($fanout_limit, $value)}]
    } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      dict set cap_limit $cell $default_cap
      dict set slew_limit $cell $default_slew
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      dict set cap_limit $cell $value
    } elseif {$cell ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      dict set slew_limit $cell [expr {min([dict get $slew_limit $cell], $value)}]
    }
  }
  close $file
}
if {$fanout_limit == 0 || [dict size $cap_limit] == 0} {
  error "repairs: no fanout or capacitance limit in $lib_files"
}

# signal wire per micron from the platform's estimates
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_res wire_cap]} {
  error "repairs: no signal wire values in $platform_dir/setRC.tcl"
}

# Sort the masters: tie cells, repeaters (one input, whose output is that
# input or its inverse) and the rest.
set family [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set cell [get_lib_cells -quiet */$name]
    dict set family $name other
    if {[llength $cell] != 1 || [$master isBlock]} {
      continue
    }
    set inputs {}
    set functions {}
    foreach pin [get_lib_pins -of_objects $cell] {
      switch [get_property $pin direction] {
        input {lappend inputs [get_property $pin name]}
        output {lappend functions [get_property $pin function]}
      }
    }
    if {[llength $functions] != 1} {
      continue
    }
    set function [lindex $functions 0]
    if {$function in {0 1}} {
      dict set family $name tie
    } elseif {[llength $inputs] == 1 && [string map {( "" ) "" ! ""} $function] eq [lindex $inputs 0]} {
      dict set family $name repeater
    }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Design repair names its buffers by the step that made them, and the
# flow's own trees of scan_en and the resets are counted with them. Tracing
# runs through these and through the hold and port buffers, which also stand
# on the nets of synthesis.
set repair_pattern {^(rebuffer|load_slew|max_cap|max_length|fanout|wire|fanout_tree_)\d+$}
set added_pattern {^(rebuffer|load_slew|max_cap|max_length|fanout|wire|fanout_tree_|hold|input|output)\d+$}
proc added_repeater {inst} {
  expr {[dict get $::family [[$inst getMaster] getName]] eq "repeater" && [regexp $::added_pattern [$inst getName]]}
}

# Find the driver of a net of synthesis behind a chain of added repeaters:
# a pin, or an input port.
proc root_of {inst} {
  while {1} {
    set input [input_iterm $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
      return ""
    }
    if {![added_repeater [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

proc place_of {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  lassign [$term getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# rectilinear spanning tree over a list of points
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set best [lrepeat $count 1e30]
  set done [lrepeat $count 0]
  set current 0
  lset done 0 1
  set total 0.0
  for {set step 1} {$step < $count} {incr step} {
    set x0 [lindex $xs $current]
    set y0 [lindex $ys $current]
    set next -1
    set nearest 1e30
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      set distance [expr {abs([lindex $xs $i] - $x0) + abs([lindex $ys $i] - $y0)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
      if {[lindex $best $i] < $nearest} {
        set nearest [lindex $best $i]
        set next $i
      }
    }
    lset done $next 1
    set total [expr {$total + $nearest}]
    set current $next
  }
  return $total
}

proc unit_of_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[a-z_]+|g_bank\[\d+\])\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_capacitance {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_caps $key]} {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    set port [expr {[llength $cell] == 1 ? [$cell find_liberty_port [[$iterm getMTerm] getName]] : "NULL"}]
    dict set ::pin_caps $key [expr {$port eq "NULL" || $port eq "" ? 0.0 : [get_property $port capacitance]}]
  }
  dict get $::pin_caps $key
}
set pin_caps [dict create]

# Give every cell the unit of its path. A cell of synthesis without one
# takes the unit of a cell that it feeds, as the floorplan's fences do.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set unit [unit_of_name [$inst getName]]
  if {$unit ne "top"} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {[$source getIoType] eq "OUTPUT" && ![dict exists $unit_of $driver]} {
          dict set unit_of $driver [dict get $unit_of $inst]
          lappend next $driver
        }
      }
    }
  }
  set queue $next
}
proc unit_of_inst {inst} {
  expr {[dict exists $::unit_of $inst] ? [dict get $::unit_of $inst] : "top"}
}

# group the design repair buffers by the net of synthesis that they carry
set roots [dict create]
set repair_count 0
foreach inst [$block getInsts] {
  if {![regexp $repair_pattern [$inst getName]] || [dict get $family [[$inst getMaster] getName]] ne "repeater"} {
    continue
  }
  incr repair_count
  set root [root_of $inst]
  if {$root eq ""} {
    error "repairs: [$inst getName] has no driver"
  }
  dict lappend roots $root $inst
}
puts "repairs: $repair_count buffers of design repair and fanout trees on [dict size $roots] nets of synthesis"

# the driving cell that the constraints give the input ports
set sdc [open $sdc_file]
set port_driver ""
regexp {set_driving_cell -lib_cell (\S+)} [read $sdc] -> port_driver
close $sdc

# Walk each net of synthesis forward through the added repeaters to its
# sinks, and measure it as if it had none: sinks, pin and wire capacitance,
# wire length over spanning trees of its parts, the reach to the farthest
# sink and the slew of one RC stage over that reach.
set trees {}
dict for {root buffers} $roots {
  if {[string match *dbBTerm* $root]} {
    set driver_name "port [$root getName]"
    set master $port_driver
    set driver_unit port
  } else {
    set master [[[$root getInst] getMaster] getName]
    set driver_name "[[$root getInst] getName]/[[$root getMTerm] getName]"
    set driver_unit [unit_of_inst [$root getInst]]
  }
  set origin [place_of $root]
  set cell [get_lib_cells -quiet */$master]
  set resistance 0.0
  if {[llength $cell] == 1} {
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set resistance [get_property $pin drive_resistance]
      }
    }
  }
  set sinks {}
  set repeaters {}
  set length 0.0
  set reach 0.0
  set pin_cap 0.0
  set frontier [list [$root getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [place_of $iterm]
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[added_repeater $inst] && [output_iterm $inst] ne "NULL"} {
          lappend repeaters $inst
          lappend next [[output_iterm $inst] getNet]
          continue
        }
        lappend sinks $iterm
        set pin_cap [expr {$pin_cap + [pin_capacitance $iterm]}]
        lassign [place_of $iterm] x y
        set reach [expr {max($reach, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
      }
      foreach bterm [$net getBTerms] {
        lappend points [place_of $bterm]
        if {$bterm ne $root} {
          lappend sinks $bterm
          lassign [place_of $bterm] x y
          set reach [expr {max($reach, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
        }
      }
      set length [expr {$length + [spanning_length $points]}]
    }
    set frontier $next
  }
  if {[llength $sinks] < 1000} {
    set length [spanning_length [concat [list $origin] [lmap sink $sinks {place_of $sink}]]]
  }
  set wire [expr {$length * $wire_cap}]
  set load [expr {$pin_cap + $wire}]
  set slew [expr {log(4) * ($resistance * $load + 0.5 * $wire_res * $wire_cap * $reach * $reach)}]
  set tightest 1e30
  set units {}
  set resets 0
  set gates 0
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      continue
    }
    set sink_master [[$sink getInst] getMaster]
    if {[dict exists $slew_limit [$sink_master getName]]} {
      set tightest [expr {min($tightest, [dict get $slew_limit [$sink_master getName]])}]
    }
    set pin [[$sink getMTerm] getName]
    if {$pin in {RESET_B SET_B}} {
      incr resets
    }
    if {$pin eq "GATE" && [string match *lgcp* [$sink_master getName]]} {
      incr gates
    }
    dict set units [unit_of_inst [$sink getInst]] 1
  }
  lappend trees [dict create root $root driver $driver_name master $master unit $driver_unit \
    buffers $buffers repeaters $repeaters sinks [llength $sinks] resets $resets gates $gates \
    units [dict keys $units] length $length reach $reach load $load slew $slew \
    cap_limit [expr {[dict exists $cap_limit $master] ? [dict get $cap_limit $master] : 0}] \
    slew_limit $tightest]
}


# Class each net by its driver and sinks, first rule first.
set classes {
  constants    "driven by a tie cell"
  scan_en      "the scan_en port"
  resets       "over half of the sinks are reset or set pins (rst_n, link_rst_n)"
  sram_outputs "driven by an SRAM output pin"
  write_bus    "from u_tile_writer to the bank slices"
  read_returns "from a bank slice to u_compositor"
  enables      "a clock gate enable, or over 4 times the fanout limit in sinks"
  rest         "every other net"
}
proc class_of {tree} {
  dict with tree {
    set bank_sinks [llength [lsearch -all -glob $units {g_bank*}]]
    if {[dict get $::family $master] eq "tie"} {
      return constants
    } elseif {$driver eq "port scan_en"} {
      return scan_en
    } elseif {2 * $resets > $sinks} {
      return resets
    } elseif {[string match *dbITerm* $root] && [[[$root getInst] getMaster] isBlock]} {
      return sram_outputs
    } elseif {$unit eq "u_tile_writer" && $bank_sinks > 0} {
      return write_bus
    } elseif {[string match g_bank* $unit] && "u_compositor" in $units} {
      return read_returns
    } elseif {$gates > 0 || $sinks > 4 * $::fanout_limit} {
      return enables
    }
  }
  return rest
}

# Find the limits that each net would break without its buffers. Tie cells
# have no timing arc, so constants have no slew.
proc broken_limits {tree class} {
  set broken {}
  dict with tree {
    if {$sinks > $::fanout_limit} {
      lappend broken fanout
    }
    if {$cap_limit > 0 && $load > $cap_limit} {
      lappend broken capacitance
    }
    if {$class ne "constants" && $slew > $slew_limit} {
      lappend broken slew
    }
  }
  return $broken
}

set steps {rebuffer load_slew max_cap max_length fanout wire fanout_tree_}
set tally [dict create]
set worst [dict create]
foreach tree $trees {
  set class [class_of $tree]
  set broken [broken_limits $tree $class]
  dict incr tally [list $class nets]
  dict incr tally [list $class sinks] [dict get $tree sinks]
  foreach buffer [dict get $tree buffers] {
    regexp {^([a-z_]+)\d+$} [$buffer getName] -> step
    dict incr tally [list $class step_$step]
    dict incr tally [list $class buffers]
    dict incr tally [list $class [expr {[llength $broken] ? "limited" : "unlimited"}]]
  }
  foreach limit $broken {
    dict incr tally [list $class $limit]
  }
  if {[llength $broken] == 0} {
    dict incr tally [list $class within]
  }
  dict lappend worst $class [list [llength [dict get $tree buffers]] $tree $broken]
}
proc count {class column} {
  expr {[dict exists $::tally [list $class $column]] ? [dict get $::tally [list $class $column]] : 0}
}

# Count the tie cells, the pins that each holds and the wire of its net,
# and any repeater that carries a constant.
set ties 0
set tie_pins 0
set widest_tie 0
set longest_tie 0.0
set constant_repeaters 0
foreach inst [$block getInsts] {
  if {[dict get $family [[$inst getMaster] getName]] ne "tie"} {
    continue
  }
  incr ties
  set output [output_iterm $inst]
  if {$output eq "NULL"} {
    continue
  }
  set points {}
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    lappend points [place_of $iterm]
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  set frontier [list [$output getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [dict get $family [[$inst getMaster] getName]] eq "repeater" && [output_iterm $inst] ne "NULL"} {
          incr constant_repeaters
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set frontier $next
  }
  incr tie_pins $loads
  set widest_tie [expr {max($widest_tie, $loads)}]
  set longest_tie [expr {max($longest_tie, [spanning_length $points])}]
}

# repair repeaters whose one load is another repair repeater
set chained 0
set inverter_pairs 0
foreach inst [$block getInsts] {
  if {![regexp $repair_pattern [$inst getName]] || [dict get $family [[$inst getMaster] getName]] ne "repeater"} {
    continue
  }
  set output [output_iterm $inst]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {[regexp $repair_pattern [$next getName]] && [dict get $family [[$next getMaster] getName]] eq "repeater"} {
    incr chained
    if {[string match *inv* [[$inst getMaster] getName]] && [string match *inv* [[$next getMaster] getName]]} {
      incr inverter_pairs
    }
  }
}

# write the report
set report [open $census_report w]
puts $report "Design repair buffers and fanout trees of $census_db\n"
puts $report "Each buffer is traced back over repair, hold and port buffers to the driver of its net of synthesis,"
puts $report "and the net is classed by the first rule that it meets:"
foreach {class rule} $classes {
  puts $report [format "  %-13s %s" $class $rule]
}
puts $report "Steps by name: rebuffer from timing-driven global placement, load_slew, max_cap, max_length, fanout and wire from repair_design"
puts $report "(setup repair names its buffers alike), tree from the flow's own trees of nets over 4 times the fanout limit."
puts $report [format "Limits without the buffers: fanout over %d sinks, pin and wire capacitance over the driver's limit," $fanout_limit]
puts $report "slew of one RC stage over the reach to the farthest sink (ln 4 times the driver's resistance by the load"
puts $report [format "plus half the wire's RC) over the tightest sink limit; wire %.3g kohm and %.3g pF per um." $wire_res $wire_cap]

puts $report "\nBuffers by class"
puts $report [format "%-13s %7s %8s %9s %7s %10s %6s %4s %5s %6s %7s %6s %4s %4s %6s %8s  %s" class buffers rebuffer load_slew max_cap max_length fanout wire tree nets sinks fanout cap slew within unneeded limits]
set total_buffers 0
foreach {class rule} $classes {
  set limits [lsort -stride 2 -index 1 -integer -decreasing [list fanout [count $class fanout] capacitance [count $class capacitance] slew [count $class slew]]]
  set limits [lmap {limit nets} $limits {expr {$nets > 0 ? $limit : [continue]}}]
  if {[count $class nets] > 0 && [llength $limits] == 0} {
    set limits none
  }
  puts $report [format "%-13s %7d %8d %9d %7d %10d %6d %4d %5d %6d %7d %6d %4d %4d %6d %8d  %s" $class [count $class buffers] \
    {*}[lmap step $steps {count $class step_$step}] [count $class nets] [count $class sinks] \
    [count $class fanout] [count $class capacitance] [count $class slew] [count $class within] [count $class unlimited] [join $limits ", "]]
  incr total_buffers [count $class buffers]
}
puts $report [format "%-13s %7d" total $total_buffers]
puts $report "fanout, cap, slew: nets over that limit without their buffers; within: nets over none;"
puts $report "unneeded: buffers on nets that are over no limit without them"

puts $report "\nLargest nets of each class (buffers, sinks, length and reach in um, load and slew against the limit)"
foreach {class rule} $classes {
  if {![dict exists $worst $class]} {
    continue
  }
  foreach entry [lrange [lsort -integer -index 0 -decreasing [dict get $worst $class]] 0 2] {
    lassign $entry buffers tree broken
    set values [lmap key {driver sinks length reach load cap_limit slew slew_limit} {dict get $tree $key}]
    lassign $values driver sinks length reach load limit slew tightest
    puts $report [format "  %-13s %-52s %5d %5d %9.1f %7.1f %7.3f/%.3f pF %7.3f/%.3f ns  %s" $class \
      [string range $driver 0 51] $buffers $sinks $length $reach $load $limit $slew \
      [expr {$tightest < 1e29 ? $tightest : 0}] [expr {[llength $broken] ? [join $broken ", "] : "none"}]]
  }
}

puts $report "\nTie cells"
puts $report [format "  %d tie cells hold %d pins, at most %d on one, over at most %.1f um of wire" $ties $tie_pins $widest_tie $longest_tie]
puts $report "  $constant_repeaters repeaters carry a constant"
puts $report "\nRepair repeaters whose one load is another repair repeater: $chained, $inverter_pairs of them inverter pairs"
close $report
puts "repairs: report $census_report"

# The classes must account for every design repair buffer.
if {$total_buffers != $repair_count} {
  puts "repairs: FAIL the classes hold $total_buffers of $repair_count buffers"
  exit 1
}
foreach {class rule} $classes {
  puts [format "repairs: %-13s %5d buffers on %4d nets, %4d of them on nets over no limit" $class [count $class buffers] [count $class nets] [count $class unlimited]]
}
puts "repairs: pass, $repair_count buffers of design repair and fanout trees, $ties tie cells, $constant_repeaters repeaters on constants"
