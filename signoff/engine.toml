include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/results/1_2_yosys.v"
odb = "build/engine/results/6_final.odb"
gds = "build/engine/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# The engine's port budgets, from the engine budget file: inputs arrive from one hop of the spine after a
# station or merger register, and outputs reach one.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.41]
output_ns = [-0.025, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Each SRAM is taken at 1.5 mW, as the specification assumes. The engine is fed over its M6 supply pins.
[power]
macro_mw.fakeregfile_128x64 = 1.5

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into four chains by the flow after synthesis"
