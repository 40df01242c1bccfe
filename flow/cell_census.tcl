# Azores-MV cell census

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clocks.tcl

set census_db $build_dir/6_final.odb
if {[info exists ::env(FLOW_CENSUS_DB)]} {
  set census_db $::env(FLOW_CENSUS_DB)
}
set census_report $report_dir/cell_census.txt
if {[info exists ::env(FLOW_CENSUS_REPORT)]} {
  set census_report $::env(FLOW_CENSUS_REPORT)
}
read_libraries
read_db $census_db
set block [ord::get_db_block]
puts "census: [llength [$block getInsts]] instances in $census_db"

# Sort every master into a family by its LEF class and Liberty view. A
# repeater is a cell of one input whose output is that input or its inverse.
set families [dict create]
set master_pins [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set family unknown
    set cell [get_lib_cells -quiet */$name]
    if {[$master isBlock]} {
      set family macro
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set family [expr {[string match *decap* $name] ? "decap" : "fill"}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set family tap
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      set family antenna
    } elseif {[llength $cell] != 1} {
      set family unknown
    } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
      set family clock_gate
    } elseif {[get_property $cell is_sequential]} {
      if {[regexp {^sg13g2_s?df} $name] && [$master findMTerm CLK] ne "NULL"} {
        set family register
      }
    } else {
      set inputs {}
      set outputs {}
      set odd 0
      foreach pin [get_lib_pins -of_objects $cell] {
        switch [get_property $pin direction] {
          input {lappend inputs [get_property $pin name]}
          output {lappend outputs [get_property $pin name] [get_property $pin function]}
          default {set odd 1}
        }
      }
      if {!$odd && [llength $outputs] == 2 && [lindex $outputs 1] ne ""} {
        lassign $outputs output function
        if {$function in {0 1}} {
          set family tie
        } elseif {[llength $inputs] == 1 && [string map {( "" ) "" ! ""} $function] eq [lindex $inputs 0]} {
          set family repeater
        } else {
          set family logic
        }
        set expression [string map {! ~ * & + | ' ""} [regsub -all {[A-Za-z_]\w*} $function {$value(&)}]]
        dict set master_pins $name [list $inputs $output $expression]
      }
    }
    dict set families $name $family
  }
}

# the nets of both clock networks
set clock_nets [dict create]
foreach port {clk_core clk_reg} {
  foreach net [lindex [clock_network [[$block findBTerm $port] getNet]] 2] {
    dict set clock_nets $net $port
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Follow repeaters from a pin to a port: back from an input pin, or forward
# from an output pin over nets of one load. Hold buffers can sit between a
# port buffer and its port.
proc reaches_port {iterm forward} {
  for {set step 0} {$step < 8 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    if {$forward} {
      set loads [lmap load [$net getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]
      set next [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    } else {
      set driver [driver_of $net]
      set next [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    set master [expr {$next eq "NULL" ? "" : [[$next getMaster] getName]}]
    if {$master eq "" || [dict get $::families $master] ne "repeater"} {
      return 0
    }
    set iterm [expr {$forward ? [output_iterm $next] : [$next findITerm [lindex [dict get $::master_pins $master] 0 0]]}]
  }
  return 0
}

# Give every instance one kind, from its master's family and, for repeaters,
# from the name that the flow's step gave it.
set rules {
  macro         "master is a block (the SRAMs)"
  fill          "LEF class CORE SPACER, not a decap (filler_placement)"
  decap         "LEF class CORE SPACER named *decap*"
  tap           "LEF class CORE WELLTAP"
  antenna       "LEF class CORE ANTENNACELL (repair_antennas, detailed_route)"
  tie           "Liberty output function 0 or 1 (repair_design splits them per pin)"
  register      "sequential sg13g2_*df* master with a CLK pin"
  clock_gate    "sg13g2_lgcp or sg13g2_slgcp master (from the RTL)"
  clock_tree    "repeater named clkbuf_* (clock_tree_synthesis) or buf* (the flow's split of a clock net over the fanout limit) that drives a net of the clk_core or clk_reg network"
  clock_trunk   "repeater named clk_core_root, _trunk, _tap, _pad or _sram* (the flow's own trunk, taps, pads and SRAM branches) on that network"
  setup         "repeater or logic named split* or clone* (repair_timing -setup)"
  design_repair "repeater named rebuffer*, load_slew*, max_cap*, max_length*, fanout*, wire* (repair_design, also inside timing-driven global_placement)"
  fanout_tree   "repeater named fanout_tree_* (the flow's own trees of scan_en and the resets)"
  hold          "repeater named hold* (repair_timing -hold)"
  port          "repeater named input* or output* (buffer_ports) that reaches its port over repeaters alone"
  scan_out      "repeater named scan_out_buffer_* (scan stitch)"
  logic         "repeater or logic named by synthesis (_N_ or a unit path)"
  unclassified  "any other master or name, or a name that its nets contradict"
}
set kinds [dict create]
set kind_of [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set family [dict get $families $master]
  set output [output_iterm $inst]
  set on_clock [expr {$output ne "NULL" && [dict exists $clock_nets [$output getNet]]}]
  set synthesized [regexp {^(_\d+_|\\?(u_|g_bank).*)$} $name]
  set kind unclassified
  if {$family in {macro fill decap tap antenna tie register clock_gate}} {
    set kind $family
  } elseif {$family eq "repeater" && [regexp {^(clkbuf_|buf\d+$)} $name]} {
    set kind [expr {$on_clock ? "clock_tree" : "unclassified"}]
  } elseif {$family eq "repeater" && [regexp {^clk_core_(root|trunk|tap|pad|sram)} $name]} {
    set kind [expr {$on_clock ? "clock_trunk" : "unclassified"}]
  } elseif {$family ni {repeater logic}} {
    set kind unclassified
  } elseif {$on_clock} {
    set kind unclassified
  } elseif {[regexp {^(split|clone)} $name]} {
    set kind setup
  } elseif {$family eq "logic"} {
    set kind [expr {$synthesized ? "logic" : "unclassified"}]
  } elseif {[regexp {^(rebuffer|load_slew|max_cap|max_length|fanout|wire)\d+$} $name]} {
    set kind design_repair
  } elseif {[regexp {^fanout_tree_\d+$} $name]} {
    set kind fanout_tree
  } elseif {[regexp {^hold\d+$} $name]} {
    set kind hold
  } elseif {[regexp {^input\d+$} $name]} {
    set kind [expr {[reaches_port [$inst findITerm A] 0] ? "port" : "unclassified"}]
  } elseif {[regexp {^output\d+$} $name]} {
    set kind [expr {[reaches_port $output 1] ? "port" : "unclassified"}]
  } elseif {[regexp {^scan_out_buffer_\d+$} $name]} {
    set kind scan_out
  } elseif {$synthesized} {
    set kind logic
  }
  if {$kind eq "unclassified"} {
    lappend strays "$name ($master, family $family)"
  }
  dict set kind_of $inst $kind
  dict lappend kinds $kind $inst
}
puts "census: [llength $strays] instances unclassified"

# count the kinds, and the masters of each
set total [llength [$block getInsts]]
set counted 0
set fill_count 0
foreach kind {fill decap tap} {
  if {[dict exists $kinds $kind]} {
    incr fill_count [llength [dict get $kinds $kind]]
  }
}
set kind_lines {}
foreach {kind rule} $rules {
  set members [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
  incr counted [llength $members]
  set by_master [dict create]
  foreach inst $members {
    dict incr by_master [[$inst getMaster] getName]
  }
  set masters [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    string cat [string map {sg13g2_ ""} $master] " " $count
  }]
  set share ""
  if {$kind ni {fill decap tap}} {
    set share [format %.2f [expr {100.0 * [llength $members] / max(1, $total - $fill_count)}]]
  }
  lappend kind_lines [format "%-14s %7d %7s  %s" $kind [llength $members] $share [join [lrange $masters 0 3] ", "]]
}
set unit_cells [expr {$total - $fill_count - [llength [dict get $kinds macro]]}]

# Find each register's clock source: a clock gate, a port, or other logic.
set gated_by [dict create]
foreach inst [dict get $kinds clock_gate] {
  foreach pin [lindex [clock_network [[$inst findITerm GCLK] getNet]] 0] {
    dict set gated_by [lindex [split $pin /] 0] [$inst getName]
  }
}
set on_port [dict create]
foreach port {clk_core clk_reg} {
  foreach pin [lindex [clock_network [[$block findBTerm $port] getNet]] 0] {
    dict set on_port [lindex [split $pin /] 0] $port
  }
}

# Projections of up to 12 cone inputs onto bit vectors of 4096 patterns
set max_inputs 12
set max_gates 60
set projections {}
set width [expr {1 << $max_inputs}]
for {set index 0} {$index < $max_inputs} {incr index} {
  set run [expr {1 << $index}]
  set vector [expr {((1 << $run) - 1) << $run}]
  for {set span [expr {2 * $run}]} {$span < $width} {set span [expr {2 * $span}]} {
    set vector [expr {$vector | ($vector << $span)}]
  }
  lappend projections $vector
}

# Evaluate the cone's gates in order, with one net forced to a constant.
proc evaluate {gates inputs forced forced_value} {
  foreach {net vector} $inputs {
    set value($net) [expr {$net eq $forced ? $forced_value : $vector}]
  }
  foreach gate $gates {
    lassign $gate out expression pins
    if {$out eq $forced} {
      set value($out) $forced_value
      continue
    }
    foreach {pin net} $pins {
      set value($pin) $value($net)
    }
    set value($out) [expr $expression]
  }
  return $value([lindex $gates end 0])
}

proc order_gates {net drivers done_name gates_name} {
  upvar $done_name done $gates_name gates
  if {[dict exists $done $net]} {
    if {[dict get $done $net] eq "open"} {
      error "census: combinational loop through [$net getName]"
    }
    return
  }
  if {[dict exists $drivers $net]} {
    dict set done $net open
    lassign [dict get $drivers $net] expression pin_nets
    foreach {pin input} $pin_nets {
      order_gates $input $drivers done gates
    }
    lappend gates [list $net $expression $pin_nets]
  }
  dict set done $net closed
}

# Look for a net of the D input's cone that makes D equal Q whenever it sits
# at one value: a load enable. The cone stops at registers, ports, macros and
# the input limit. Its inputs are taken as free, which can only hide an
# enable, never invent one. Return the enable and the value that holds.
proc load_enable {inst} {
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$d_net eq "NULL" || $q_net eq "NULL"} {
    return ""
  }
  set leaves [dict create $d_net 1]
  set constants [dict create]
  set drivers [dict create]
  set closed [dict create]

  # Grow the cone one gate at a time, always by the gate that adds the
  # fewest new inputs, so that chains of repeaters and the reconvergent
  # select lines of a hold mux come in before wide data paths.
  while {[dict size $drivers] < $::max_gates} {
    set best ""
    dict for {net flag} $leaves {
      if {[dict exists $closed $net]} {
        continue
      }
      set driver [driver_of $net]
      set family [expr {$driver eq "NULL" || [llength [$net getBTerms]] > 0 ? "" :
        [dict get $::families [[[$driver getInst] getMaster] getName]]}]
      if {$family eq "tie"} {
        set best [list $net $driver tie {} {}]
        break
      }
      if {$family ni {repeater logic}} {
        dict set closed $net 1
        continue
      }
      lassign [dict get $::master_pins [[[$driver getInst] getMaster] getName]] pins output expression
      set fresh {}
      set pin_nets {}
      foreach pin $pins {
        set input [[[$driver getInst] findITerm $pin] getNet]
        if {$input eq "NULL"} {
          set fresh NULL
          break
        }
        lappend pin_nets $pin $input
        if {![dict exists $leaves $input] && ![dict exists $drivers $input] && ![dict exists $constants $input] && $input ni $fresh} {
          lappend fresh $input
        }
      }
      if {$fresh eq "NULL" || [dict size $leaves] - 1 + [llength $fresh] > $::max_inputs} {
        dict set closed $net 1
        continue
      }
      if {$best eq "" || [llength $fresh] < [llength [lindex $best 4]]} {
        set best [list $net $driver $expression $pin_nets $fresh]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best net driver expression pin_nets fresh
    dict unset leaves $net
    if {$expression eq "tie"} {
      set master [[[$driver getInst] getMaster] getName]
      dict set constants $net [expr {[lindex [dict get $::master_pins $master] 2] eq "1" ? -1 : 0}]
      continue
    }
    dict set drivers $net [list $expression $pin_nets]
    foreach input $fresh {
      dict set leaves $input 1
    }
  }
  if {![dict exists $leaves $q_net] || [dict size $drivers] == 0} {
    return ""
  }

  # order the gates from the inputs to D
  set gates {}
  set done [dict create]
  order_gates $d_net $drivers done gates

  # Take only as many patterns as the cone's inputs need.
  set mask [expr {(1 << (1 << [dict size $leaves])) - 1}]
  set inputs {}
  set index 0
  dict for {net flag} $leaves {
    lappend inputs $net [expr {[lindex $::projections $index] & $mask}]
    incr index
  }
  dict for {net vector} $constants {
    lappend inputs $net $vector
  }
  set q_vector [dict get $inputs $q_net]

  # D must follow Q somewhere, else nothing holds. Where D is low with Q low
  # and high with Q high, it holds. A hold mux follows Q nowhere else.
  set d_low [expr {[evaluate $gates $inputs $q_net 0] & $mask}]
  set d_high [expr {[evaluate $gates $inputs $q_net -1] & $mask}]
  if {$d_low == $d_high} {
    return ""
  }
  set hold [expr {~$d_low & $d_high & $mask}]
  set mux [expr {(($d_low ^ $d_high) & ~$hold & $mask) == 0}]
  if {$hold == $mask} {
    return [list [$q_net getName] always $mux]
  }
  set candidates [concat [dict keys $leaves] [lreverse [lrange [lmap gate $gates {lindex $gate 0}] 0 end-1]]]
  foreach net $candidates {
    if {$net eq $q_net || [dict exists $constants $net]} {
      continue
    }
    foreach level {0 1} {
      set result [evaluate $gates $inputs $net [expr {-$level}]]
      if {(($result ^ $q_vector) & $mask) == 0} {
        return [list [$net getName] $level $mux]
      }
    }
  }
  return [expr {$mux ? [list "" "" 1] : ""}]
}

# A register feeds nothing but the scan chain when every load of its Q is a
# scan data pin.
proc scan_only {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return [expr {$net eq "NULL"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"} {
      return 0
    }
  }
  return 1
}

proc unit_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[a-z_]+|g_bank\[\d+\])\.} $name -> unit]} {
    return $unit
  }
  return top
}

# tally the registers of each unit
set unit_order {u_line_input u_hfilter u_vaccum u_tile_writer}
for {set bank 0} {$bank < 12} {incr bank} {
  lappend unit_order "g_bank\[$bank\]"
}
lappend unit_order u_compositor u_reg_port u_reg_bank_west u_reg_bank_east u_core_reset top
set columns {registers gated ungated_port other_clock enable_loaded enable_ungated held held_ungated always_hold tagged_enable scan_only gates}
set tally [dict create]
set checked 0
set enables_found 0
set clock_strays {}
foreach inst [dict get $kinds register] {
  set name [$inst getName]
  set unit [unit_name $name]
  if {$unit ni $unit_order} {
    lappend unit_order $unit
  }
  set row [dict create]
  dict set row registers 1
  if {[dict exists $gated_by $name]} {
    dict set row gated 1
  } elseif {[dict exists $on_port $name]} {
    dict set row ungated_port 1
  } else {
    dict set row other_clock 1
    lappend clock_strays $name
  }
  lassign [load_enable $inst] enable level mux
  set gated [dict exists $gated_by $name]
  if {$level eq "always"} {
    dict set row always_hold 1
  } elseif {$level ne ""} {
    dict set row enable_loaded 1
    dict set row enable_ungated [expr {!$gated}]
  }
  if {$level in {0 1} || $mux eq "1"} {
    dict set row held 1
    dict set row held_ungated [expr {!$gated}]
  }
  if {[string match {*$_DFFE_*} $name]} {
    dict set row tagged_enable 1
  }
  if {[scan_only $inst]} {
    dict set row scan_only 1
  }
  dict for {column value} $row {
    dict incr tally [list $unit $column] $value
  }
  if {[incr checked] % 2000 == 0} {
    puts "census: $checked registers traced"
  }
}
foreach inst [dict get $kinds clock_gate] {
  dict incr tally [list [unit_name [$inst getName]] gates]
}
puts "census: $checked registers traced, [llength $clock_strays] clocked from neither a gate nor a port"

# Look for cells that serve nothing: outputs without a load, repeaters that
# feed a single repeater, and ties that hold pins which nothing reads.
proc polarity {inst} {
  expr {[string match *~* [lindex [dict get $::master_pins [[$inst getMaster] getName]] 2]] ? "inv" : "buf"}
}

set unloaded [dict create]
set chained [dict create]
foreach inst [$block getInsts] {
  set kind [dict get $kind_of $inst]
  if {$kind in {macro fill decap tap antenna}} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq "NULL"} {
    dict incr unloaded $kind
    continue
  }
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set ports [llength [$net getBTerms]]
  if {[llength $loads] + $ports == 0} {
    dict incr unloaded $kind
  }
  if {[dict get $families [[$inst getMaster] getName]] eq "repeater" && $ports == 0 && [llength $loads] == 1} {
    set next [[lindex $loads 0] getInst]
    if {[dict get $families [[$next getMaster] getName]] eq "repeater"} {
      dict incr chained [list "$kind [polarity $inst]" "[dict get $kind_of $next] [polarity $next]"]
    }
  }
}
# repeaters that carry a tie cell's constant, and the pins at the end
set constant_repeaters [dict create]
set constant_loads 0
set tie_nets [dict create]
foreach inst [dict get $kinds tie] {
  dict set tie_nets [[output_iterm $inst] getNet] 1
}
set frontier [dict keys $tie_nets]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[dict get $families [[$inst getMaster] getName]] eq "repeater" && [output_iterm $inst] ne "NULL"} {
        dict incr constant_repeaters [dict get $kind_of $inst]
        lappend next [[output_iterm $inst] getNet]
      } elseif {![dict exists $tie_nets $net]} {
        incr constant_loads
      }
    }
  }
  set frontier $next
}

set tie_pins [dict create]
foreach inst [dict get $kinds tie] {
  set net [[output_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {[*]}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set group [expr {[string match *BIST* $pin] ? "SRAM BIST pins" : "SRAM pins"}]
    } else {
      set group "[dict get $kind_of [$iterm getInst]] cell inputs"
    }
    dict incr tie_pins [list $group $pin]
  }
}

# write the report
set report [open $census_report w]
puts $report "Cell census of $census_db\n"
puts $report "Rules: each instance takes the first kind whose rule it meets."
foreach {kind rule} $rules {
  puts $report [format "  %-14s %s" $kind $rule]
}
puts $report "A repeater is a Liberty cell of one input whose output is that input or its inverse."
puts $report "Only a name from repair_timing -setup marks a setup buffer. Its rebuffer names match repair_design's and count as design_repair."

puts $report "\nInstances by kind (share of all but fill, decap and tap)"
puts $report [format "%-14s %7s %7s  %s" kind count share% masters]
foreach line $kind_lines {
  puts $report $line
}
puts $report [format "%-14s %7d" total $total]
puts $report [format "%-14s %7d" "sum of kinds" $counted]
puts $report [format "%-14s %7d" "cells" $unit_cells]
puts $report "(cells: all but fill, decap, tap and macros, as the route step counts them)"

puts $report "\nRegisters by unit and clock"
set header [format "%-16s %9s %6s %7s %6s %6s %8s %9s %6s %9s %7s %9s %5s" unit registers gated gated% port other enabled en_ungate held he_ungate tagged scan_only gates]
puts $report $header
set sums [dict create]
foreach unit $unit_order {
  set values [lmap column $columns {
    expr {[dict exists $tally [list $unit $column]] ? [dict get $tally [list $unit $column]] : 0}
  }]
  foreach column $columns value $values {
    dict incr sums $column $value
  }
  lassign $values registers gated port other enabled ungated held held_ungated always tagged unused gates
  if {$registers + $gates == 0} {
    continue
  }
  puts $report [format "%-16s %9d %6d %7.1f %6d %6d %8d %9d %6d %9d %7d %9d %5d" $unit $registers $gated \
    [expr {100.0 * $gated / max(1, $registers)}] $port $other $enabled $ungated $held $held_ungated $tagged $unused $gates]
}
lassign [lmap column $columns {dict get $sums $column}] registers gated port other enabled ungated held held_ungated always tagged unused gates
puts $report [format "%-16s %9d %6d %7.1f %6d %6d %8d %9d %6d %9d %7d %9d %5d" total $registers $gated \
  [expr {100.0 * $gated / max(1, $registers)}] $port $other $enabled $ungated $held $held_ungated $tagged $unused $gates]
puts $report "gated: clock pin reached from a clock gate's GCLK through repeaters; port: from clk_core or clk_reg without a gate"
puts $report "enabled: D input holds Q while one net of its cone (up to $max_inputs inputs and $max_gates gates) is at one value"
puts $report "held: enabled, or D equals Q under some condition of the cone's other inputs and never depends on Q otherwise"
puts $report "en_ungate, he_ungate: of these, clocked without a gate"
puts $report "tagged: synthesis named the register \$_DFFE_; scan_only: Q loads only scan data pins"
puts $report "registers whose D always equals Q: $always"

puts $report "\nCells that drive no load, by kind"
dict for {kind count} $unloaded {
  puts $report [format "  %-14s %6d" $kind $count]
}
if {[dict size $unloaded] == 0} {
  puts $report "  none"
}
puts $report "\nRepeaters whose one load is another repeater, by kind and polarity of both"
dict for {pair count} [lsort -stride 2 -index 1 -integer -decreasing $chained] {
  puts $report [format "  %-36s %6d" [join $pair " -> "] $count]
}
puts $report "\nRepeaters that carry a tie cell's constant, by kind ($constant_loads pins behind them)"
dict for {kind count} $constant_repeaters {
  puts $report [format "  %-14s %6d" $kind $count]
}
if {[dict size $constant_repeaters] == 0} {
  puts $report "  none"
}
puts $report "\nPins held by tie cells"
dict for {key count} [lsort -stride 2 -index 1 -integer -decreasing $tie_pins] {
  puts $report [format "  %-22s %-18s %6d" {*}$key $count]
}
if {[llength $clock_strays] > 0} {
  puts $report "\nRegisters clocked from neither a gate nor a port"
  foreach name [lrange $clock_strays 0 19] {
    puts $report "  $name"
  }
}
if {[llength $strays] > 0} {
  puts $report "\nUnclassified instances (first 50)"
  foreach line [lrange $strays 0 49] {
    puts $report "  $line"
  }
}
close $report
puts "census: report $census_report"

# The kinds must cover every instance once, and the registers every unit.
set faults {}
if {[llength $strays] > 0} {
  lappend faults "[llength $strays] instances unclassified"
}
if {$counted != $total} {
  lappend faults "kinds sum to $counted of $total instances"
}
if {$registers != [llength [dict get $kinds register]]} {
  lappend faults "units hold $registers of [llength [dict get $kinds register]] registers"
}
if {[llength $faults] > 0} {
  puts "census: FAIL [join $faults {, }]"
  exit 1
}
puts "census: pass, $total instances in [dict size $kinds] kinds, $registers registers"
