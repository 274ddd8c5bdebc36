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
the cluster in run c10, built on the hand-off views of the routed e09 engine. `make signoff` ran on that build (it
kept every stage, whose inputs were unchanged) and ran both levels' sign-off, the bump map comparison and the
project's own checks but flat timing, which was run by hand on the same build. The runs, their causes and fixes are in
[runs/records/closure-first.rst](runs/records/closure-first.rst) and
[runs/records/closure-second.rst](runs/records/closure-second.rst).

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
| routing | no violation | engine 0 after 62 minutes (e09), cluster 0 after 48 minutes (c10) | runs e09, c10 |
| partition utilization | 54% | 54.87% (routed engine e09), 54.1% (e06) | run e09, `scripts/shares.tcl` |
| hold buffers | under 10% of cell area | engine 4.10%, top 5.82% (both routed) | runs e09, c10, `scripts/shares.tcl` |
| SLVT share | at most 35% of cells | engine 12.78%, top 5.92% | runs e09, c10, `scripts/shares.tcl` |
| channels between partitions | at most 12 um | 11.664 um (spine 43.2 um) | run c10, `scripts/shares.tcl` |
| die outline | about twice as wide as tall | 686.4 x 341.3 um (2.01) | run c10 |
| cells | about 206,000 | 402,774 flat (engine 46,707, top 29,118) | runs e09, c10, `scripts/shares.tcl` |
| engine insertion at SS, flow estimate | budget 300 ps mean | 312.2 ps mean after the leaf balance, SRAM pins 30.1 to 35.5 ps ahead | run e09, `make engine-cts` |
| trunk to engine pins at SS, flow estimate | budget 250 ps | 274.2 to 276.7 ps at the taps | run c10, `make cluster-cts` |
| top registers at SS, flow estimate | engine taps + 300 ps | 566.4 to 582.4 ps by tap, against 575.5 ps | run c10, `make cluster-cts` |
| engine sign-off (`signoff run signoff/engine.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (DRC, LVS traced, equivalence, gate simulation, mutants, IR and record among them); slack, clocks and electrical are open (signoff/pending) | run e09, `make signoff` |
| engine setup at SS, func | met | -11.8 ps, 2 endpoints (to an SRAM's write data) | run e09, `signoff run` |
| engine hold at FF | met | -5.0 ps, 29 endpoints (to an SRAM's write address) | run e09, `signoff run` |
| engine slew | 320 ps | 60 pins over at SS, 19 at TT, 18 at FF | run e09, `signoff run` |
| engine clock-pin slew at TT | at most 60 ps | 304.2 ps on 7 of 9,362 pins (e06: 159 ps on 765) | run e09, `signoff run` |
| static IR drop | 3% a rail (0.5% engine, 2.5% top) | engine e09: VDD 0.33%, VSS 0.28%; top (c10 on the e09 views, engines at their run's power): VDD 2.55%, VSS 3.19% (c09 on the e06 views: 2.52%, 3.16%) | runs e09, c10, `signoff run` |
| engine DRC, LVS, equivalence, gate simulation | clean | pass (LVS traced; SRAMs as LEF black boxes) | run e09, `signoff run` |
| cluster sign-off (`signoff run signoff/cluster.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (DRC, LVS, equivalence, RTL comparison, crossings, mutants among them); gate simulation and slew open, hold at FF misses; slack, clocks and rtl failed only on pending rows that no longer failed (now removed); levels failed, and power and ir read the top alone (12 mW), because the engine's run, side by side, had emptied the engine's report; with that report, ir misses (VDD 2.55%, VSS 3.19%, run `--only`); record fails on a missing cluster row in runs/signoff.csv | run c10, `make signoff` |
| cluster setup at SS / hold at FF | met | met / -5.0 ps (4 endpoints, column station 3 to the east port's arrival register) | run c10, `signoff run` |
| cluster slew / clock-pin slew | 320 ps / 60 ps at TT | 4 pins at SS (worst 341.2 ps) / met | run c10, `signoff run` |
| cluster gate simulation | pass | fails: the engines' RTL checks fire before reset has acted (cause read; a trial with the checks armed on the first reset passed, not landed) | run c10, `signoff run` |
| flat timing, func, SS | met | setup -9.7 ps (inside engine n2, as in the engine's own -11.8 ps), hold +14.8 ps | runs e09 and c10, `scripts/flat_timing.sh` |
| flat timing, shift, SS | met | setup +734.2 ps, hold +19.6 ps | runs e09 and c10, `scripts/flat_timing.sh` |
| flat timing, func, FF / shift, FF | met | setup +203.8 ps, hold -8.0 ps (an engine scan_out to a top flip-flop's SI) / setup +999.2 ps, hold -5.5 ps (an engine's result_request to the east port) | runs e09 and c10, `scripts/flat_timing.sh` |
| insertion across both levels | at most 600 ps | 694.3 ps at SS to the latest flip-flop (engines 542.6 to 694.3, top 498.5 to 632.1), 521.2 ps at FF | runs e09 and c10, `scripts/flat_timing.sh` |
| skew across both levels | at most 100 ps | clk 195.8 ps at SS (131.4 inside each e09 engine, 133.6 at the top) and 149.6 ps at FF; csr_clk 68.0 ps at SS, 60.6 at FF | runs e09 and c10, `scripts/flat_timing.sh` |
| scan shift through every chain | every chain | pass: engine e09's 4 chains (2,340 and 2,341 flip-flops); cluster c10's 16 clk chains (4,935 to 4,938) and its csr_clk chain (231) | runs e09, c10, `tests/scan/run.sh` in `make signoff` |
| engine power (workload, TT) | | 48.4 mW, 37.0 mW of it in the SRAMs (estimate) | run e06, `signoff run` |

The flow estimates are read with placement parasitics in the flow's own session. Figures from the SRAM's typical-only
view are estimates. The runs are recorded in [runs/](runs/index.rst).

## Closed and open

Closed: the specification, interface and review table; the reference and cycle models; the full RTL of both levels
(frozen); both testbenches with coverage and mutants in CI; constraints of both levels in both modes; the engine
through routing, GDS and its views; the cluster's die derived from the engine outline at 2.01:1.

Open:
- Engine e09 (signoff/pending): slew on 60 pins at SS, setup -11.8 ps at SS and hold -5.0 ps at FF on SRAM pins
  (whose view is typical only), clock-pin slew on 7 pins (304.2 ps at TT, a flip-flop that the tree builder hung
  61.9 um from its branch buffer), utilization 54.87% against 54%. Repair after detailed routing is not in the flow:
  a router started on the routed database in a new session routed every net again over the old wires, and repair
  in the router's own session crashed on a test; the flow repairs on the global routes' parasitics instead
  (runs/records/closure-first.rst). Two engine trials of this round failed global routing, one with wider repair
  margins and one with a changed RTL (runs/records/closure-second.rst), so the engine's flow is still e09's.
- Cluster c10 (signoff/pending): hold -5.0 ps at FF on 4 endpoints, slew on 4 pins at SS, IR drop of 2.55% (VDD)
  and 3.19% (VSS) against 2.5% at spots inside engines n3 and s2, no cluster row in runs/signoff.csv, and the gate simulation,
  where the engines' RTL checks fire before reset has acted. Arming those checks on the first reset is an RTL
  change to the engine, which needs an engine run that routes.
- Flat timing (c10 with engine e09) misses insertion (694.3 ps at SS to the latest flip-flop, limit 600) and skew
  (195.8 ps on clk at SS, limit 100): each e09 engine spreads 131.4 ps inside, with its latest pins on far-hung
  flip-flops such as the one above, the top 133.6 ps, and the trunk takes 274 to 277 ps against its 250 ps budget.
  Flat hold at FF is -8.0 ps in func (an engine's scan_out into a top flip-flop) and -5.5 ps in shift, across the
  boundary; flat setup at SS is -9.7 ps, inside engine n2.
- The design holds 402,774 cells flat (engine 46,707, top 29,118) against the 206,000 of the requirements. ENGINES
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
at eight threads beside two sign-off runs, after 37.5 minutes on commit c628922 and after 39.9 minutes on commit 5b65d43.

`make signoff` rebuilds both levels to GDS, writes the engine's views, runs `signoff` on each level and the project's
own checks: the scan shift simulation (`tests/scan/run.sh`), flat timing with the insertion and skew report
(`scripts/flat_timing.sh`), the hold-buffer, SLVT, utilization and channel figures (`scripts/shares.tcl`), the
latency check and the four-state reset simulation. It takes hours and runs outside CI. The stages are
`engine-synth`, `engine-floorplan`, `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` and
`engine-abstract`, and the same for `cluster-`. Global routing at both levels ends with one repair on the global
routes' parasitics and a second global route (`flow/common/grt_repair.tcl`). A stage is redone when the content
of its inputs, the tool versions or the thread count change; the recorded runs use eight threads. Build outputs go
to `build/`.

`make signoff` ran on the build of runs e09 and c10 (`SIGNOFF_CORES=6`): every build stage found its
inputs unchanged and kept its results, the engine's sign-off read SIGNOFF OPEN, the cluster's SIGNOFF FAIL (see the
table), scan shift, latency and the reset simulation passed, and shares failed on the engine's utilization. Its
flat-timing step did not run, because scripts/signoff.sh was edited while the run read it; flat timing was run on the
same build by hand (`scripts/flat_timing.sh`), and its figures are those in the table. The two sign-off runs went
side by side in that run; the script now runs the engine's first, since the cluster's levels check reads the
engine run's report (runs/records/closure-second.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL: `engine`, `cluster`, shared wrappers and the SRAM model |
| tb/ | the sign-off testbenches of both levels and the tile codec they include (tile_codec.svh) |
| tests/ | tile vectors (tests/cases, written by model/make_cases.py) and the project's own checks |
| model/ | the reference model, the cycle model and the vector generator |
| constraints/ | the engine budget file and the SDC of each level and mode |
| flow/ | the flow scripts of each level and the shared Tcl |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table, run records and layout pictures |
