include = "signoff/rau_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/results/asap7/rau_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/rau_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/rau_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.v"]

[[macro]]
name = "rau_slice"
lef = "build/flow/results/asap7/rau_slice/base/rau_slice.lef"
gds = "build/flow/results/asap7/rau_slice/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/rau_slice/base/rau_slice_slow.lib", typical = "build/flow/results/asap7/rau_slice/base/rau_slice_typical.lib", fast = "build/flow/results/asap7/rau_slice/base/rau_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the link reset is asserted asynchronously and released through the two-stage synchronizer"

# Ports outside the modes of the specification's budgets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Shift times test_mode as a scan input, since the scan case sits on the flops' SE pins
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "su_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
