include = "signoff/svm_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/svm_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/svm_slice/base/6_final.odb"
gds = "build/flow/results/asap7/svm_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/svm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svm_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
