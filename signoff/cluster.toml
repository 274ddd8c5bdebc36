# The bump map is generated from the floorplan by make cluster-bumps.
include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml"]
design = "designs/cluster.json"

[vars]
engine_views = "build/engine/abstract"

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

# The engine's hand-off views (make engine-abstract writes them, its layout with them); another set of
# views can be named with -D engine_views=FOLDER.
[[macro]]
name = "engine"
lef = "$engine_views/engine.lef"
gds = "$engine_views/engine.gds"
lib = { slow = "$engine_views/engine_slow.lib", fast = "$engine_views/engine_fast.lib", typical = "$engine_views/engine_typical.lib" }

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

# The engines' scan_in pins are rewired by the stitch, which runs each chain through the top's own scan
# flip-flops; with scan_en at 0 the engines do not read them, so the comparison holds them at 0. The scan
# shift simulation (tests/scan/run.sh --level cluster) tests the rewired chains.
[[inserted]]
hold = { scan_en = 0, "engine_*.partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops are swapped in and stitched with the engine chains by the flow after synthesis, which rewires the engines' scan_in pins"

# CLOCK-DOMAIN CROSSINGS
# The crossings of the specification's Clocking and reset section: the bound transfer from csr_clk to clk
# and the event transfer back, each a four-phase handshake on two-flip-flop synchronizers, and the two
# reset synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["bound_transfer.request", "event_transfer.acknowledge", "event_transfer.request", "setup.acknowledge", "setup.params_valid"]
reason = "one-bit handshake levels of the bound and event transfers, each held until the other side answers and taken by a two-flip-flop synchronizer (sync_cell)"

[[crossing]]
scheme = "synchroniser"
from = ["bound_transfer.core_resetting"]
reason = "a registered copy of the core reset, taken into csr_clk by a two-flip-flop synchronizer so that the register port sees the core in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_synchronizer.meta_n"]
reason = "the asynchronous core reset input, whose edges both pass the two stages of the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["csr_reset_synchronizer.meta_n"]
reason = "the asynchronous register-port reset input, whose edges both pass the two stages of the register-port reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bound_transfer.core_bound"]
to = ["setup.bound_q", "setup.step_q", "setup.width_q"]
reason = "the held bound, stable while the request is high, taken only when the synchronized request is first seen in IDLE"

[[crossing]]
scheme = "qualified"
from = ["event_transfer.held"]
to = ["event_transfer.staged"]
reason = "the held event word, stable while the request is high, taken when the synchronized request is first seen and used only if the request is still high two cycles later"
