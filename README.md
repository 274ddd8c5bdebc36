# Dieppe-ICE compressor cluster

Dieppe-ICE is the error-bounded interpolation compressor cluster of an HPC data-reduction accelerator, in ASAP7
at 800 MHz. FP32 samples arrive in 16 x 16 x 8 tiles on a 256-bit valid/ready stream, are converted to 32-bit
fixed point and dealt to eight compression engines. Each engine predicts every point by cubic interpolation from
reconstructed neighbors, quantizes the residual so that the reconstruction stays within the error bound, and packs
the codes with a block-adaptive Golomb-Rice coder. The top merges the engines' records into a 256-bit output stream.
The engine is hardened once (16 SRAM macros) and placed eight times, four in R0 north of a west-east bus spine and
four in MX south of it.

![Routed cluster](runs/cluster_route.png)

The current layout is engine e18 and cluster c20
([runs/records/bound-acknowledge.rst](runs/records/bound-acknowledge.rst)). The register port changed after release
1.1 (f3c2319): a BOUND write is now acknowledged only by a transfer that started after the crossing saw the write,
because after a core reset the reload's completion could acknowledge a later write before its own transfer (bench
run `bound_ack`). `make signoff` of e5b1199 rebuilt both levels from an empty build folder (e18, whose figures
equal e17's, and c19); flat timing then missed setup by 6.8 ps on a scan input, and the cluster's ECO stage and
everything after it ran again (c20) with the scan inputs timed 25 ps inside their budget in the ECO (a8385e6).
Both levels give SIGNOFF PASS (e18 28 checks, c20 29 checks), and flat timing across both levels, scan shift,
latency and the four-state reset simulation pass. The design is still not signed off as a whole: the project's
own utilization check fails (55.39% against 53.5 to 54.5%, after three attempts), and the engine's own clock
budgets are missed (listed below). Release 1.1 is commit 9867fc7 (engine e17, cluster c18,
[runs/records/release-1.1.rst](runs/records/release-1.1.rst)), the RTL before the register port's change. Release
1.0 is commit f8c6bcd ([runs/records/release-1.0.rst](runs/records/release-1.0.rst), runs e13 and c13). The
closure runs ([runs/records/closure-seventh.rst](runs/records/closure-seventh.rst)) are engine e16 and cluster
c16, `make signoff` of 37c8c73 in a clone whose build folder was seeded from c15's, and c17, the cluster's ECO
stage and everything after it again on f1936ef.

RTL freeze: the RTL was frozen at commit 93622cb. Two changes followed, each for a failing test. 77880c0 (the
merger's output lanes) arms the engine's simulation checks on reset, because the cluster's gate simulation failed
on them (run c10); synthesis does not see it. f3c2319 changes the register port's BOUND acknowledge (above).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Engine figures are those of e16, which e17 and e18 gave again exactly; cluster figures are those of c20 with e18
unless a row names another run. Release 1.0 (e13, c13) in brackets.

| target | limit | measured | run |
|---|---|---|---|
| tile period of one engine (bench) | at most 2,300 cycles | 2,164 | e16, `signoff run` (bench) |
| sustained input rate (bench) | at least 7 samples a cycle | 7.568 | `cluster_tb +test=workload` |
| tile period (cycle model) | at most 2,300 cycles | 2,151 (2,183 to last code word) | `model/cycle_model.py` |
| loop from neighbor read to write-back | at most 12 cycles | 12 | `tests/latency/run.sh` |
| west port to buffer write, every engine | at most 7, equal | 6 | `tests/latency/run.sh` |
| engine to east port, every engine | at most 7, equal | 3 to the output lane, 6 to out_valid | `tests/latency/run.sh` |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, in e16, e17 and e18 (SIGNOFF FAIL on clock-pin slew) | e16 to e18 |
| engine setup at SS / hold at FF | met | +49.0 ps / +4.3 ps (+19.9 / +0.9) | e16 |
| engine slew | 320 ps | met at SS, TT and FF; 98 and 30 pins before the ECO stage (20 pins, 423.2 ps) | e16 |
| engine clock-pin slew at TT | at most 60 ps | met (93.2 ps on 666 pins) | e16 (tree of e14) |
| engine IR drop | 0.5% a rail | VDD 0.38%, VSS 0.30% (0.293%, 0.306%) | e16 |
| engine power (workload, TT) | | 50.6 mW (an estimate: the SRAM model) | e16 |
| engine insertion at SS | 250 ps mean, 280 ps latest | flow: flip-flops 249.8 to 305.8 ps, view mean 262.4 ps; flat: 254.3 to 331.9 ps after the pin, mean 286.3 to 286.6 ps (late arrivals) (252.7 to 305.8, 267.6) | e16 (tree of e14), c20 with e18 |
| trunk to engine pins at SS | 230 ps, within 12 ps | 228.5 to 229.2 ps on global routes; 224.4 to 227.6 ps routed, flat (249.8 to 250.9 on global routes) | c20 with e18, `make clock-report` |
| top registers at SS, global routes | engine taps + engine mean + 19 ps | 498.8 to 518.5 ps by tap against 510.2 ps | c19 (c20 keeps it) |
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS with e18, 29 checks, DRC 3,163 s at eight threads; c19 the same, DRC 2,988 s (SIGNOFF FAIL on clock-pin slew and levels) | c20, c19 |
| cluster setup at SS / hold at FF | met | +33.8 ps (scan_in[5] into engine n1's scan input) / +4.1 ps at sign-off (c19: +7.1 ps on scan_in[10]); the ECO took hold from -8.8 ps (+13.2 / -0.7 ps on 1 endpoint) | c20 |
| cluster slew / clock-pin slew at TT | 320 ps / 60 ps | met / met at sign-off (met / 90.4 ps on 131 pins) | c20 |
| static IR drop at the top | 2.5% a rail | VDD 1.87%, VSS 2.48% (the same) | c20 |
| cluster power (workload, TT) | | 417.8 mW (an estimate: the SRAM model) | c20 |
| flat timing, func, SS / FF | met | setup +20.4 ps (scan_in[10] into a scan input of engine n2; c19: -6.8 ps there), hold +33.6 ps / setup +207.3 ps, hold +4.3 ps (-79.4 and +22.8 / +85.7 and -9.8) | c20 with e18, `scripts/flat_timing.sh` |
| flat timing, shift, SS / FF | met | setup +794.3 ps, hold +33.6 ps / setup +1,024.9 ps, hold +4.3 ps (hold -1.4 ps at FF) | c20 with e18, `scripts/flat_timing.sh` |
| insertion across both levels | at most 600 ps | 559.5 ps at SS (engine n0's latest flip-flop; engines 556.1 to 559.5), 383.2 ps at FF (600.1 ps) | c20 with e18, `scripts/flat_timing.sh` |
| skew across both levels, over every clock pin | at most 100 ps | clk 86.2 ps at SS (81.0 ps over the flip-flops alone, 77.6 inside each engine, 52.4 at the top, which lies from 494.4 to 546.8 ps; the SRAM pins from 473.3 ps), 59.0 ps at FF; csr_clk 52.4 ps at SS, 47.7 ps at FF (89.6 ps at SS) | c20 with e18, `scripts/flat_timing.sh` |
| hold buffers | under 10% of cell area | engine 5.44%, top 6.60%, flat 5.52% (5.38%, 6.23%, 5.43%) | c20 with e18, `scripts/shares.tcl` |
| SLVT share | at most 35% of cells | engine 13.00%, top 5.24%, flat 12.45% (12.91%, 5.71%, 12.41%) | c20 with e18, `scripts/shares.tcl` |
| partition utilization | 54% (53.5 to 54.5%) | 55.39%; 54.51% at the largest outline within the locked limits (e15u) (55.23%) | e16 to e18, e15u, `scripts/shares.tcl` |
| channels between partitions | at most 12 um | 11.664 um (spine 44.82 um) | c20, `scripts/shares.tcl` |
| die outline | about twice as wide as tall; 230,000 to 242,000 um2 | 686.4 x 348.3 um (1.97), 239,090 um2; engine 159.84 x 145.26 um, 23,218 um2 | c20, e18 |
| cells | about 206,000 | 429,358 flat (engine 49,852, top 30,542) (427,951) | c20 with e18, `scripts/shares.tcl` |

The flow estimates are read in the flow's own session. Figures from the SRAM's typical-only view are estimates. The
runs are recorded in [runs/](runs/index.rst).

## Closed and open

Closed: the specification, interface and review table; the reference and cycle models; the full RTL of both levels
(frozen); both testbenches with coverage and mutants in CI; constraints of both levels in both modes; both levels
through routing, the post-route ECO stage, GDS and views; sign-off of both levels (SIGNOFF PASS, e15 and c15);
flat hold in both modes and corners; `make handoff` (release builds h04 and h05, and h06 on e18 and c20), `make clock-report` and the integration
notes.

Open (signoff/pending has each row with its figure):
- Utilization over the 53.5 to 54.5% band: 55.39% (e15 to e18), and 54.51% at the largest outline that the locked
  limits admit (e15u), the third attempt (*Dieppe-ICE specification*, section Open items).
- Engine insertion over its own budgets (flip-flops 249.8 to 305.8 ps in the flow against 280 ps, view mean
  262.4 ps against 250); the limits across both levels hold (559.5 ps, skew 86.2 ps over every clock pin at SS,
  c20 with e18).
- The engine's views give each input a single setup value without on-chip variation inside the engine, so the
  cluster alone sees more margin on an engine input than flat timing does (23 ps on scan_in[10] in c19). The
  cluster's ECO stage times the scan inputs 25 ps inside their budget for this; the other engine inputs have at
  least 284 ps in flat timing (c20).
- The ECO's routing of its changed nets still stops on DRT-1231 in the engine (scan-enable pins of flip-flops on nets
  that the ECO did not touch); the whole design is then routed again with the clock nets kept (e16 to e18), 24
  minutes of the engine's ECO stage in e18. The cluster's changed nets routed alone in c16 to c20.
- Mutant survivors that no port can reach: in the engine, result_port's head_full on a grant without a record (an
  assertion forbids it), a record-slot clock gate inverted, and rice_coder's current_tile captured every cycle; in the
  cluster, fill_writer's beat_first stuck at 1 and record_buffer's slot 0 word 22 enable.
- Repeated code that `duplicates` still lists (123 pairs on 37c8c73, most of them inside the frozen RTL): in the
  benches, the constant port lists of the two scan benches (each ties its own DUT's functional inputs, so that
  Verilator drops the logic behind them), the engine reset bench's declarations, which match the sign-off
  testbench, the output checks of the two reset benches, the probe ports of the latency bench and the two
  buffer-chain walks of the scan trace (their loop limits and messages differ); the usage texts of the flat timing
  and the clock and hold report; in the flow, which feeds the content-hashed stages of both levels, the settings
  preambles of the two config.mk files, the two grid scripts, the two clock settings, the scan swap, the row walk of
  the floorplan check and the port registers, and the centre-of-loads sum of the ECO's wire split and the tree's
  far-sink repeaters; and the six-line arming of the checks in eight engine modules (frozen RTL).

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
11.7 minutes on commit e91b22c, after 12.5 minutes on 579e185 beside the release run's project checks, and after
10.1 minutes on ea0f14b beside a cluster trial's tree stage, after 10.3 minutes on af63698, after 22.6 minutes on 9867fc7 beside the release 1.1 run's engine build and after 26.3 minutes on 3e1192d beside
its cluster's detailed routing, and after 22.0 minutes on 4d6ef6c with nothing beside it, on a machine whose flow stages took about twice as long as before, and after 10.5 minutes on d6a9b79 beside the engine's build and 13.0 minutes on a8385e6 beside a cluster sign-off run, on the machine of runs e18 to c20; the sequential CI before took 27.2 minutes.

`make handoff` writes the views of both levels for the chip into build/handoff/ from the final databases: GDS, LEF,
Liberty at slow, fast and typical, netlists with and without physical cells, SPEF for SS, FF and TT, the SDC of both
modes, and build/handoff/MANIFEST.json with each file's sha256, the run that wrote it, the commit, the budgets and
the figures that rest on the SRAM model (runs/records/handoff-first.rst; on the release builds, h04 in runs/records/release-1.0.rst and h05 in
runs/records/release-1.1.rst; h06 of e18 and c20, the current views, in runs/records/bound-acknowledge.rst).
`make clock-report` gives insertion, skew
and shares by partition, top group, clock gate and SRAM channel from the flat routed design (runs/clock_hold_report.txt).

`make signoff` rebuilds both levels to GDS, writes the engine's views, runs `signoff` on each level and the project's
own checks: the scan shift simulation (`tests/scan/run.sh`), flat timing with the insertion and skew report
(`scripts/flat_timing.sh`), the hold-buffer, SLVT, utilization and channel figures (`scripts/shares.tcl`), the
latency check and the four-state reset simulation. It takes hours and runs outside CI. The stages are
`engine-synth`, `engine-floorplan`, `engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-eco`,
`engine-final` and `engine-abstract`, and the same for `cluster-`. Global routing at both levels ends with a repair on the global
routes' parasitics and a global route again, in a second round where the first leaves a miss
(`flow/common/grt_repair.tcl`); the cluster routes globally at a layer adjustment of 0.15
(`flow/cluster/fastroute.tcl`). The ECO stage (at the cluster after reading the flow constraints again on the routed
design's extraction, with the scan inputs 25 ps inside their budget, `flow/cluster/eco_reference.tcl`) swaps Vt in place, adds buffers, routes the changed nets and, where
the router stops, the whole design again on its guides. A stage is redone when the content
of its inputs, the tool versions or the thread count change; the recorded runs use eight threads. Build outputs go
to `build/`.

`make signoff` (scripts/signoff.sh) runs in lanes side by side: the latency check and the reset simulation beside
the engine's build; the engine's `signoff run` (`ENGINE_SIGNOFF_CORES`, six by default) beside the cluster's build,
ending before the cluster's run, since the cluster's levels check reads the engine run's report; and the cluster's
`signoff run` (`SIGNOFF_CORES`) beside the scan shift check, flat timing, the clock report and the shares, which read
the routed databases and not the sign-off folder. Both sign-off runs write their figures to runs/signoff.csv
(`--record`). Release 1.1 (`make signoff` of 9867fc7 from an empty build folder, runs e17 and c18,
[runs/records/release-1.1.rst](runs/records/release-1.1.rst)) ran on a machine whose flow stages took about twice
release 1.0's times: the engine 203 minutes to GDS and 7 to its views, its sign-off run 31 to 34 minutes at four
threads; the cluster 55 minutes to global routing, 83 for detailed routing, 65 for its ECO (the changed nets routed
alone) and 9 for its GDS, its sign-off run 110 minutes at eight threads (DRC 6,562 s), and the own checks beside
it (flat timing 34 minutes, the clock report 31, scan shift 11). The run was stopped once, during the cluster's
detailed routing; started again in the same clone, `make signoff` went on from the first stage whose stamp was
missing or stale. On the machine of runs e18 and c19, about twice as fast, the engine took 99 minutes to its
views and `make signoff` of e5b1199 then 147 minutes with the engine's stages kept (the cluster 94 minutes to
GDS, its sign-off run 50 minutes with DRC 2,988 s; runs/records/bound-acknowledge.rst).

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
