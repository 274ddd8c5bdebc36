# Dieppe-ICE compressor cluster

Dieppe-ICE is the error-bounded interpolation compressor cluster of an HPC data-reduction accelerator, in ASAP7
at 800 MHz. FP32 samples arrive in 16 x 16 x 8 tiles on a 256-bit valid/ready stream, are converted to 32-bit
fixed point and dealt to eight compression engines. Each engine predicts every point by cubic interpolation from
reconstructed neighbors, quantizes the residual so that the reconstruction stays within the error bound, and packs
the codes with a block-adaptive Golomb-Rice coder. The top merges the engines' records into a 256-bit output stream.
The engine is hardened once (16 SRAM macros) and placed eight times, four in R0 north of a west-east bus spine and
four in MX south of it.

![Placed cluster](runs/cluster_place.png)

The design is **not signed off**. This is the trial netlist: both levels are synthesized and placed on their
designed floorplans; clock trees, routing and the full sign-off run are the next milestone.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| tile period of one engine (bench) | at most 2,300 cycles | 2,164 | `engine_tb +test=workload` |
| sustained input rate (bench) | at least 7 samples a cycle | 7.568 | `cluster_tb +test=workload` |
| tile period (cycle model) | at most 2,300 cycles | 2,151 (2,183 to last code word) | `model/cycle_model.py` |
| loop from neighbor read to write-back | at most 12 cycles | 12 | `tests/latency/run.sh` |
| west port to buffer write, every engine | at most 7, equal | 6 | `tests/latency/run.sh` |
| engine to east port, every engine | at most 7, equal | 3 to the output lane, 6 to out_valid | `tests/latency/run.sh` |
| placed setup WNS at SS, engine | no worse than -62 ps at this milestone | +70.8 ps (ideal clocks) | run e03, `make engine-place` |
| placed setup WNS at SS, cluster | no worse than -62 ps at this milestone | +168.6 ps (ideal clocks) | run c04, `make cluster-place` |
| partition utilization | 54% | 51.0% placed, before the clock tree | run e03 |
| SLVT share | at most 35% of cells | engine 9.9%, top 5.6% (placed) | runs e03, c04 |
| channels between partitions | at most 12 um | 11.968 um (floorplan) | run c04 |
| insertion delay, skew, hold-buffer share, IR drop | see the specification | not measured yet (no clock tree) | |

The bench, latency and model figures come from the RTL of commit be15b7e, the last RTL change. Run e03 used the flow as
committed in cb2d0a7; run c04 used the cluster RTL before the bound-crossing fix of be15b7e, which touches no timing
path of note. The runs are recorded in [runs/](runs/index.rst).

## Closed and open

Closed at this milestone: the specification, interface and review table; the reference model and cycle model;
the full RTL of both levels; both testbenches; the engine's mutants; constraints of both levels in both modes; both
levels placed.

Open:
- A tile longer than one record continues in further records, so the requirement's contiguous length-headed tile
  record is not met as written (see *Dieppe-ICE specification*, section Records and merger).
- The engine maps to about 35,000 cells against the 24,000-cell estimate (43,790 after placement with scan), and the
  top to 23,400 against 14,000. ENGINES stays 8, because six or seven engines cannot sustain 7 samples a cycle
  (runs/records/first-synthesis.rst).
- The engine outline grew to 128 x 178 um, so the cluster die is about 560 x 392 um, 1.43 times as wide as tall
  rather than about twice. The cluster was placed on the 128 x 167.2 um outline of run e01 and must be derived again.
- Global routing of the engine overflows by 11 at the mouths of the SRAM pin channels (run e03).
- The record request reaches out_valid at the east port 10 edges after it is raised (7 to the output lane).
- The bench's bound-write test covers 96 of the 256 beat positions. Five engine mutants survive (the bar is met).
- The cluster's mutants cannot run yet: on the RTL as Yosys reads it, `cluster_tb +test=workload` fails because the
  bound half of each tile's parameter word leaves the output register as zero. The bound reaches the column link
  intact, so the fault lies after it, most likely in the merger's output lanes (a variable part-select,
  `64*lane +: 64`); this is not yet proven. The synthesized cluster netlist is suspect until this is fixed, and the
  cluster's coverage and gate-level runs have not been run.
- The two benches share their decoder code by copy, not by a common file.
- Clock trees, routing, GDS, the full sign-off run, flat timing, coverage, the scan shift simulation and the
  insertion, skew and hold-buffer figures are not done yet.

## Using the repository

Tools that the project needs on the machine: the `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13 and Python 3.11.

The test command, which CI runs, is:

    make ci

It runs the model self-tests, `signoff run` with `--only lock,design,bench` on both levels (with mutants on the
engine), the project's latency and reset checks, the engine through global placement with its floorplan and scan
target check, and `signoff run --early` on both levels. On a clean clone it took about 36 minutes, 20 of them in
the engine's synthesis and placement at four threads, and ended with `12 passed, 0 failed`.

Other targets: `make engine-place`, `make engine-abstract`, `make cluster-place`, `make check-floorplan`.
Build outputs go to `build/`.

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
