# fdu, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# The one clock gate in fdu_clock_reset makes the AXI4-Lite clock. Its leaf
# pin is named because sign-off reads the layout flat.
set axi_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*" *] {
  if {[string match *u_clock_reset* [get_full_name $gate]]} {
    lappend axi_gate $gate
  }
}
if {[llength $axi_gate] != 1} {
  error "expected one clock gate in u_clock_reset, found [llength $axi_gate]"
}
# Its enable clk_axi_phase is high in every second core cycle, so the gate
# passes core edges 1, 3, 5 and so on.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slices' register files have a typical view only, so they take 10%. They
# are seen only when the levels are timed flat, and the slice views stand for
# them otherwise.
set regfiles [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfiles]} {
  set_timing_derate -early 0.90 -cell_delay $regfiles
  set_timing_derate -late 1.10 -cell_delay $regfiles
}

# Scan held off
# Shift paths are timed in their own mode, so scan_en is held at 0 here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {in_valid in_id* out_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" axi_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_axi_phase rst_core_n rst_axi_n scan_en scan_in*}]
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_id* out_count*}]
set_load 6 [get_ports -filter "direction == output" axi_*]
set_load 4 [get_ports scan_out*]

# Ingress, west edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 360 [get_ports {in_valid in_id*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_id*}]
set_output_delay {*}$core_outside -max 360 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, east edge
set_input_delay {*}$core_outside -max 410 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 410 [get_ports {out_valid out_id* out_count*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_id* out_count*}]

# AXI4-Lite, south edge
# The master runs on the cluster's own divided clock, whose edges are those of
# axi_clk, so the budgets count from axi_clk at the boundary.
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 910 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi_outside -max 910 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" axi_*]

# Clock phase, west edge beside core_clk
# The cluster's divider is a register on the same clock spine and drives the
# gate's enable directly, so the phase gets a core cycle budget of its own.
# Its 300 ps outside leave the rest of the cycle for the wire and the gate's
# setup.
set_input_delay {*}$core_outside -max 300 [get_ports clk_axi_phase]
set_input_delay {*}$core_outside -min 0 [get_ports clk_axi_phase]

# Resets, south edge
# Both resets assert asynchronously into their synchronizers and are released
# through them, so they keep only a bound on the wire to the synchronizers.
set_max_delay -ignore_clock_latency 450 -from [get_ports {rst_core_n rst_axi_n}]
# The release is retimed by the synchronizer's two stages, so no hold relation
# to either clock exists at the port.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# Scan ports, south edge
# With scan_en at 0 the scan inputs reach only held-off scan data pins, and
# nothing outside samples the scan outputs. They keep a nominal 100 ps, so
# that no port is left open.
set_input_delay {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
