# Azores-MV synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# keep the flops plain, since their scan twins are swapped in after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# keep every register under its RTL name for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
