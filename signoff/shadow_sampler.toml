include = "signoff/shadow_sampler.limits.toml"
design = "design.json"

[files]
synth = "build/synth/shadow_sampler.v"
def = "build/layout/final/6_final.def"
gds = "build/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shadow_sampler_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[power]
workload = "test=workload"
