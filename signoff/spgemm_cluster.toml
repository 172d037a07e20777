include = ["signoff/spgemm_cluster.limits.toml", "signoff/spgemm_cluster.power.toml"]
design = "designs/spgemm_cluster.json"
patience = 6

# the flow's work folders; -D work=build/OTHER/cluster -D engine=build/OTHER/engine judges another run
[vars]
work = "build/cluster"
engine = "build/engine"

[files]
synth = "$work/results/1_2_yosys.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spgemm_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/spgemm_cluster.scan_shift.sdc"]

# the scan ports keep their west-edge budget in functional mode too
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "spgemm_engine"
lef = "$engine/results/spgemm_engine.lef"
lib = { slow = "$engine/results/spgemm_engine_slow.lib", typical = "$engine/results/spgemm_engine_typical.lib", fast = "$engine/results/spgemm_engine_fast.lib" }
gds = "$engine/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
