include = "signoff/strip_engine.limits.toml"
design = "designs/strip_engine.json"

[files]
synth = "build/flow/strip_engine/1_synth.v"
def = "build/flow/strip_engine/5_place.def"
gds = "build/flow/strip_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/strip_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/strip_engine/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Port budgets of the partition, from the top's spine registers: a third of the period for
# the top's clock-to-output, wire and skew, the rest for the engine
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
