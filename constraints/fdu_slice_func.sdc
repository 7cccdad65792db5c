# fdu_slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so it takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan held off
# Shift paths are timed in their own mode, so the enable is held at 0 here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the spine
# The clock pin is driven by a leaf buffer of the top's tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 4 [all_outputs]

# Spine ports
# Every data port meets a top register across up to 350 um of spine, and the
# top takes the other half of the period, so each side gets 450 ps. The scan
# ports are timed here too, because their wires run the same way and the top's
# chain flops stay clocked.
set outside [at_mean_arrival core_clk]
set spine_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
