# Azores-MV scan stitch

set block [ord::get_db_block]
set db [ord::get_db]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master"
    }
  }
  return none
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# sort the scan flops by clock port
set scan_masters [dict values $scan_map]
set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
  dict set clock_of $inst $root
}
dict for {root flops} $domains {
  puts "scan: [llength $flops] flops on $root"
}
foreach root [dict keys $domains] {
  if {$root ni {clk_core clk_reg}} {
    error "scan: flops on $root, which is neither clk_core nor clk_reg"
  }
}

# A synchronizer's first stage, or any flop that loads a port, a constant or
# another clock's flop, never ends a chain, so scan_out stays clear of crossings.
proc unsafe_end {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    return [expr {[dict exists $::clock_of $source] && [dict get $::clock_of $source] ne [dict get $::clock_of $inst]}]
  }
  return 1
}

# Order flops in strips along x, every other strip walked back, so that each
# link of the chain is short.
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend keyed [list [expr {int($y / $strip)}] $x $inst]
  }
  set bands [dict create]
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    dict lappend bands [lindex $entry 0] [lindex $entry 2]
  }
  set ordered {}
  set walk 0
  dict for {band row} $bands {
    if {[incr walk] % 2 == 0} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
  }
  set ordered
}

# The gate whose clock a flop takes, or the free clock. Neighbours behind
# different gates see the skew between their trees on the short scan link,
# which then needs hold buffers.
proc clock_leaf {inst} {
  set driver [output_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return free
}

# Walk the flops of one clock leaf after another, each leaf in its own
# strips, the leaves in the order of their middles along x.
proc leaf_serpentine {flops strip} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [location $inst] 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -index 0 -real $keyed] {
    lappend ordered {*}[serpentine [lindex $entry 1] $strip]
  }
  puts "scan: [llength $flops] flops in [dict size $leaves] clock leaves"
  set ordered
}

# split clk_core into equal spans along x, and give clk_reg a chain of its own
set core_flops {}
foreach inst [dict get $domains clk_core] {
  lappend core_flops [list [lindex [location $inst] 0] $inst]
}
set core_flops [lsort -index 0 -real $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_core}]
  set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
  set members {}
  foreach entry [lrange $core_flops $first $last] {
    lappend members [lindex $entry 1]
  }
  dict set chains $chain [leaf_serpentine $members $scan_strip]
}
dict set chains $scan_chain_reg [leaf_serpentine [dict get $domains clk_reg] $scan_strip]

proc q_net {inst index} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_$index"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# stitch each chain from scan_in to a buffer on scan_out
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $report_dir/scan_chains.txt w]
set order [open $report_dir/scan_order.txt w]
puts $report "# chain clocks length first last"
set link 0
dict for {chain members} $chains {
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [unsafe_end [lindex $members $end]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set tail [lindex $members $end]
    set members [lreplace $members $end $end]
    lappend members $tail
  }

  set previous [port_net "scan_in\[$chain\]"]
  set clocks {}
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst [incr link]]
    set clock [dict get $clock_of $inst]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    puts $order "$chain [$inst getName]"
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  # Remove what held the port low before the stitch: synthesis drives each
  # scan output from a tie through a buffer, which would drive nothing now.
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
  }
  while {$tied ne "NULL"} {
    set driver [output_driver $tied]
    set unread [expr {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1}]
    if {!$unread} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set next [[$source findITerm A] getNet]
      } elseif {![string match sg13g2_tie* $master]} {
        break
      }
      odb::dbInst_destroy $source
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain [join $clocks ,] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  puts "scan: chain $chain on [join $clocks ,], [llength $members] flops"
}
close $report
close $order
global_connect
