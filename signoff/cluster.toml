# The bump map is generated from the floorplan by make cluster-bumps.
include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml"]
design = "designs/cluster.json"

[files]
synth = "build/cluster/results/1_2_yosys.v"
odb = "build/cluster/results/6_final.odb"
gds = "build/cluster/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "engine"
lef = "build/engine/abstract/engine.lef"
gds = "build/engine/results/6_final.gds"
lib = { slow = "build/engine/abstract/engine_slow.lib", fast = "build/engine/abstract/engine_fast.lib", typical = "build/engine/abstract/engine_typical.lib" }

# Scan ports follow the stream budget, since the tester drives them like the streams.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops are swapped in and stitched with the engine chains by the flow after synthesis"
