# Azores-MV pins

# The chip's view of the block is fixed at release 1.0: every signal pin
# stands where that release's routed layout put it, on Metal2 and in the
# same order, so that the neighbours keep their wiring.
set pin_reference [file join [file dirname $flow_dir] reference release-1.0 floorplan.def]
set pin_statements [regexp -all -inline {\n    - (\S+) \+ NET [^;]*?\+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
  [read [open $pin_reference]]]
set placed 0
foreach {statement name layer llx lly urx ury x y} $pin_statements {
  set name [string map {\\ ""} $name]
  place_pin -pin_name $name -layer $layer \
    -location [list [ord::dbu_to_microns [expr {$x + ($llx + $urx) / 2}]] [ord::dbu_to_microns [expr {$y + ($lly + $ury) / 2}]]] \
    -pin_size [list [ord::dbu_to_microns [expr {$urx - $llx}]] [ord::dbu_to_microns [expr {$ury - $lly}]]]
  incr placed
}
set signal_ports [llength [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]]
if {$placed == 0 || $placed != $signal_ports} {
  error "pins: $placed pins placed from $pin_reference, the design has $signal_ports signal ports"
}
puts "pins: $placed signal pins placed as in $pin_reference"
