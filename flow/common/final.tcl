# Final database, DEF, netlist and parasitics, and the routed figures

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/report.tcl
set ::clock_tree_built 1
load_stage 8_drt {SS FF}

# The DEF is written ahead of extraction, which drops the router's patches.
save_stage 9_final
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_pg.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef

report_stage $build/reports/final.txt
report_clock_tree $build/reports/final_clock.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build/reports/final_ends.txt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 > $build/reports/final_worst.txt
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 > $build/reports/final_worst_hold.txt
report_chains $build/reports/final_chains.txt
