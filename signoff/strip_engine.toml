include = ["signoff/strip_engine.limits.toml", "$flow/strip_engine/sources.toml"]
design = "designs/strip_engine.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/strip_engine/1_synth.v"
def = "$flow/strip_engine/final.def"
gds = "$flow/strip_engine/final.gds"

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

# Port budgets from the top's spine registers. In func the top keeps 35% of the period
# (333 ps) for its clock-to-output, wire and skew, and the engine the rest. Scan ports and
# shift mode have half the period.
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

# Scan chains are stitched after the floorplan, so the netlist has them and the RTL does not
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# Inputs with no function in the engine
[[allow]]
what = "unread_input"
names = ["cfg_data[28]", "cfg_data[29]", "cfg_data[30]"]
reason = "bits 30 to 28 of a ladder volume word are reserved, and the settings bus carries the register's whole word"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no clock gate or reset bypass, so test mode changes nothing inside it; the port stays for the chip's test wiring"

# reset_min from its held and request power-up states, which force flops inside the RTL, and
# runs with the assertions on the design's state: neither can be a run of the design's bench,
# which does not reach inside the design. The top's RTL is listed, because this level's RTL is the engine alone.
[[extra_bench]]
top = "ink_split_tb"
files = [
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_bit.sv",
  "rtl/clock_reset.sv",
  "rtl/axi_slave.sv",
  "rtl/register_block.sv",
  "rtl/pixel_distributor.sv",
  "rtl/flow_control.sv",
  "rtl/drop_merger.sv",
  "rtl/ink_split.sv",
  "model/ink_split_model.sv",
  "tb/strip_engine_checks.sv",
  "tb/ink_split_tb.sv",
]
defines = ["BENCH_WHITE_BOX"]
plusargs = ["+test=reset_min +seed=11 +start=held", "+test=reset_min +seed=12 +start=request", "+test=workload +seed=1", "+test=core_reset +seed=4"]
