# Azores-MV placed design checks

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build_dir/3_place.odb
read_libraries
set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "check: pass $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

# find constraints that match nothing
sta::redirect_string_begin
read_constraints
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|no match).*$} $messages]
foreach line $unmatched {
  puts "  $line"
}
verdict constraints [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints that match nothing in $sdc_file"

# look for unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^Warning: .*$} $setup]
foreach line [lrange [split [string trim $setup] \n] 0 20] {
  puts "  $line"
}
verdict timing_setup [expr {[llength $warnings] == 0}] "[llength $warnings] warnings from check_setup"

# check that the macros are fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "  $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  $name overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}
verdict macros [expr {$faults == 0 && [llength $macros] == 15}] "[llength $macros] macros, $faults faults"

# check the placement, macros included
set legal [expr {![catch {check_placement -verbose -report_file_name $report_dir/check_placement.txt} message]}]
verdict placement $legal [expr {$legal ? "check_placement clean" : $message}]

# trace the scan enable tree to every scan flop and clock gate
set frontier [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set sinks 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set frontier $next
  incr depth
}
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr enables
  }
}
verdict scan_enable [expr {$widest <= $scan_en_fanout && $sinks == $enables}] \
  "$sinks of $enables scan enable pins reached in $depth levels, widest fanout $widest"

# check the supply pins and the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_pins
    }
  }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins supply pins without a net"
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -error_file $report_dir/check_power_grid_$net.txt} message]}]
  verdict grid_$net $connected [expr {$connected ? "all shapes and pins connected" : $message}]
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
