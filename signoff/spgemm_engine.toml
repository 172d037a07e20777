include = "signoff/spgemm_engine.limits.toml"
design = "designs/spgemm_engine.json"
patience = 4

[files]
synth = "build/engine/results/asap7/spgemm_engine/base/1_synth.v"
odb = "build/engine/results/asap7/spgemm_engine/base/6_final.odb"
gds = "build/engine/results/asap7/spgemm_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spgemm_engine.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/spgemm_engine.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# the top's tag array, for the bench that tests the engine where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
