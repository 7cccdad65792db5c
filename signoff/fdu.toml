include = ["signoff/fdu.limits.toml", "signoff/fdu_power.toml"]
name = "fdu-$rev"
design = "designs/fdu.json"

[vars]
rev = "a0"

[files]
synth = "build/fdu/1_synth.v"
def = "build/fdu/9_final.def"
gds = "build/fdu/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fdu_slice"
lef = "build/fdu_slice/fdu_slice.lef"
gds = "build/fdu_slice/9_final.gds"
lib = { slow = "build/fdu_slice/fdu_slice_ss.lib", typical = "build/fdu_slice/fdu_slice_tt.lib", fast = "build/fdu_slice/fdu_slice_ff.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# The feed points are written by the flow's grid stage and kept here.
[[rebuilt]]
committed = "signoff/fdu_power.toml"
built = "build/fdu/reports/power_sources.toml"
