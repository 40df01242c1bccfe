# Azores-MV netlist for the equivalence check

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Drop the scan outputs, which the RTL leaves unused, as the reference does.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build_dir/eq/in/net.v
