include = ["signoff/ink_split.limits.toml", "$flow/ink_split/sources.toml"]
design = "design.json"
related_clocks = [["core_clk", "reg_clk"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/ink_split/1_synth.v"
def = "$flow/ink_split/final.def"
gds = "$flow/ink_split/final.gds"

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
lef = "$flow/strip_engine/views/strip_engine.lef"
gds = "$flow/strip_engine/final.gds"
lib = { slow = "$flow/strip_engine/views/strip_engine_ss.lib", typical = "$flow/strip_engine/views/strip_engine_tt.lib", fast = "$flow/strip_engine/views/strip_engine_ff.lib" }

# Both resets enter asynchronously and pass their own synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "outside reset pins, asserted asynchronously and released through two-flop synchronizers"

# Scan chains and their lockup latches are stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after the floorplan and stitched by location after a first placement, so each engine's chain inputs are rewired from the ports to the top's chains"

# Lockup latches where a chain passes between the top's clock tree and an engine's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain passes into and out of an engine through a lockup latch, which holds the bit for half a cycle against the skew between the two trees in shift"
