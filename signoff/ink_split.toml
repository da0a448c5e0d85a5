include = "signoff/ink_split.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/flow/ink_split/1_synth.v"
def = "build/flow/ink_split/5_place.def"
gds = "build/flow/ink_split/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ink_split/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ink_split/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "strip_engine"
lef = "build/flow/strip_engine/views/strip_engine.lef"
gds = "build/flow/strip_engine/final.gds"
lib = { slow = "build/flow/strip_engine/views/strip_engine_ss.lib", typical = "build/flow/strip_engine/views/strip_engine_tt.lib", fast = "build/flow/strip_engine/views/strip_engine_ff.lib" }

# Both resets enter asynchronously and pass their own synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through two-flop synchronizers"
