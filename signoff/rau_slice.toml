include = "signoff/rau_slice.limits.toml"
design = "designs/rau_slice.json"

[files]
synth = "build/flow/slice/results/asap7/rau_slice/base/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/rau_slice/base/6_final.odb"
gds = "build/flow/slice/results/asap7/rau_slice/base/6_final.gds"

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
