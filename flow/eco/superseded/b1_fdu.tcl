# B1 top: STATUS bit 2 becomes the sticky CREDIT_HOLD flag

# The control unit's spare group holds both new registers. Write data bit 2
# moves to the AXI4-Lite leaf that clocks write_data_q[1:0], and the credit
# hold flag stays on the core leaf that A0 gave its flop. Both keep their
# places in the scan chains, so each QN still feeds the next flop's SI.
set write_data spare_control_flop0
set credit_hold spare_control_flop1
set write_data_n spare_control_flop0_scan
set credit_hold_n spare_control_flop1_scan

# Write data bit 2
# The groups have no buffer, so the port meets the two spare inverters
# first, which also bring the hold delay that the other bits get from their
# hold buffers. Then comes the same hold mux as bits 1:0, on the buffered
# write enable (net13946).
rewire spare_control_gate6 A {axi_wdata[2]}
rewire spare_control_gate6 Y b1_write_data2_port_n
rewire spare_allocator_gate6 A b1_write_data2_port_n
rewire spare_allocator_gate6 Y b1_write_data2_port
rewire spare_control_gate0 A b1_write_data2_port
rewire spare_control_gate0 B net13946
rewire spare_control_gate0 Y b1_write_data2_load_n
rewire spare_control_gate5 A1 net13946
rewire spare_control_gate5 A2 $write_data_n
rewire spare_control_gate5 B b1_write_data2_load_n
rewire spare_control_gate5 Y b1_write_data2_next
rewire $write_data D b1_write_data2_next
rewire $write_data CLK clknet_leaf_0__0761_

# STATUS read
# Bit 2 of the read data gets select_q[2] & credit_hold_q, with select_q[2]
# taken inverted from its QN (u_control/_0534_).
rewire spare_control_gate1 A {u_control/_0534_}
rewire spare_control_gate1 B $credit_hold_n
rewire spare_control_gate1 Y b1_status_credit_hold
rewire spare_control_gate3 A {u_control/_1650_}
rewire spare_control_gate3 B b1_status_credit_hold
rewire spare_control_gate3 Y b1_read_data2_next
rewire {u_control/read_data_q\[2\]$_DFFE_PP_} D b1_read_data2_next

# Credit hold flag
# The next state is core_rst_n & (credit_hold_event | ~keep_n), where keep_n
# is low while the flag is set and no clear comes (execute_q &
# write_low_byte_q & select_q[2] & write_data_q[2]). The inputs are
# ~execute_q (u_control/_0622_), ~write_low_byte_q (u_control/_0627_),
# ~credit_hold_event (net1763) and ~core_rst_n (net13117). The control group
# has one NOR2, so the allocator group's gives write_low_byte_q &
# write_data_q[2].
#
# execute_q's own INVxp33 (u_control/_1025_) can't take the 33 um to this
# group within the slew limit, so the group's XOR2 inverts the flop's QN
# against the tie-high net of the reset synchronizers (u_clock_reset/_035_),
# 19 um away. The allocator group's NOR2xp33 can't drive the 60 um back
# either, so its OR2x2, both inputs joined, takes the long wire, and
# ~credit_hold_event comes from the BUFx3 that buffers the flop's QN, since
# the QN lies 98 um away.
rewire spare_control_gate8 A {u_control/_0622_}
rewire spare_control_gate8 B {u_clock_reset/_035_}
rewire spare_control_gate8 Y b1_execute
rewire spare_control_gate2 A b1_execute
rewire spare_control_gate2 B b1_status_credit_hold
rewire spare_control_gate2 Y b1_credit_hold_read
rewire spare_allocator_gate1 A {u_control/_0627_}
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
rewire spare_control_gate4 A1 net1763
rewire spare_control_gate4 A2 b1_credit_hold_keep_n
rewire spare_control_gate4 B net13117
rewire spare_control_gate4 Y b1_credit_hold_next
rewire $credit_hold D b1_credit_hold_next
