# Dieppe-ICE compressor cluster

Dieppe-ICE is the error-bounded interpolation compressor cluster of an HPC data-reduction accelerator, in ASAP7
at 800 MHz. FP32 samples arrive in 16 x 16 x 8 tiles on a 256-bit valid/ready stream, are converted to 32-bit
fixed point and dealt to eight compression engines. Each engine predicts every point by cubic interpolation from
reconstructed neighbors, quantizes the residual so that the reconstruction stays within the error bound, and packs
the codes with a block-adaptive Golomb-Rice coder. The top merges the engines' records into a 256-bit output stream.
The engine is hardened once (16 SRAM macros) and placed eight times, four in R0 north of a west-east bus spine and
four in MX south of it.

![Routed engine](runs/engine_route.png)

The design is **not signed off**.

This milestone is the first full pass. The engine is routed to GDS with its clock tree, hold repair and hand-off
views, and its full `signoff run` has been made. The cluster (run c07) is built through its designed clock trunk on
views of the engine after its tree, not yet on the routed views, and reached GDS with no router violation at the end
of the session; its own sign-off run and flat timing have no result yet. Where a figure below is not measured yet,
the table says so.

RTL freeze: the RTL is frozen at commit 77880c0 (the merger's output lanes). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| tile period of one engine (bench) | at most 2,300 cycles | 2,164 | `engine_tb +test=workload` |
| sustained input rate (bench) | at least 7 samples a cycle | 7.568 | `cluster_tb +test=workload` |
| tile period (cycle model) | at most 2,300 cycles | 2,151 (2,183 to last code word) | `model/cycle_model.py` |
| loop from neighbor read to write-back | at most 12 cycles | 12 | `tests/latency/run.sh` |
| west port to buffer write, every engine | at most 7, equal | 6 | `tests/latency/run.sh` |
| engine to east port, every engine | at most 7, equal | 3 to the output lane, 6 to out_valid | `tests/latency/run.sh` |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | engine 28 and 19, cluster 29 and 19 | `signoff run --only mutants` |
| routing | no violation | engine 0 after 50 minutes, cluster 0 after 89 minutes of detailed routing | runs e06, c07 |
| partition utilization | 54% | 54.1% (routed engine) | run e06, `scripts/shares.tcl` |
| hold buffers | under 10% of cell area | engine 3.0%, top 12.6% (both routed) | runs e06, c07, `scripts/shares.tcl` |
| SLVT share | at most 35% of cells | engine 13.1%; top 4.9% | runs e06, c07, `scripts/shares.tcl` |
| channels between partitions | at most 12 um | 11.664 um (spine 43.2 um) | run c07, `scripts/shares.tcl` |
| die outline | about twice as wide as tall | 686.4 x 341.3 um (2.01) | run c07 |
| engine insertion at SS, flow estimate | budget 300 ps mean | 303 ps mean, SRAM pins 39.0 to 44.3 ps ahead | run e06, `make engine-cts` |
| trunk to engine pins at SS, flow estimate | budget 250 ps | 273.7 to 276.2 ps at the taps | run c07, `make cluster-cts` |
| top registers at SS, flow estimate | engine taps + 300 ps | 564.2 to 579.3 ps by tap, against 575.0 ps | run c07, `make cluster-cts` |
| engine sign-off (`signoff run signoff/engine.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; ir, slack, clocks and electrical miss, all on signoff/pending | run e06 |
| engine setup at SS, func | met | -76.9 ps, 8 endpoints | run e06, `signoff run` |
| engine hold, SS / TT / FF | met | -3.6 / -19.2 / -31.9 ps (2, 17 and 51 endpoints) | run e06, `signoff run` |
| engine clock latency and skew (its own registers) | 300 ps budget | 313.8 ps latency, 92.0 ps skew, 59.3 ps port skew | run e06, `signoff run` |
| engine clock-pin slew at TT | at most 60 ps | 159 ps on 765 of 9,362 pins | run e06, `signoff run` |
| engine power (workload, TT) | | 48.4 mW, 37.0 mW of it in the SRAMs (estimate) | run e06, `signoff run` |
| engine DRC, LVS, equivalence, gate simulation | clean | pass (DRC on 48 of 240 windows; SRAMs as LEF black boxes) | run e06, `signoff run` |
| insertion, skew across both levels (flat) | 600 ps, 100 ps | not measured: flat timing stopped on a trunk repeater that drives nothing (signoff/pending) | run c07, `scripts/flat_timing.sh` |
| flat timing, both modes, SS and FF | met | not measured, as above | run c07, `scripts/flat_timing.sh` |
| scan shift through every chain | every chain | pass on the routed netlists: the engine's 4 chains (2,340 and 2,341 flip-flops), the cluster's 16 clk chains (4,935 to 4,938) and its csr_clk chain (231) | runs e06, c07, `tests/scan/run.sh` |
| static IR drop | 3% a rail (0.5% engine, 2.5% top) | engine VSS 0.888%, VDD within 0.5%; top not run | run e06, `signoff run` |

The flow estimates are read with placement parasitics in the flow's own session. Figures from the SRAM's typical-only
view are estimates. The runs are recorded in [runs/](runs/index.rst).

## Closed and open

Closed: the specification, interface and review table; the reference and cycle models; the full RTL of both levels
(frozen); both testbenches with coverage and mutants in CI; constraints of both levels in both modes; the engine
through routing, GDS and its views; the cluster's die derived from the engine outline at 2.01:1.

Open:
- The engine misses its sign-off in four checks (signoff/pending): slew after routing (405 pins at SS), setup at SS
  (-76.9 ps), hold at every corner (-31.9 ps at FF), clock-pin slew at TT (159 ps) and the VSS drop (0.888%).
  Repair on global-route parasitics was skipped in both levels because its incremental route did not end, so the
  next work is a scripted ECO on the routed engine (repair_design, setup and hold) and smaller leaf clusters.
- The cluster reached GDS at the end of this session (run c07). Its sign-off run was stopped with the session after
  nine checks had passed and five had failed (slew, setup at SS -75.4 ps, hold -27.0 ps at FF, 147 crossings with no
  entry, and the engine LEF it was built with); the rest have no verdict (signoff/pending). Flat timing
  across both levels stopped on its own check, because a repeater that the tree builder put on the trunk drives
  nothing (most likely left so by balance.tcl's delay stages, not confirmed); the flat insertion and skew figures
  are therefore not measured. The
  figures marked "flow estimate" are the flow's own.
- The top's hold buffers after its tree are 12.6% of its cell area, over the 10% limit, and the trunk takes 274 to
  276 ps to the engine taps, over its 250 ps budget.
- The flow constraints give `scan_en` a 625 ps input delay against the functional clock, which makes its paths to
  the engines fail setup in the flow only (runs/records/cluster-clock.rst); its flow delay should be 0.
- The engine has 45,180 cells routed against the 24,000-cell estimate, so the cluster holds about 394,000 cells
  against the 206,000 of the requirements. ENGINES stays 8, because fewer engines cannot sustain 7 samples a cycle
  (runs/records/first-synthesis.rst).
- A tile longer than one record continues in further records, so the requirement's contiguous length-headed tile
  record is not met as written (see *Dieppe-ICE specification*, section Records and merger).
- The record request reaches out_valid at the east port 10 edges after it is raised (7 to the output lane).
- Mutant survivors that no port can reach: in the engine, result_port's head_full on a grant without a record (an
  assertion forbids it), a record-slot clock gate inverted, and rice_coder's current_tile captured every cycle; in the
  cluster, fill_writer's beat_first stuck at 1 and record_buffer's slot 0 word 22 enable.
- Repeated code: the two benches share their decoder by copy, scripts/ci.sh and scripts/signoff.sh their step
  helpers, four cluster flow scripts the same outline preamble, and the two scan benches their shift loop. None is
  factored into a common file yet.

## Using the repository

Tools that the project needs on the machine: the `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.

The test command, which CI runs, is:

    make ci

It runs the model self-tests, `signoff run` with `--only lock,design,bench,coverage,mutants` on both levels, the
project's latency and reset checks, the engine through global placement with its floorplan and scan target check,
the engine's views from that placement, the cluster's synthesis, and `signoff run --early` on both levels. On a
clean clone with an empty HOME it ended with `12 passed, 0 failed` after 50 minutes at four threads on a loaded
machine, 17 of them in the engine's placement.

`make signoff` rebuilds both levels to GDS, writes the engine's views, runs `signoff` on each level and the project's
own checks: the scan shift simulation (`tests/scan/run.sh`), flat timing with the insertion and skew report
(`scripts/flat_timing.sh`), the hold-buffer, SLVT, utilization and channel figures (`scripts/shares.tcl`), the
latency check and the four-state reset simulation. It takes hours and runs outside CI. The stages are
`engine-synth`, `engine-floorplan`, `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` and
`engine-abstract`, and the same for `cluster-`. A stage is redone when the content of its inputs, the tool versions
or the thread count change. Build outputs go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL: `engine`, `cluster`, shared wrappers and the SRAM model |
| tb/ | the sign-off testbenches of both levels |
| tests/ | tile vectors (tests/cases, written by model/make_cases.py) and the project's own checks |
| model/ | the reference model, the cycle model and the vector generator |
| constraints/ | the engine budget file and the SDC of each level and mode |
| flow/ | the flow scripts of each level and the shared Tcl |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table, run records and layout pictures |
