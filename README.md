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

This milestone is the first full pass and a first closure round. Both levels are routed to GDS with no router
violation: the engine in run e09 (new power grid, smaller clock leaves, leaf balance, repair on global routes) and
the cluster in run c09, which was built on the hand-off views of the routed engine of run e06 (the engine of the
first full pass, with its full sign-off run), not yet on e09's. The runs, their causes and fixes are in
[runs/records/closure-first.rst](runs/records/closure-first.rst). Where a figure below is not measured yet, the table
says so.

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
| routing | no violation | engine 0 after 62 minutes (e09), cluster 0 after 70 minutes (c09) | runs e09, c09 |
| partition utilization | 54% | 54.87% (routed engine e09), 54.1% (e06) | run e09, `scripts/shares.tcl` |
| hold buffers | under 10% of cell area | engine 4.10%, top 7.36% (both routed) | runs e09, c09, `scripts/shares.tcl` |
| SLVT share | at most 35% of cells | engine 12.78%, top 5.62% | runs e09, c09, `scripts/shares.tcl` |
| channels between partitions | at most 12 um | 11.664 um (spine 43.2 um) | run c09, `scripts/shares.tcl` |
| die outline | about twice as wide as tall | 686.4 x 341.3 um (2.01) | run c09 |
| cells | about 206,000 | 403,606 flat (engine 46,707, top 29,950) | runs e09, c09, `scripts/shares.tcl` |
| engine insertion at SS, flow estimate | budget 300 ps mean | 312.2 ps mean after the leaf balance, SRAM pins 30.1 to 35.5 ps ahead | run e09, `make engine-cts` |
| trunk to engine pins at SS, flow estimate | budget 250 ps | 273.9 to 276.4 ps at the taps | run c09, `make cluster-cts` |
| top registers at SS, flow estimate | engine taps + 300 ps | 565.0 to 581.2 ps by tap, against 575.1 ps | run c09, `make cluster-cts` |
| engine sign-off (`signoff run signoff/engine.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS traced, equivalence, gate simulation, mutants among them); slack, clocks and electrical miss (signoff/pending); ir failed only on the stale e06 VSS row, now removed; record fails on the e06 figures in runs/signoff.csv | run e09 |
| engine setup at SS, func | met | -11.8 ps, 2 endpoints (to an SRAM's write data) | run e09, `signoff run` |
| engine hold at FF | met | -5.0 ps, 29 endpoints (to an SRAM's write address) | run e09, `signoff run` |
| engine slew | 320 ps | 60 pins over at SS, 19 at TT, 18 at FF | run e09, `signoff run` |
| engine clock-pin slew at TT | at most 60 ps | 304.2 ps on 7 of 9,362 pins (e06: 159 ps on 765) | run e09, `signoff run` |
| static IR drop | 3% a rail (0.5% engine, 2.5% top) | engine e09: VDD 0.33%, VSS 0.28% (e06: VSS 0.888%); top (c09 with the e06 engine): VDD 2.52%, VSS 3.16% | runs e09, c09, `signoff run` |
| engine DRC, LVS, equivalence, gate simulation | clean | pass (LVS traced; SRAMs as LEF black boxes) | run e09, `signoff run` |
| cluster sign-off (`signoff run signoff/cluster.toml`) | SIGNOFF PASS | not finished when this was written (run c09, engine views of e06); 19 checks read, see runs/index.rst | run c09 |
| cluster setup at SS / hold at FF | met | -4.6 ps (24 endpoints) / -2.1 ps (1 endpoint, the core reset synchronizer) | run c09, `signoff run` |
| cluster slew / clock-pin slew | 320 ps / 60 ps at TT | 12 pins at SS, 18 at FF / 126.7 ps on the reset synchronizer's 2 flip-flops | run c09, `signoff run` |
| cluster gate simulation | pass | fails: an engine write-queue assertion fires in every test (cause not read) | run c09, `signoff run` |
| flat timing, func, SS | met | setup -76.9 ps (inside the e06 engine), hold -3.6 ps | run c09 with engine e06, `scripts/flat_timing.sh` |
| flat timing, shift, SS | met | setup +682.4 ps, hold +6.0 ps | run c09 with engine e06, `scripts/flat_timing.sh` |
| flat timing, func, FF | met | setup +221.4 ps, hold -32.4 ps (inside the e06 engine, whose own FF hold was -31.9 ps) | run c09 with engine e06, `scripts/flat_timing.sh` |
| insertion across both levels at SS | at most 600 ps | 640.3 ps to the latest flip-flop (engines 511.8 to 640.3, top 507.3 to 607.4) | run c09 with engine e06, `scripts/flat_timing.sh` |
| skew across both levels at SS | at most 100 ps | clk 133.0 ps (118.5 inside each engine of e06, 100.1 at the top), csr_clk 116.0 ps | run c09 with engine e06, `scripts/flat_timing.sh` |
| scan shift through every chain | every chain | pass: engine e09's 4 chains (2,340 and 2,341 flip-flops); cluster c09's 16 clk chains (4,935 to 4,938) and its csr_clk chain (231) | runs e09, c09, `tests/scan/run.sh` |
| engine power (workload, TT) | | 48.4 mW, 37.0 mW of it in the SRAMs (estimate) | run e06, `signoff run` |

The flow estimates are read with placement parasitics in the flow's own session. Figures from the SRAM's typical-only
view are estimates. The runs are recorded in [runs/](runs/index.rst).

## Closed and open

Closed: the specification, interface and review table; the reference and cycle models; the full RTL of both levels
(frozen); both testbenches with coverage and mutants in CI; constraints of both levels in both modes; the engine
through routing, GDS and its views; the cluster's die derived from the engine outline at 2.01:1.

Open:
- Engine e09 (signoff/pending): slew on 60 pins at SS, setup -11.8 ps and hold -5.0 ps at FF on SRAM pins (whose
  view is typical only), utilization 54.87% against 54%. Its VSS drop is now 0.28% (e06: 0.888%); clock-pin slew misses on 7 pins
  (304.2 ps at TT), and runs/signoff.csv still holds e06's figures. Repair after detailed routing is not in the flow: a router started on the routed database in a new
  session routed every net again over the old wires, and repair in the router's own session crashed on a test;
  the flow repairs on the global routes' parasitics instead (runs/records/closure-first.rst).
- Cluster c09 was built on the views of engine e06, not e09, and its sign-off run was not finished when this was
  written: setup -4.6 ps, hold -2.1 ps at FF (the core reset synchronizer), slew on 12 pins, clock-pin slew 126.7 ps on
  the reset synchronizer's two flip-flops, the gate simulation fails on an engine write-queue assertion (cause not
  read), equivalence and the RTL comparison read the engines' rewired scan_in pins as different (a 'tool:' row: the
  configuration cannot name them as inserted), 12 converter registers are undecided in the RTL comparison, and the
  top's IR drop is 2.52% (VDD) and 3.16% (VSS) against 2.5%.
- Flat timing (c09 with engine e06) misses insertion (640.3 ps to the latest flip-flop, limit 600) and skew (133.0 ps
  on clk, 116.0 ps on csr_clk, limit 100): the e06 engine's own spread is 118.5 ps, before the leaf balance of e09,
  and the trunk takes 274 to 276 ps against its 250 ps budget. Flat setup at SS in func is -76.9 ps, inside the e06
  engine.
- The design holds 403,606 cells flat (engine 46,707, top 29,950) against the 206,000 of the requirements. ENGINES
  stays 8, because fewer engines cannot sustain 7 samples a cycle (runs/records/first-synthesis.rst).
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
the engine's views from that placement, the cluster's synthesis, and `signoff run --early` on both levels, with
the flow at eight threads. On a clean clone with an empty HOME it ended with `12 passed, 0 failed` after 50 minutes
at four threads on a loaded machine (commit fb54954), and again after 49.5 minutes on commit aec30a4, with the flow
at eight threads beside two sign-off runs.

`make signoff` rebuilds both levels to GDS, writes the engine's views, runs `signoff` on each level and the project's
own checks: the scan shift simulation (`tests/scan/run.sh`), flat timing with the insertion and skew report
(`scripts/flat_timing.sh`), the hold-buffer, SLVT, utilization and channel figures (`scripts/shares.tcl`), the
latency check and the four-state reset simulation. It takes hours and runs outside CI. The stages are
`engine-synth`, `engine-floorplan`, `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` and
`engine-abstract`, and the same for `cluster-`. Global routing at both levels ends with one repair on the global
routes' parasitics and a second global route (`flow/common/grt_repair.tcl`). A stage is redone when the content
of its inputs, the tool versions or the thread count change; the recorded runs use eight threads. Build outputs go
to `build/`.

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
