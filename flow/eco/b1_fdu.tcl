# B1 top: STATUS bit 2 becomes the sticky CREDIT_HOLD flag

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  return [[[$inst findITerm $pin] getNet] getName]
}

proc driver {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "eco: no driver on $net_name"
}

# New registers
# Both come from the control unit's spare group. Write data bit 2 moves to
# the AXI4-Lite leaf that clocks bits 1:0, and the flag stays on the core leaf
# that A0 gave the spare flops.
set block [ord::get_db_block]
set write_data spare_control_flop0
set credit_hold spare_control_flop1
set write_data_n [pin_net $write_data QN]
set credit_hold_n [pin_net $credit_hold QN]

# Scan order
# At FF the AXI4-Lite leaf launches about 58 ps ahead of the core leaf of the
# flop after write data in the A0 chain, which left -12.3 ps of hold on that
# hop. So write data moves into the same chain's run of AXI4-Lite read data
# registers, right after r_data_q[28], and the flag takes over the hop to the
# core flop. Every chain keeps its length and polarity.
foreach iterm [[$block findNet $write_data_n] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set core_next [[$iterm getInst] getName]
  }
}
set read_data28 {u_axi_slave/r_data_q\[28\]$_DFFE_PP_}
set chain_in [pin_net $read_data28 QN]
foreach iterm [[$block findNet $chain_in] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set chain_next [[$iterm getInst] getName]
  }
}

rewire $core_next SI $credit_hold_n
rewire $write_data SI $chain_in
rewire $chain_next SI $write_data_n

# Write data bit 2
# The same hold mux as bits 1:0, on their load enable (B2 of the AO32 in
# front of bit 1). The port must meet a buffer first, and the groups have
# none, so it meets the allocator group's inverter. The control group's XOR2
# then takes the inverted bit against the load enable, which restores it
# whenever the NAND2 after it passes it, and adds the hold delay that the
# other bits get from their hold buffers.
set write_data1 {u_axi_slave/write_data_q\[1\]$_DFFE_PP_}
set write_enable [pin_net [driver [pin_net $write_data1 D]] B2]

rewire spare_allocator_gate6 A {axi_wdata[2]}
rewire spare_allocator_gate6 Y b1_write_data2_port_n
rewire spare_control_gate8 A b1_write_data2_port_n
rewire spare_control_gate8 B $write_enable
rewire spare_control_gate8 Y b1_write_data2_port
rewire spare_control_gate0 A b1_write_data2_port
rewire spare_control_gate0 B $write_enable
rewire spare_control_gate0 Y b1_write_data2_load_n
rewire spare_control_gate5 A1 $write_enable
rewire spare_control_gate5 A2 $write_data_n
rewire spare_control_gate5 B b1_write_data2_load_n
rewire spare_control_gate5 Y b1_write_data2_next
rewire $write_data D b1_write_data2_next
rewire $write_data CLK [pin_net $write_data1 CLK]

# STATUS read
# Bit 2 of the read data gets select_q[2] & credit_hold_q, with select_q[2]
# taken inverted from its QN.
set select_status_n [pin_net {u_control/select_q\[2\]$_DFFE_PP_} QN]
set read_data2 {u_control/read_data_q\[2\]$_DFFE_PP_}
set read_data2_next [pin_net $read_data2 D]

rewire spare_control_gate1 A $select_status_n
rewire spare_control_gate1 B $credit_hold_n
rewire spare_control_gate1 Y b1_status_credit_hold
rewire spare_control_gate3 A $read_data2_next
rewire spare_control_gate3 B b1_status_credit_hold
rewire spare_control_gate3 Y b1_read_data2_next
rewire $read_data2 D b1_read_data2_next

# Credit hold flag
# The next state is reg_rst_n & (credit_hold_event | ~keep_n), where keep_n
# is low while the flag is set and no clear comes (execute_q &
# write_low_byte_q & select_q[2] & write_data_q[2]). The control group has
# one NOR2, so the allocator group's gives write_low_byte_q & write_data_q[2],
# and its OR2x2, both inputs joined, drives the 57 um back. execute_q comes
# from its QN through the group's INV, because the INVxp33 that makes it in
# A0 sits 35 um away and can't drive that wire within the slew limit.
set execute_n [pin_net {u_control/execute_q$_SDFF_PP0_} QN]
set write_low_byte_n [pin_net {u_control/write_low_byte_q$_DFFE_PP_} QN]
set credit_hold_event_n [pin_net {u_control/credit_hold_event$_DFF_P_} QN]

# The register file's reset, high in reset (~reg_rst_n), is a buffer tree
# from the inverter after the OR2 that makes reg_rst_n from port_closed_q.
# The AOI21 takes the branch of that tree whose driver sits nearest to it.
proc loads_of {net_name} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc load_net {net_name pattern} {
  foreach inst [loads_of $net_name] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return [output_net $inst]
    }
  }
  error "eco: no $pattern on $net_name"
}

foreach inst [$block getInsts] {
  if {[string match {u_axi_slave/port_closed_q*} [$inst getName]]} {
    set port_closed [$inst getName]
  }
}
set reg_rst [load_net [pin_net $port_closed QN] OR2*]
set reset_tree [list [load_net $reg_rst INV*]]
for {set index 0} {$index < [llength $reset_tree]} {incr index} {
  foreach inst [loads_of [lindex $reset_tree $index]] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend reset_tree [output_net $inst]
    }
  }
}
lassign [[$block findInst spare_control_gate4] getLocation] gate_x gate_y
set nearest -1
foreach net_name $reset_tree {
  lassign [[$block findInst [driver $net_name]] getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$nearest < 0 || $distance < $nearest} {
    set nearest $distance
    set register_reset $net_name
  }
}
puts [format "eco: register file reset from %s, %.1f um from the AOI21" $register_reset \
  [expr {$nearest / double([$block getDbUnitsPerMicron])}]]

rewire spare_control_gate6 A $execute_n
rewire spare_control_gate6 Y b1_execute
rewire spare_control_gate2 A b1_execute
rewire spare_control_gate2 B b1_status_credit_hold
rewire spare_control_gate2 Y b1_credit_hold_read
rewire spare_allocator_gate1 A $write_low_byte_n
rewire spare_allocator_gate1 B $write_data_n
rewire spare_allocator_gate1 Y b1_credit_hold_clear_near
rewire spare_allocator_gate3 A b1_credit_hold_clear_near
rewire spare_allocator_gate3 B b1_credit_hold_clear_near
rewire spare_allocator_gate3 Y b1_credit_hold_clear_data
rewire spare_control_gate7 A1 b1_credit_hold_read
rewire spare_control_gate7 A2 b1_credit_hold_clear_data
rewire spare_control_gate7 B1 $credit_hold_n
rewire spare_control_gate7 B2 $credit_hold_n
rewire spare_control_gate7 Y b1_credit_hold_keep_n
rewire spare_control_gate4 A1 $credit_hold_event_n
rewire spare_control_gate4 A2 b1_credit_hold_keep_n
rewire spare_control_gate4 B $register_reset
rewire spare_control_gate4 Y b1_credit_hold_next
rewire $credit_hold D b1_credit_hold_next
