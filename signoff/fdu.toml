include = ["signoff/fdu.limits.toml", "signoff/fdu_power.toml", "signoff/fdu_common.toml"]
name = "fdu-$rev"
design = "designs/fdu.json"

[vars]
rev = "a0"

[files]
synth = "build/fdu/1_synth.v"
def = "build/fdu/9_final.def"
gds = "build/fdu/9_final.gds"

[[macro]]
name = "fdu_slice"
lef = "build/fdu_slice/fdu_slice.lef"
gds = "build/fdu_slice/9_final.gds"
lib = { slow = "build/fdu_slice/fdu_slice_ss.lib", typical = "build/fdu_slice/fdu_slice_tt.lib", fast = "build/fdu_slice/fdu_slice_ff.lib" }
# The slice's own whole run, which make signoff puts here
report = "build/signoff_fdu_slice/report.json"

# The interface ignores bits 31:29 of every ingress lane, the AXI4-Lite
# protection and the two low address bits, and the register map has no
# writable bit above bit 1, so those write data bits and strobes 3:1 are
# never read.
[[allow]]
what = "unread_input"
names = [
  "in_id[29]", "in_id[30]", "in_id[31]", "in_id[61]", "in_id[62]", "in_id[63]",
  "in_id[93]", "in_id[94]", "in_id[95]", "in_id[125]", "in_id[126]", "in_id[127]",
  "in_id[157]", "in_id[158]", "in_id[159]", "in_id[189]", "in_id[190]", "in_id[191]",
  "in_id[221]", "in_id[222]", "in_id[223]", "in_id[253]", "in_id[254]", "in_id[255]",
  "in_id[285]", "in_id[286]", "in_id[287]", "in_id[317]", "in_id[318]", "in_id[319]",
  "in_id[349]", "in_id[350]", "in_id[351]", "in_id[381]", "in_id[382]", "in_id[383]",
  "in_id[413]", "in_id[414]", "in_id[415]", "in_id[445]", "in_id[446]", "in_id[447]",
  "in_id[477]", "in_id[478]", "in_id[479]", "in_id[509]", "in_id[510]", "in_id[511]",
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
  "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
  "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]",
  "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
  "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
  "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "ignored by the interface: lane bits 31:29, AXI4-Lite protection and address bits 1:0, write data above bit 1 and strobes 3:1, which no register uses"

# Faults of the own checks
[[fault]]
name = "vt_slice_slvt"
build = "python3 tests/faults/netlist.py build/fdu_slice/9_final.v --slvt 0.6"
command = "make THREADS=4 vt_check"
says = "FAIL vt_check whole design"
needs = ["build/fdu_slice/9_final.v", "build/fdu/9_final.v"]

[[fault]]
name = "ir_top_share"
build = "python3 tests/faults/figures.py tests/cases/ir_split/fdu/report.json ir_drop_pct 2.6"
command = "make THREADS=4 ir_split SIGNOFF_SLICE_OUT=tests/cases/ir_split/fdu_slice SIGNOFF_TOP_OUT=tests/cases/ir_split/fdu"
says = "FAIL ir_split fdu: 2.600%"

[[fault]]
name = "ir_sum"
patch = "tests/faults/ir_shares.patch"
build = "python3 tests/faults/figures.py tests/cases/ir_split/fdu/report.json ir_drop_pct 2.8"
command = "make THREADS=4 ir_split SIGNOFF_SLICE_OUT=tests/cases/ir_split/fdu_slice SIGNOFF_TOP_OUT=tests/cases/ir_split/fdu"
says = "FAIL ir_split sum"

# Figures of the flat sessions, from tests/cases
[[fault]]
name = "clock_insertion"
build = "python3 tests/faults/figures.py tests/cases/flat_figures/func_SS.txt insertion_ps 690"
command = "make THREADS=4 -o tests/cases/flat_figures/inputs.stamp -o scripts/flat_timing.tcl clock_check FLAT_DIR=tests/cases/flat_figures"
says = "FAIL clock_check insertion func SS"

[[fault]]
name = "clock_skew"
build = "python3 tests/faults/figures.py tests/cases/flat_figures/func_FF.txt skew_ps 150"
command = "make THREADS=4 -o tests/cases/flat_figures/inputs.stamp -o scripts/flat_timing.tcl clock_check FLAT_DIR=tests/cases/flat_figures"
says = "FAIL clock_check skew func FF"

[[fault]]
name = "top_pin_side"
build = "python3 tests/faults/placed_def.py build/fdu/placed.def --pin in_valid"
command = "make THREADS=4 -o build/fdu/5_3_dpl.odb top_floorplan_check"
says = "1 pins off their side, 0 unplaced (in_valid east)"
needs = ["build/fdu/placed.def"]

[[fault]]
name = "rtl_count_reset"
patch = "tests/faults/count_reset.patch"
command = "make THREADS=4 four_state_rtl"
says = "four-state: out_count unknown"

[[fault]]
name = "top_count_reset"
build = "python3 tests/faults/netlist.py build/fdu/9_final.v --instance '^u_compactor/main_count\\[0\\]' --no-reset"
command = "make THREADS=4 -o build/fdu/9_final.odb -o build/fdu_slice/9_final.odb -o flow/common/netlist.tcl top_four_state SLICE_FOUR_STATE_NETLIST=build/fdu_slice/9_final.v TOP_FOUR_STATE_NETLIST=build/fdu/9_final.v"
says = "four-state: out_count unknown"
needs = ["build/fdu_slice/9_final.v", "build/fdu/9_final.v"]

[[fault]]
name = "clock_arrival_held"
patch = "tests/faults/scan_en_held.patch"
command = "make THREADS=4 clock_arrival_check ARRIVAL_LEVELS=fdu ARRIVAL_MODES=shift ARRIVAL_DIR=build/checks/clock_arrival_fault"
says = "have no clock arrival"
needs = ["build/fdu_slice/9_final.v", "build/fdu_slice/fdu_slice_ss.lib", "build/fdu/9_final.v"]

[[fault]]
name = "core_reset_order"
patch = "tests/faults/core_reset_order.patch"
command = "make THREADS=4 core_reset_rtl"
says = "core reset FAIL"

# Slow ones, a minute or more each
[[fault]]
name = "top_scan_enable"
build = "python3 tests/faults/netlist.py build/fdu/9_final.v --instance '^u_allocator/' --tie SE"
command = "make THREADS=4 -o build/fdu/9_final.odb -o build/fdu_slice/9_final.odb -o flow/common/netlist.tcl top_scan_shift SLICE_SCAN_STAGE=9_final TOP_SCAN_STAGE=9_final"
says = "scan shift FAIL: 1 of 16 chains"
needs = ["build/fdu_slice/9_final.v", "build/fdu/9_final.v"]
release = true

[[fault]]
name = "flat_period"
patch = "tests/faults/flat_period.patch"
command = "make THREADS=4 flat_timing FLAT_SESSIONS=func_SS"
says = "FAIL flat_timing setup func SS"
needs = ["build/fdu_slice/9_final.v", "build/fdu_slice/9_final.spef", "build/fdu/9_final.v", "build/fdu/9_final.spef"]
release = true
