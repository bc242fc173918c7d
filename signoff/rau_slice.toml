include = "signoff/rau_slice.limits.toml"
design = "designs/rau_slice.json"

[files]
synth = "build/flow/results/asap7/rau_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rau_slice/base/6_final.odb"
gds = "build/flow/results/asap7/rau_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# Port budgets of the slice link, derived in the slice's SDC
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.72]
output_ns = [-0.02, 0.72]
driver = "DFFHQNx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 1.0]
output_ns = [-0.02, 1.0]
driver = "DFFHQNx2_ASAP7_75t_R"
load_ff = 5
