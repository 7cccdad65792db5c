# fdu_slice, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk at 100 MHz, no other clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Drivers and loads
# The clock pin is driven by a leaf buffer of the top's tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 4 [all_outputs]

# Scan ports
# The chains enter and leave through the top's chain flops, which take up to
# 4 ns of the 10 ns shift period on each side. scan_en is left free rather than
# held at 1, because a clock gate whose test enable is constant passes no edge
# in the timer and its registers would go untimed.
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Other spine ports
# Their wires and the top's registers behind them are those of the functional
# mode, so they keep its 450 ps on each side.
set spine_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en scan_in*}]]
set spine_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
