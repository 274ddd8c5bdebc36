# Dieppe-ICE compressor cluster

Dieppe-ICE is the error-bounded interpolation compressor cluster of an HPC data-reduction accelerator, in ASAP7
at 800 MHz. FP32 samples arrive in 16 x 16 x 8 tiles on a 256-bit valid/ready stream, are converted to 32-bit
fixed point and dealt to eight compression engines. Each engine predicts every point by cubic interpolation from
reconstructed neighbors, quantizes the residual so that the reconstruction stays within the error bound, and packs
the codes with a block-adaptive Golomb-Rice coder. The top merges the engines' records into a 256-bit output stream.
The engine is hardened once (16 SRAM macros) and placed eight times, four in R0 north of a west-east bus spine and
four in MX south of it.

![Routed cluster](runs/cluster_route.png)

The design is **not signed off**. Release 1.0 is commit f8c6bcd: `make signoff` ran on a clean clone with an
empty build folder ([runs/records/release-1.0.rst](runs/records/release-1.0.rst), runs e13 and c13). The run
started on 41e8b81, took the cluster's global-route commit 3004fec before any cluster stage ran, and was restarted
once on f8c6bcd after the engine's ECO check was found to drop the router's patches; the stages whose inputs had not changed were
kept by their content hashes, as the record says.

RTL freeze: the RTL is frozen at commit 93622cb. Its one change after the first freeze (77880c0, the merger's output
lanes) arms the engine's simulation checks on reset, because the cluster's gate simulation failed on them (run
c10); synthesis does not see it. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Figures from release 1.0 (runs e13 and c13, commit f8c6bcd) unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| tile period of one engine (bench) | at most 2,300 cycles | 2,164 | e13, `signoff run` (bench) |
| sustained input rate (bench) | at least 7 samples a cycle | 7.568 | `cluster_tb +test=workload` |
| tile period (cycle model) | at most 2,300 cycles | 2,151 (2,183 to last code word) | `model/cycle_model.py` |
| loop from neighbor read to write-back | at most 12 cycles | 12 | `tests/latency/run.sh` |
| west port to buffer write, every engine | at most 7, equal | 6 | `tests/latency/run.sh` |
| engine to east port, every engine | at most 7, equal | 3 to the output lane, 6 to out_valid | `tests/latency/run.sh` |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| engine sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, routing, equivalence, gate simulation, IR, mutants among them); fails: clocks (clock-pin slew) and slack (a pending row that nothing fails under any more, now removed); open: electrical (slew) | e13 |
| engine setup at SS / hold at FF | met | +19.9 ps / +0.9 ps (e12: -182.1 ps / +1.9 ps; e11: -11.8 ps / -5.0 ps) | e13 |
| engine slew | 320 ps | 20 pins over at SS, 8 at TT and FF (worst 423.2 ps); 51 and 12 before the ECO stage | e13 |
| engine clock-pin slew at TT | at most 60 ps | 93.2 ps on 666 of 9,362 pins, behind the leaf balance's stages (e12: met) | e13 |
| engine IR drop | 0.5% a rail | VDD 0.293%, VSS 0.306% | e13 |
| engine power (workload, TT) | | 50.6 mW (an estimate: the SRAM model) | e13 |
| engine insertion at SS, flow estimate | 250 ps mean, 280 ps latest | flip-flops 252.7 to 305.8 ps; extracted mean 267.6 ps | e13, `make engine-cts`, engine_clock.tcl |
| trunk to engine pins at SS, global routes | 230 ps | 249.8 to 250.9 ps | c13 |
| top registers at SS, global routes | engine taps + engine mean | 503.3 to 523.8 ps by tap against 518.0 ps | c13 |
| cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (DRC, LVS traced, routing, equivalence, RTL comparison, gate simulation, crossings, mutants among them); fails: clocks (clock-pin slew), levels (the engine's run fails), and ir and electrical on pending rows that nothing fails under any more, now removed; open: slack (hold) | c13 |
| cluster setup at SS / hold at FF | met | +133.0 ps / -0.7 ps on 1 of 11,522 endpoints (deal.fill_bound scan input); -20.6 ps before the ECO stage (c11: +37.1 / -5.0 ps) | c13 |
| cluster slew / clock-pin slew at TT | 320 ps / 60 ps | met (c11: 4 pins) / 90.4 ps on 131 of 4,328 pins, behind the leaf balance's stages | c13 |
| static IR drop at the top | 2.5% a rail | VDD 1.87%, VSS 2.48% (c11: 2.55%, 3.19%) | c13 |
| cluster routing, LVS, equivalence, gate simulation, mutants | clean | pass | c13 |
| flat timing, func, SS / FF | met | setup -79.4 ps (scan_in[1] into engine n0's SI), hold +22.8 ps / setup +85.7 ps, hold -9.8 ps (out_ready to east.tile_done) | e13 and c13, `scripts/flat_timing.sh` |
| flat timing, shift, SS / FF | met | setup +751.8 ps, hold +22.8 ps / setup +1,006.9 ps, hold -1.4 ps | e13 and c13, `scripts/flat_timing.sh` |
| insertion across both levels | at most 600 ps | 600.1 ps at SS (engine n0's latest flip-flop; engines 587.2 to 600.1, top 510.5 to 591.0), 423.8 ps at FF (c11: 694.3 ps) | e13 and c13, `scripts/flat_timing.sh` |
| skew across both levels | at most 100 ps | clk 89.6 ps over the flip-flops, 93.5 ps with the SRAM pins at SS (80.6 inside each engine, 80.5 at the top), 78.9 ps at FF; csr_clk 53.9 ps (c11: 195.8 ps) | e13 and c13, `scripts/flat_timing.sh` |
| hold buffers | under 10% of cell area | engine 5.38%, top 6.23%, flat 5.43% | e13 and c13, `scripts/shares.tcl` |
| SLVT share | at most 35% of cells | engine 12.91%, top 5.71%, flat 12.41% | e13 and c13, `scripts/shares.tcl` |
| partition utilization | 54% (53.5 to 54.5%) | 55.23% | e13, `scripts/shares.tcl` |
| channels between partitions | at most 12 um | 11.664 um (spine 44.82 um) | c13, `scripts/shares.tcl` |
| die outline | about twice as wide as tall; 230,000 to 242,000 um2 | 686.4 x 348.3 um (1.97), 239,090 um2; engine 159.84 x 145.26 um, 23,218 um2 | c13, e13 |
| cells | about 206,000 | 427,951 flat (engine 49,737, top 30,055) | e13 and c13, `scripts/shares.tcl` |

The flow estimates are read in the flow's own session. Figures from the SRAM's typical-only view are estimates. The
runs are recorded in [runs/](runs/index.rst).

## Closed and open

Closed: the specification, interface and review table; the reference and cycle models; the full RTL of both levels
(frozen); both testbenches with coverage and mutants in CI; constraints of both levels in both modes; both levels
through routing, the post-route ECO stage, GDS and views; the engine's routing, DRC, LVS, setup, hold and IR at
sign-off; the cluster's routing, LVS, setup, slew and IR at sign-off; flat skew within 100 ps; `make handoff`, `make clock-report` and the integration notes.

Open (signoff/pending has each row with its figure):
- Clock-pin slew at TT at both levels (engine 93.2 ps on 666 pins, cluster 90.4 ps on 131): the leaf balance's
  BUFx2 stages now drive registers directly where a leaf also feeds other clock cells (450 such stages in the
  engine). Not yet changed in the flow.
- Engine: 20 slew pins at SS after the ECO stage; insertion over its budget (flip-flops 252.7 to 305.8 ps in the
  flow against 280 ps, extracted mean 267.6 ps against 250); utilization 55.23% against the 53.5 to 54.5% band.
- Cluster: hold -0.7 ps at FF on one scan input after the ECO stage; the trunk at 249.8 to 250.9 ps against 230.
- Flat timing: setup -79.4 ps at SS in func on a scan_in port into an engine, hold -9.8 ps at FF on out_ready,
  and insertion 600.1 ps at SS, 0.1 ps over its limit; skew meets its limit in both corners.
- The design holds 427,951 cells flat (e13, c13; 402,774 in e11 and c11) against the 206,000 of the requirements; the specification
  gives the cells by unit (runs e11h, c11h). ENGINES stays 8 for the rate.
- A tile longer than one record continues in further records, so the requirement's contiguous length-headed tile
  record is not met as written (see *Dieppe-ICE specification*, section Records and merger).
- Mutant survivors that no port can reach: in the engine, result_port's head_full on a grant without a record (an
  assertion forbids it), a record-slot clock gate inverted, and rice_coder's current_tile captured every cycle; in the
  cluster, fill_writer's beat_first stuck at 1 and record_buffer's slot 0 word 22 enable.
- Repeated code that `duplicates` still lists: the four clock-gate models of the scan check (one for each size), the DUT declarations of the reset simulations and the latency bench,
  the outline preamble of the cluster's trunk and grid scripts, and the six-line arming of the checks in eight
  engine modules (frozen RTL).

## Using the repository

Tools that the project needs on the machine: the `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.

The test command, which CI runs, is:

    make ci

It runs the model self-tests, `signoff run` with `--only lock,design,bench,coverage,mutants` on both levels, the
project's latency and reset checks, the engine through global placement with its floorplan and scan target check,
the engine's views from that placement, the cluster's synthesis, and `signoff run --early` on both levels. The
steps run in three lanes side by side: the flow at eight threads, the cluster's function run, and the rest
(`CI_CORES`, 15 by default). On a clean clone with an empty HOME it ended with `12 passed, 0 failed` after
11.7 minutes on commit e91b22c, and after 12.5 minutes on 579e185 beside the release run's project checks; the sequential CI before took 27.2 minutes.

`make handoff` writes the views of both levels for the chip into build/handoff/ from the final databases: GDS, LEF,
Liberty at slow, fast and typical, netlists with and without physical cells, SPEF for SS, FF and TT, the SDC of both
modes, and build/handoff/MANIFEST.json with each file's sha256, the run that wrote it, the commit, the budgets and
the figures that rest on the SRAM model (runs/records/handoff-first.rst; on the release build, h04 in runs/records/release-1.0.rst). `make clock-report` gives insertion, skew
and shares by partition, top group, clock gate and SRAM channel from the flat routed design (runs/clock_hold_report.txt).

`make signoff` rebuilds both levels to GDS, writes the engine's views, runs `signoff` on each level and the project's
own checks: the scan shift simulation (`tests/scan/run.sh`), flat timing with the insertion and skew report
(`scripts/flat_timing.sh`), the hold-buffer, SLVT, utilization and channel figures (`scripts/shares.tcl`), the
latency check and the four-state reset simulation. It takes hours and runs outside CI. The stages are
`engine-synth`, `engine-floorplan`, `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`,
`engine-final` and `engine-abstract`, and the same for `cluster-`. Global routing at both levels ends with a repair on the global
routes' parasitics and a global route again, in a second round where the first leaves a miss
(`flow/common/grt_repair.tcl`); the cluster routes globally at a layer adjustment of 0.15
(`flow/cluster/fastroute.tcl`). The ECO stage swaps Vt in place, adds buffers, routes the changed nets and, where
the router stops, the whole design again on its guides. A stage is redone when the content
of its inputs, the tool versions or the thread count change; the recorded runs use eight threads. Build outputs go
to `build/`.

The engine's `signoff run` goes beside the cluster's build (`ENGINE_SIGNOFF_CORES`, six by default) and ends
before the cluster's run (`SIGNOFF_CORES`), since the cluster's levels check reads the engine run's report. Both
runs write their figures to runs/signoff.csv (`--record`). Release 1.0 (commit f8c6bcd, runs e13 and c13) is the
last `make signoff` from a clean clone: the engine took 75 minutes to its routed database and 25 to its ECO, GDS
and views, the cluster 15 minutes to its tree and 101 from global routing to GDS, the cluster's `signoff run` 40 minutes at 14 cores (DRC 2,318 s). The
project's checks on that build: flat timing, shares, latency, the reset simulation and the clock report
(runs/clock_hold_report.txt) were run beside the cluster's sign-off on the same build; the scan check of the release commit stops on the three sized
clock-gate cells that its harness had no model for, and passed on the same build with those models added after the
release (runs/records/release-1.0.rst).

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
