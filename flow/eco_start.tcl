# Azores-MV ECO start database

# Write the ECO's start again in the database schema that sign-off reads
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_ECO_DIR)/start.def
write_db $::env(FLOW_ECO_DIR)/start.odb
puts "eco: start database $::env(FLOW_ECO_DIR)/start.odb"
