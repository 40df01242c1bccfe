# Azores-MV floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# read the netlist
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

# size the outline
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_margin_x + $core_width}]
set core_ury [expr {$core_margin_y + $core_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_urx $die_ury $core_width $core_height]

# lay the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# find the macros by master and instance path
set block [ord::get_db_block]
set tile_banks [dict create]
set acc_srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $tile_master && [regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank_slice\.u_tile_sram\.u_macro$} $name -> bank]} {
    dict set tile_banks $bank $inst
  } elseif {$master eq $acc_master && [regexp {^u_vaccum\.g_acc\\?\[(\d+)\\?\]\.u_acc_sram\.u_macro$} $name -> index]} {
    dict set acc_srams $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $tile_banks] != 12 || [dict size $acc_srams] != 3} {
  error "floorplan: found [dict size $tile_banks] tile banks and [dict size $acc_srams] accumulator SRAMs, expected 12 and 3"
}

proc snap_x {x} {
  expr {round($x / $::track_pitch_x) * $::track_pitch_x}
}

# Mirror the accumulator SRAMs so that their pins, on the bottom edge of the
# LEF, face north towards the accumulator logic.
set acc_master_db [[ord::get_db] findMaster $acc_master]
set acc_width [ord::dbu_to_microns [$acc_master_db getWidth]]
dict for {index inst} $acc_srams {
  set x [snap_x [expr {$core_llx + $index * ($acc_width + $acc_gap)}]]
  place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX
}

# Put bank b in column b mod 6 and row b div 6. Row 0 is the north row in R0,
# pins facing south into the channel; row 1 is the south row, mirrored.
set tile_master_db [[ord::get_db] findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile_master_db getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master_db getHeight]]
set bank_zone_x [expr {$core_llx + 3 * $acc_width + 2 * $acc_gap + $west_to_bank_gap}]
dict for {bank inst} $tile_banks {
  set column [expr {$bank % $bank_columns}]
  set x [snap_x [expr {$bank_zone_x + $column * ($tile_width + $bank_gap)}]]
  if {$bank / $bank_columns == 0} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ury - $tile_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX
  }
}
set bank_zone_end [expr {$bank_zone_x + $bank_columns * $tile_width + ($bank_columns - 1) * $bank_gap}]
puts [format "zones: west %.1f-%.1f um, banks %.1f-%.1f um, east %.1f-%.1f um" \
  $core_llx $bank_zone_x $bank_zone_x $bank_zone_end $bank_zone_end $core_urx]

# cut the rows within the halos, which also keeps the 40 um gaps free for routes
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# place the pins and swap in the scan flops
source $flow_dir/pins.tcl
source $flow_dir/scan_insert.tcl

# Find the unit of each instance by its path. Logic without a path joins the
# unit of the nearest register or macro that it feeds.
proc unit_of_inst {name} {
  if {[regexp {^(u_[a-z_]+|g_bank\\?\[\d+\\?\])\.} $name -> unit]} {
    return [string map {\\ ""} $unit]
  }
  return ""
}
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set unit [unit_of_inst [$inst getName]]
  if {$unit ne ""} {
    dict set unit_of $inst $unit
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {[$source getIoType] eq "OUTPUT" && ![dict exists $unit_of $driver]} {
          dict set unit_of $driver $unit
          lappend next $driver
        }
      }
    }
  }
  set queue $next
}

# Fence the west and east units into their zones, and each bank slice into
# the half of the channel in front of its bank's pins.
set channel_south [expr {$core_lly + $tile_height + $macro_halo_y}]
set channel_north [expr {$core_ury - $tile_height - $macro_halo_y}]
set channel_middle [expr {($channel_south + $channel_north) / 2}]
set zones [dict create]
set zone_of [dict create]
dict set zones west [list $core_llx $core_lly [expr {$bank_zone_x - $west_to_bank_gap / 2}] $core_ury]
dict set zones east [list [expr {$bank_zone_end + $macro_halo_x}] $core_lly $core_urx $core_ury]
foreach unit $west_units {
  dict set zone_of $unit west
}
foreach unit $east_units {
  dict set zone_of $unit east
}
dict for {bank inst} $tile_banks {
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  if {$bank / $bank_columns == 0} {
    dict set zones "g_bank\[$bank\]" [list $x $channel_middle [expr {$x + $tile_width}] $channel_north]
  } else {
    dict set zones "g_bank\[$bank\]" [list $x $channel_south [expr {$x + $tile_width}] $channel_middle]
  }
  dict set zone_of "g_bank\[$bank\]" "g_bank\[$bank\]"
}
set regions [dict create]
dict for {zone area} $zones {
  set region [odb::dbRegion_create $block $zone]
  $region setRegionType INCLUSIVE
  lassign $area llx lly urx ury
  odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  dict set regions $zone $region
}
set fenced [dict create]
dict for {inst unit} $unit_of {
  if {[dict exists $zone_of $unit] && ![[$inst getMaster] isBlock]} {
    set zone [dict get $zone_of $unit]
    [dict get $regions $zone] addInst $inst
    dict incr fenced $zone
  }
}
dict for {zone count} $fenced {
  puts [format "zones: %6d cells fenced in %s" $count $zone]
}

# build the power grid
source $flow_dir/pdn.tcl

# report and save
report_design_area
report_design_area > $report_dir/2_floorplan_area.txt
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
