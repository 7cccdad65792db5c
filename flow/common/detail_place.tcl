# Detailed placement and the placed-design figures

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/report.tcl
load_stage 5_2_stitch

# Port buffers and repair
# buffer_ports passes over an input under case analysis, so scan_en gets its
# buffer by hand, and repair_design builds its tree only with -case_ports.
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -net scan_en -buffer_cell $::env(SCAN_ENABLE_BUFFER) -buffer_name scan_en_port -net_name scan_en_buffered
repair_design -case_ports

detailed_placement
improve_placement
check_placement -verbose

save_stage 5_3_dpl
write_def $build/placed.def
write_verilog $build/placed.v

report_placement $build/reports/placed.txt
report_chains $build/reports/placed_chains.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/placed_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/reports/placed_worst.txt
