# Azores-MV hand-off views

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set handoff_dir $::env(FLOW_HANDOFF_DIR)
set handoff_db $::env(FLOW_HANDOFF_DB)
set handoff_spef $::env(FLOW_HANDOFF_SPEF)
set period $::env(FLOW_HANDOFF_PERIOD)
set corner $::env(FLOW_HANDOFF_CORNER)
file mkdir $handoff_dir

# Load one corner only. With both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top.
if {$corner eq "fast"} {
  set corner_libs $::env(FLOW_FAST_LIBS)
} else {
  set corner_libs $lib_files
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $handoff_db

# Drop the neighbour's driving cell from the constraints of the views, since
# it would be counted into every input arc, and the top drives the pins itself.
set ::env(PERIOD) $period
set sdc_in [open $sdc_file]
set sdc_copy [open $handoff_dir/view_constraints.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_copy $line
  }
}
close $sdc_in
close $sdc_copy
read_sdc $handoff_dir/view_constraints.sdc
set_propagated_clock [all_clocks]
read_spef $handoff_spef

# write the timing view of this corner
write_timing_model -library_name azores_mv_$corner $handoff_dir/azores_mv_$corner.lib
puts "handoff: $handoff_dir/azores_mv_$corner.lib"

# The abstract, netlist, parasitics and constraints come with the slow run.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/azores_mv.lef
  write_verilog -remove_cells $fill_cells $handoff_dir/azores_mv.v
  file copy -force $handoff_spef $handoff_dir/azores_mv.spef
  read_sdc $sdc_file
  write_sdc $handoff_dir/azores_mv.sdc
  puts "handoff: $handoff_dir/azores_mv.lef, azores_mv.v, azores_mv.spef, azores_mv.sdc"
}
