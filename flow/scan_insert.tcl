# Azores-MV scan flop swap

# The flops are swapped by odb before the power grid is built, because the
# router's own scan replacement fails on this kit once the grid exists.
set db [ord::get_db]
set block [ord::get_db_block]

# find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# swap each plain flop for its scan twin under the same name
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_map $plain]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $plain]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  dict incr swapped $plain
}

# report the swap
set total 0
dict for {plain count} $swapped {
  puts [format "scan: %6d %s -> %s" $count $plain [dict get $scan_map $plain]]
  incr total $count
}
puts "scan: $total flops swapped"
set remaining 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [regexp {^sg13g2_dl[hl]} $master]} {
    puts "scan: not swapped [$inst getName] ($master)"
    incr remaining
  }
}
if {$remaining > 0} {
  error "scan: $remaining sequential cells have no scan twin"
}
