include = "signoff/spgemm_engine.limits.toml"
design = "designs/spgemm_engine.json"
patience = 4

# the flow's work folder; -D work=build/OTHER/engine judges another run
[vars]
work = "build/engine"

[files]
synth = "$work/results/1_2_yosys.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

# port budgets: every engine port is registered on both sides, and the
# top's wire share of the flop-to-flop path is given to the inputs
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.025, 0.314]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.025, 0.656]
output_ns = [0.0, 0.616]

[[timing.port]]
name = ["rst_n"]
modes = ["scan_shift"]
input_ns = [0.025, 2.536]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.025, 5.989]
output_ns = [0.0, 5.949]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has synchronous resets and no clock mux, so nothing in it changes with test mode; the port stays for the top's scan control"
