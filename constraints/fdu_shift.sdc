# fdu, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk at 100 MHz
# axi_clk is not defined here. In shift the gate's test enable holds it open,
# so its registers shift on core_clk.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slices' register files have a typical view only, so they take 10%. They
# are seen only when the levels are timed flat.
set regfiles [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfiles]} {
  set_timing_derate -early 0.90 -cell_delay $regfiles
  set_timing_derate -late 1.10 -cell_delay $regfiles
}

# Shift selected
# scan_en is left free rather than held at 1, because a clock gate whose test
# enable is constant passes no edge in the timer, and every register behind a
# gate would go untimed. So the scan and the functional inputs of each
# register are both timed at the shift period.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {in_valid in_id* out_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" axi_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_axi_phase rst_core_n rst_axi_n scan_en scan_in*}]
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_id* out_count*}]
set_load 6 [get_ports -filter "direction == output" axi_*]
set_load 4 [get_ports scan_out*]

# Scan chains, south edge
# The tester reaches the chains through the cluster's scan network and takes
# up to 4 ns of the 10 ns cycle on each side.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Functional ports
# The registers behind them shift on core_clk, so they keep their functional
# budgets against it, the AXI4-Lite ports included.
set_input_delay {*}$core_outside -max 360 [get_ports {in_valid in_id*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_id*}]
set_output_delay {*}$core_outside -max 360 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
set_input_delay {*}$core_outside -max 410 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 410 [get_ports {out_valid out_id* out_count*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_id* out_count*}]
set_input_delay {*}$core_outside -max 910 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_outside -max 910 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 300 [get_ports clk_axi_phase]
set_input_delay {*}$core_outside -min 0 [get_ports clk_axi_phase]

# Resets, south edge
# Both resets assert asynchronously into their synchronizers and are released
# through them, so they keep only a bound on the wire to the synchronizers.
set_max_delay -ignore_clock_latency 450 -from [get_ports {rst_core_n rst_axi_n}]
# The release is retimed by the synchronizer's two stages, so no hold relation
# to the clock exists at the port.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
