# Modes, macros, port budgets and exceptions of the top, for every revision

[[mode]]
name = "func"
sdc = ["constraints/fdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.sv"]

# The cluster spine's driver beside edge expansion drives the clock.
[[timing.port]]
name = "core_clk"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# In scan shift the registers behind the functional ports still shift on the
# core clock, so those ports keep their functional budgets.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.91]
output_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# The phase input comes from a register of the cluster's clock divider that
# sits beside the clock entry, so it arrives early in the core cycle.
[[timing.port]]
name = "clk_axi_phase"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Resets assert asynchronously into their synchronizers; the bound is the
# set_max_delay of the constraints, not a port budget.
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan shift at 100 MHz from the tester.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Outside shift mode nothing drives the chains or samples them; a nominal
# budget keeps every port constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Bits 31:29 of every egress lane are zero by the interface.
[[allow]]
what = "constant_output"
names = [
  "out_id[29]", "out_id[30]", "out_id[31]", "out_id[61]", "out_id[62]", "out_id[63]",
  "out_id[93]", "out_id[94]", "out_id[95]", "out_id[125]", "out_id[126]", "out_id[127]",
  "out_id[157]", "out_id[158]", "out_id[159]", "out_id[189]", "out_id[190]", "out_id[191]",
  "out_id[221]", "out_id[222]", "out_id[223]", "out_id[253]", "out_id[254]", "out_id[255]",
  "out_id[285]", "out_id[286]", "out_id[287]", "out_id[317]", "out_id[318]", "out_id[319]",
  "out_id[349]", "out_id[350]", "out_id[351]", "out_id[381]", "out_id[382]", "out_id[383]",
  "out_id[413]", "out_id[414]", "out_id[415]", "out_id[445]", "out_id[446]", "out_id[447]",
  "out_id[477]", "out_id[478]", "out_id[479]", "out_id[509]", "out_id[510]", "out_id[511]"
]
reason = "the interface drives bits 31:29 of every egress lane as zero"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func", "shift"]
reason = "asynchronous reset inputs, each into its own two-stage synchronizer, in both modes since the synchronizers are clocked in shift as well"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# Four allocator arrays are named by row and word in synthesis but not in
# the RTL reader, so their registers pair with other bits. What they feed
# rests on the random runs. The equivalence proof of the routed netlist
# against the RTL, with registers unpaired, covers them (make equiv).
[[retimed]]
registers = ["u_allocator.pending", "u_allocator.older", "u_allocator.granted_first", "u_allocator.granted_second"]
reason = "unpacked arrays written only at constant indexes, or copied whole, are named by row and word in synthesis, while the RTL reader joins rows or counts over the whole array, so these names pair with other bits; the routed netlist is proved equal to the RTL with registers unpaired"

# The feed points are written by the flow's grid stage and kept here.
[[rebuilt]]
committed = "signoff/fdu_power.toml"
built = "build/fdu/reports/power_sources.toml"
