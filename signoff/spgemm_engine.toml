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

[[allow]]
what = "unread_input"
names = ["cret_data[32]", "cret_data[33]", "cret_data[34]", "cret_data[35]", "cret_data[36]", "cret_data[37]", "cret_data[38]", "cret_data[39]", "cret_data[40]", "cret_data[41]", "cret_data[42]", "cret_data[43]", "cret_data[44]", "cret_data[45]", "cret_data[46]", "cret_data[47]", "cret_data[48]", "cret_data[49]", "cret_data[50]", "cret_data[51]", "cret_data[52]", "cret_data[53]", "cret_data[54]", "cret_data[55]", "cret_data[56]", "cret_data[57]", "cret_data[58]", "cret_data[59]", "cret_data[60]", "cret_data[61]", "cret_data[62]", "cret_data[63]", "task_data[127]"]
reason = "bits that the formats hold at zero and the engine never reads: bits 63:32 of a B entry word on the return path (interface, section Memory formats, table Entry) and bit 127 of a task word (units, section Task words)"
