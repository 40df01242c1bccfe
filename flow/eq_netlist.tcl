# Azores-MV netlist for the equivalence check

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# the placed database by default, or the one that the caller names
set eq_db $build_dir/3_place.odb
if {[info exists ::env(FLOW_EQ_DB)]} {
  set eq_db $::env(FLOW_EQ_DB)
}
set eq_dir $build_dir/eq
if {[info exists ::env(FLOW_EQ_DIR)]} {
  set eq_dir $::env(FLOW_EQ_DIR)
}
read_db $eq_db
set block [ord::get_db_block]

# Drop the scan outputs, which the RTL leaves unused, as the reference does.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $eq_dir/in/net.v
