# Azores-MV clock tree procedures

# kinds of cells in a clock network
proc clock_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc gate_cell {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# Follow a clock net down through buffers and gates to its sink pins.
proc clock_network {net} {
  set registers {}
  set macros {}
  set nets {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      lappend nets $current
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[clock_cell $inst]} {
          set out [output_net $inst [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        } elseif {[gate_cell $inst] && $pin eq "CLK"} {
          set out [output_net $inst GCLK]
        } elseif {[[$inst getMaster] isBlock]} {
          lappend macros "[$inst getName]/$pin"
          continue
        } else {
          lappend registers "[$inst getName]/$pin"
          continue
        }
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  list $registers $macros $nets
}

# Latency without the OCV derates: the slow corner's late arrival and the
# fast corner's early arrival, each taken back to nominal.
proc pin_latency {pin corner} {
  if {$corner eq "slow"} {
    expr {[get_property [get_pins $pin] arrival_max_rise] / $::ocv_late}
  } else {
    expr {[get_property [get_pins $pin] arrival_min_rise] / $::ocv_early}
  }
}

proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_latency $pin $corner]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

# the registers of each SRAM's own unit, which drive and take its pins
proc sram_neighbours {} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^(g_bank\\?\[\d+\\?\])\.} [$inst getName] -> unit] || [regexp {^(u_vaccum)\.} [$inst getName] -> unit]} {
      dict lappend units $unit "[$inst getName]/CLK"
    }
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    regexp {^(g_bank\\?\[\d+\\?\]|u_vaccum)\.} $name -> unit
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend clocks "$name/[[$iterm getMTerm] getName]"
      }
    }
    dict set found $name [list $clocks [dict get $units $unit]]
  }
  return $found
}

# Report how far each SRAM is clocked ahead of the registers of its unit,
# and return the least advance at each corner.
proc report_sram_advance {stage file} {
  set report [open $file w]
  puts $report "sram\tadvance_slow_ns\tadvance_fast_ns\tlatency_slow_ns\tlatency_fast_ns"
  set least [dict create slow 1e9 fast 1e9]
  set most [dict create slow -1e9 fast -1e9]
  dict for {sram pins} [sram_neighbours] {
    lassign $pins clocks registers
    set advances {}
    set latencies {}
    foreach corner {slow fast} {
      set latency [mean_latency $clocks $corner]
      set advance [expr {[mean_latency $registers $corner] - $latency}]
      dict set least $corner [expr {min([dict get $least $corner], $advance)}]
      dict set most $corner [expr {max([dict get $most $corner], $advance)}]
      lappend advances [format %.3f $advance]
      lappend latencies [format %.3f $latency]
    }
    puts $report [join [concat [list [string map {\\ ""} $sram]] $advances $latencies] \t]
  }
  close $report
  puts [format "sram: %s clock advance %.3f to %.3f ns slow, %.3f to %.3f ns fast" $stage \
    [dict get $least slow] [dict get $most slow] [dict get $least fast] [dict get $most fast]]
  return $least
}

# Every clock net must stay within the fanout limit, and no register may
# hang on a port or a gate without a buffer of the tree.
proc check_clock_nets {} {
  set block [ord::get_db_block]
  set faults {}
  foreach port {clk_core clk_reg} {
    lassign [clock_network [[$block findBTerm $port] getNet]] registers macros nets
    foreach net $nets {
      set loads 0
      set bare 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
          set inst [$iterm getInst]
          if {![clock_cell $inst] && ![gate_cell $inst] && ![[$inst getMaster] isBlock]} {
            incr bare
          }
        }
      }
      set driver_is_tree 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [clock_cell [$iterm getInst]]} {
          set driver_is_tree 1
        }
      }
      if {$loads > $::clock_fanout || ($bare > 0 && !$driver_is_tree)} {
        lappend faults [list $net $loads $bare]
      }
    }
    puts "clocks: $port reaches [llength $registers] registers and [llength $macros] SRAM pins over [llength $nets] nets"
  }
  return $faults
}

# Count the buffers and delay cells that a repair put in front of SRAM input
# pins: those missing from the names taken before it.
proc count_sram_hold_cells {before} {
  set cells [dict create]
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set found 0
      while {$net ne "NULL"} {
        set driver ""
        foreach source [$net getITerms] {
          if {[$source getIoType] eq "OUTPUT"} {
            set driver [$source getInst]
          }
        }
        if {$driver eq "" || [dict exists $before [$driver getName]] || ![clock_cell $driver]} {
          break
        }
        dict set cells [$driver getName] 1
        set found 1
        set net [[$driver findITerm A] getNet]
      }
      incr pins $found
    }
  }
  puts "sram: [dict size $cells] hold cells on $pins SRAM input pins"
}

# the names of all instances, to tell the cells of a later repair
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Report the spread of the register clock latencies of each clock.
proc report_register_latency {stage} {
  set block [ord::get_db_block]
  foreach port {clk_core clk_reg} {
    set registers [lindex [clock_network [[$block findBTerm $port] getNet]] 0]
    foreach corner {slow fast} {
      set latencies [lmap pin $registers {pin_latency $pin $corner}]
      puts [format "clocks: %s %s latency %.3f to %.3f ns at the %s corner, mean %.3f ns" $stage $port \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $corner [mean_latency $registers $corner]]
    }
  }
}

# the region of a sink: a bank column or an outer zone
proc region_of {x} {
  if {$x < $::bank_zone_x - $::bank_gap / 2} {
    return west
  }
  if {$x > $::bank_zone_end + $::bank_gap / 2} {
    return east
  }
  set column [expr {int(floor(($x - $::bank_zone_x + $::bank_gap / 2) / $::column_pitch))}]
  return column[expr {max(0, min([llength $::column_x] - 1, $column))}]
}

# the middle of pins given as {iterm x y}
proc centroid {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
}

# Place a new cell where asked, for the legalizer to settle.
proc add_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Add a buffer that drives a new net named after it. The net takes a suffix,
# because a Verilog netlist can't hold a cell and a net of one name.
proc add_buffer {name master x y input} {
  set inst [add_cell $name $master $x $y]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Lay a line of repeaters from a point to a buffer, down or up first, so
# that no stretch of wire passes the longest segment, with a repeater at the
# start if asked. Return the buffer's net and the first input pin of the line.
proc lay_line {name input from to master {head 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {abs($x1 - $x0) + $rise}]
  set count [expr {int(ceil($length / $::trunk_segment)) - 1 + $head}]
  set first ""
  for {set i 1} {$i <= $count} {incr i} {
    set way [expr {$length * ($i - $head) / ($count + 1 - $head)}]
    if {$way < $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $way : -$way)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - $rise)}]
      set y $y1
    }
    set input [add_buffer ${name}_repeater_$i $::trunk_buffer $x $y $input]
    if {$first eq ""} {
      set first [[$::block findInst ${name}_repeater_$i] findITerm A]
    }
  }
  set output [add_buffer $name $master $x1 $y1 $input]
  if {$first eq ""} {
    set first [[$::block findInst $name] findITerm A]
  }
  list $output $first
}

# Lay one arm of the trunk from the root through its stops.
proc lay_arm {input from stops} {
  set stop_nets [dict create]
  foreach stop $stops {
    set input [lindex [lay_line clk_core_trunk_$stop $input $from [dict get $::tap_at $stop] $::trunk_buffer] 0]
    dict set stop_nets $stop $input
    set from [dict get $::tap_at $stop]
  }
  return $stop_nets
}

# Route the edits of the open session, estimate, and open the next one.
proc refresh_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Insert a pad buffer in front of one input pin.
proc add_pad {name load x y} {
  set net [$load getNet]
  set inst [add_cell $name $::pad_buffer $x $y]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  $load disconnect
  $load connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

# the mean latency of a tap's registers at the slow corner
proc region_latency {region} {
  mean_latency [dict get $::tap_registers $region] slow
}

# Take one pad out of a chain.
proc remove_pad {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the nets of a tap's chain of pads, from its stop on
proc tap_chain {region} {
  set points {}
  set net [dict get $::stop_nets $region]
  while {$net ne ""} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match clk_core_pad_* [$inst getName]]} {
        set next [output_net $inst X]
      }
    }
    lappend points $net
    set net $next
  }
  return $points
}

# Move an SRAM branch a step later or earlier: along its tap's chain while it
# can, else by a pad of its own.
proc shift_branch {sram step} {
  lassign [dict get $::sram_lines $sram] region name first clocks
  set chain [tap_chain $region]
  set at [lsearch -exact $chain [$first getNet]]
  set pads [lsort -dictionary [lmap inst [$::block getInsts] {
    expr {[string match ${name}_pad_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {$step > 0 && [llength $pads] == 0 && $at >= 0 && $at < [llength $chain] - 1} {
    $first disconnect
    $first connect [lindex $chain [expr {$at + 1}]]
  } elseif {$step > 0} {
    lassign [$first getAvgXY] found x y
    add_pad ${name}_pad_[expr {[llength $pads] + 1}] $first [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  } elseif {[llength $pads] > 0} {
    remove_pad [$::block findInst [lindex $pads end]]
  } elseif {$at > 0} {
    $first disconnect
    $first connect [lindex $chain [expr {$at - 1}]]
  } else {
    return 0
  }
  return 1
}

# How far an SRAM's advance lies from the aim, and how far outside the
# window at the slow corner or under the floor at the fast one, both less a
# margin for the routes to come. Too little advance counts below zero.
proc advance_cost {registers clocks} {
  set slow [expr {[mean_latency $registers slow] - [mean_latency $clocks slow]}]
  set fast [expr {[mean_latency $registers fast] - [mean_latency $clocks fast]}]
  lassign $::sram_advance_window low high
  set margin $::sram_advance_margin
  set short [expr {max(0, $low + $margin - $slow, $::sram_advance_fast + $margin - $fast)}]
  set over [expr {max(0, $slow - $high + $margin)}]
  list [expr {abs($slow - $::sram_advance) + 10 * ($short + $over)}] [expr {$over - $short}]
}

# Try every size of the first and the last buffer of a branch, and return
# the best sizes with their price and how far they leave the window.
proc size_branch {head branch registers clocks} {
  set best ""
  foreach head_master $::sram_buffer_sizes {
    $head swapMaster [$::db findMaster $head_master]
    foreach master $::sram_buffer_sizes {
      $branch swapMaster [$::db findMaster $master]
      refresh_routes
      lassign [advance_cost $registers $clocks] cost outside
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $head_master $master $cost $outside]
      }
    }
  }
  return $best
}
