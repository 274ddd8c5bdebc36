======================================================================
Release 1.1: make signoff of 9867fc7 from an empty build folder
======================================================================

Release 1.1 is the closure's result (engine e16, cluster c17) built again from nothing: ``make signoff`` on a
clean clone of 9867fc7 with an empty build folder, the engine as run e17 and the cluster as run c18. The design is
not signed off as a whole (the utilization and the engine's own clock budgets stay open, see the README).

How the run went
================

The run started at 18:47 on a new machine (15 cores, 47 GB), in a clone at /var/cache with its build folder a link
to an empty folder there, by ``SIGNOFF_CORES=8 FLOW_CORES=8 ENGINE_SIGNOFF_CORES=4 make signoff``. Its stages took
about twice as long as release 1.0's: the engine reached its GDS and views in 210 minutes against about 100 in
release 1.0. A CI run on a clean clone of the same commit went beside the
engine's build for its first 23 minutes (12 passed, 1,357 s).

The first invocation ended at 00:25 while the cluster was in detailed routing, and that stage was lost with it. The
second invocation, the same command in the same clone on the same commit, started at 00:48. Every stage whose
inputs' content had not changed was kept by its stamp: the engine from synthesis to its views and the cluster from
synthesis to global routing. The floorplan, placement and tree checks of the kept engine stages ran again (about
four minutes for each make call that names them). The engine's ``signoff run`` ran again too, since the script
does not keep a sign-off run, and this time compared the locked limits, which had been placed beside the clone.

==========================  ==============  ===========================================================================
step                        time            result
==========================  ==============  ===========================================================================
latency, reset simulation   55 s, 7 s       pass, beside the engine's build (6 s and 12 s again in the second
                                            invocation)
engine synthesis to tree    25 m            18:47 to 19:12
engine global route         50 m            two repair rounds on the global routes' parasitics, no overflow
engine detailed route       55 m            0 violations
engine ECO                  69 m            the changed nets' routing stopped on DRT-1231; whole design again in 42.5 m
engine final, GDS, views    4 + 7 m         views one corner a session, from the flow SDC without its drivers
engine ``signoff run``      31 m, 34 m      4 threads, beside the cluster's build; SIGNOFF PASS in both invocations
cluster to tree             24 m            22:17 to 22:41, on the views of e17
cluster global route        31 m            23:12; two repair rounds, trunk balance on global routes, no overflow
cluster detailed route      83 m            second invocation, 01:07 to 02:30 (the first invocation's try was lost at
                                            its third iteration); 0 violations
cluster ECO                 65 m            02:31 to 03:36; the 133 changed nets routed alone in 56 m, 0 violations
cluster final, GDS          9 m             03:36 to 03:45
cluster ``signoff run``     110 m           8 threads, 03:45 to 05:35, DRC 6,562 s; SIGNOFF PASS
scan shift                  663 s           beside the cluster's sign-off run; every chain passes
flat timing                 2,063 s         beside it; FLAT TIMING PASS
clock and hold report       1,882 s         beside it
shares                      12 s            SHARES FAIL on utilization (55.39%)
==========================  ==============  ===========================================================================

``make signoff`` ended at 05:35 with ``11 passed, 1 failed`` (failed: shares) and exit status 2.

Engine (e17)
============

Every figure that the engine's flow and sign-off report equals e16's, from the same stages run from synthesis:

* ECO input on the flow's extraction: setup -27.8 ps at SS, hold +2.0 ps at FF, 98 slew pins at SS and 30 at FF.
  Vt swaps (2 for setup, 51 for slew), 50 drivers sized up, 37 wire splits, 167 nets to route again. Their routing
  stopped on DRT-1231 at the scan-enable pin of
  ``rice_coder.records.SLOT[0].WORD[16].stored[57]$_DFF_P_``, a net that the ECO had not touched; the stage then
  destroyed the wires of all 47,956 routed signal nets, kept the clock nets and routed again: 0 violations.
* ECO output: setup +49.0 ps at SS, hold +4.3 ps at FF (+20.2 ps at SS), no slew pin at SS or FF.
* The slow view's session wrote a mean flip-flop latency of 262.4 ps, as e16's did. The fast view's largest
  clock-to-output is 349.0 ps against 639.8 ps in the slow view (typical 446.9 ps), so each view carries its own
  corner's delays.
* Sign-off (``signoff run signoff/engine.toml -j 4 --record``), first invocation::

      PASS  electrical   13 of 13 items passed
      PASS  slack        36 of 36 items passed
      PASS  routing      6 of 6 items passed
      PASS  ir           2 of 2 items passed    (VDD 0.384%, VSS 0.302%)
      PASS  clocks       10 of 10 items passed  (skew 71.7 ps, clock slew 53.2 ps)
      PASS  lvs          7 of 7 items passed
      PASS  drc          3 of 3 items passed    (1,764 s)
      PASS  mutants      2 of 2 items passed
      N/A   lock         (the locked limits were not beside the clone)
      SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Setup +49.0 ps, hold +4.3 ps, power 50.6 mW (an estimate, from the SRAM model), 40,306 cells from synthesis,
  wire 560.8 mm. The lock check had nothing to compare in the clone's folder, where the locked limits are not
  beside it. Run alone on the same clone with the locked limits placed beside it
  (``signoff run signoff/engine.toml --only lock``), it passed, 2 of 2 items.
* Second invocation, the same command with the locked limits beside the clone (2,050 s at 4 threads)::

      PASS  lock         2 of 2 items passed
      PASS  drc          3 of 3 items passed, 1955 s
      PASS  mutants      2 of 2 items passed, 2050 s
      SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its figures are the first invocation's: setup 48.983 ps, hold 4.332 ps, 50.611 mW, 52,511 timed endpoints, one
  exception with no excepted endpoint. Mutant survivors, as in e16: result_port's ``head_full`` stuck at 1, a
  record-slot clock gate's clock inverted, and rice_coder's ``item_valid & item_first`` stuck at 1 (README, open
  items).

Cluster (c18)
=============

The cluster built from synthesis on the views of e17, which have the same content as e16's. Through global routing
its figures equal c16's, which c17 kept up to its ECO:

* Global-route repair at SS: from setup -252.0 ps, hold +4.7 ps and 149 slew pins to +7.7 ps, +9.2 ps and 5 pins
  after the first round, and +17.3 ps, +6.1 ps and 2 pins after the second.
* Trunk balance on the global routes: engine taps 228.4 to 229.2 ps; the top's registers by tap (columns 0 to 3,
  west, east) 505.7, 515.8, 502.6, 510.4, 501.4 and 503.3 ps against the target of 510.2 ps after three rounds.
  Global routing ends with no overflow (589,908 um of wire).

* Detailed routing (second invocation, 83 minutes): 0 violations after the sixth iteration, 535,533 um of wire.
* ECO stage, on the flow's extraction. The reference step read the flow's references
  ``registers.csr_rdata[16]`` (``csr_clk``) and ``station_3.station.engine_fill_data[108]`` (``clk``) and, with
  the constraints read again on the routed design, ``registers.tiles[21]`` and ``setup.divider.remainder[8]``, as
  in c17. The check, now taking the least slack over every path group (first run of that fix in a full chain),
  read the input at setup -39.4 ps at SS, hold +10.2 ps at SS and -14.4 ps at FF, and no slew violation. 39 Vt
  swaps for setup took setup to +5.2 ps; 7 drivers of nets within 35 ps of the slew limit were sized up and 3 of
  those nets split; 59 hold buffers went in at 53 endpoints. The 133 changed nets routed alone (56 minutes, 0
  violations), and the output check read setup +5.1 ps at SS, hold +28.6 ps at SS and +3.5 ps at FF, no slew
  violation.
* Sign-off (``signoff run signoff/cluster.toml -j 8 --record``), with e17's run beside it::

      PASS  lock         2 of 2 items passed
      PASS  electrical   13 of 13 items passed
      PASS  slack        30 of 30 items passed
      PASS  clocks       16 of 16 items passed
      PASS  routing      6 of 6 items passed
      PASS  ir           2 of 2 items passed    (VDD 1.8744%, VSS 2.48%)
      PASS  lvs          7 of 7 items passed
      PASS  mutants      2 of 2 items passed
      PASS  drc          3 of 3 items passed, 6562 s (483 windows)
      PASS  levels       1 of 1 items passed
      SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  Setup +6.2 ps at SS in ``func`` (+709.3 ps in ``shift``), hold +3.5 ps at FF (+29.8 ps at SS); clock skew
  80.2 ps, clock slew 39.1 ps; IR VDD 1.87% at engine_s3, VSS 2.48% at engine_n2 (17.4 mV); 417.8 mW at TT on the
  workload (an estimate: each engine counts with the 50.61 mW of its own run, which rests on the SRAM model);
  23,641 cells from synthesis, 535.6 mm of wire, 23,666 timed endpoints, 18 exceptions covering 300 endpoints.
  Every figure that c17 reported is the same. Mutant survivors, as in c17: fill_writer's ``beat_first`` stuck at 1
  and record_buffer's slot 0 word 22 enable (README, open items). runs/signoff.csv, which both runs wrote with
  ``--record``, came out unchanged.
* Flat timing (``scripts/flat_timing.sh``, beside the sign-off run), FLAT TIMING PASS, every figure equal to c17's:

  ======  =====  =========  =======  =========  =====
  corner  mode   setup ps   hold ps  insertion  skew
  ======  =====  =========  =======  =========  =====
  SS      func   +8.8       +29.8    559.7      79.5
  SS      shift  +709.3     +29.8    n/a        n/a
  FF      func   +229.4     +4.3     385.7      60.3
  FF      shift  +988.2     +4.3     n/a        n/a
  ======  =====  =========  =======  =========  =====

  At SS the engines' clock pins (9,394 each, flip-flops and SRAMs) lie from 474.9 to 559.7 ps, 82.7 to 82.8 ps
  within each engine, their SRAM clock pins from 474.9 to 484.5 ps (7.6 ps within each engine), the top's
  registers from 497.8 to 555.5 ps (57.7 ps); 79.5 ps over every flip-flop and 84.7 ps with the SRAM pins. At FF: 54.5 ps inside each engine, 42.8 ps at the top,
  60.3 ps over all. ``csr_clk`` spreads 86.7 ps at SS and 69.3 ps at FF. The worst setup at SS in ``func`` is
  ``out_ready`` into the merger's output registers, as in c17; the worst hold at FF is 4.3 ps. 79,352 register
  clock pins and 256 SRAM clock pins; none is reached by no clock.
* Clock and hold report (``make clock-report``; runs/clock_hold_report.txt): the same tables as c17's. Engine
  pins 226.0 to 227.8 ps at SS (late arrivals); each engine's flip-flops 286.4 to 286.6 ps after its pin on
  average, 77.6 ps of skew among the 9,362 flip-flops of each.
* Shares (``scripts/shares.tcl``): hold buffers 5.44% of the engine's standard-cell area, 6.87% of the top's,
  5.53% flat; SLVT 13.00%, 5.80% and 12.48% of cells; channels 11.664 um with a spine of 44.82 um; 429,559 cells
  flat (engine 49,852, top 30,743); engine utilization 55.39%, over the 53.5 to 54.5% band: SHARES FAIL.
* Scan shift (``tests/scan/run.sh``): the engine's 4 chains (2,340 and 2,341 flip-flops) and the cluster's 16
  ``clk`` chains (4,935 to 4,938) and its ``csr_clk`` chain (231) pass. Latency and the four-state reset
  simulation pass.

The pictures drawn from this build (``make engine-picture cluster-picture engine-clock-picture
cluster-clock-picture`` in the release clone) are byte for byte the ones in runs/, which came from e16 and c17.

Verdicts
========

The engine (e17) and the cluster (c18) both give SIGNOFF PASS (28 and 29 checks), and flat timing across both
levels passes at SS and FF in both modes, each figure equal to the closure runs e16 and c17's. Scan shift,
latency, the reset simulation and the clock report pass. The design is not signed off as a whole: the project's
shares check fails on the engine's utilization (55.39% against 53.5 to 54.5%), and the engine's own insertion
budgets are missed (flip-flops 249.8 to 305.8 ps in the flow against 280 ps, view mean 262.4 ps against 250 ps);
both stand in signoff/pending after three attempts each. Release 1.1 is commit 9867fc7; this record came after it.

Hand-off views of the release build (h05)
=========================================

``make handoff NUM_CORES=8 ENGINE_RUN=e17 CLUSTER_RUN=c18 HANDOFF_RUN=h05`` ran in the release clone on its build
folder, 05:12 to 05:28, beside the cluster's sign-off run. Every stage from synthesis to the GDS and the engine's
views was kept by its stamp, so the views come from the release databases. It wrote the 24 views of both levels and
build/handoff/MANIFEST.json, which names commit 9867fc7 with a clean tree, the runs e17, c18 and h05 and each
stage's stamp, and marks the figures that rest on the SRAM model as estimates. The views are not committed.

A first try with ``NUM_CORES=4`` was stopped within seconds: the thread count is part of every stage's stamp, so it
had started the engine's synthesis again. It had written no result; it had removed the engine's synthesis stamp and
rewritten the canonicalization log (build/engine/logs/1_1_yosys_canonicalize.log). The stamp was written again with
stage.sh's hash of the same inputs and settings at eight threads, and that value gives the engine floorplan's
stamp, which hashes it among its inputs, exactly as the release run had written it. The cluster's sign-off run,
then in its rule deck, reads no stamp.

Open
====

* The engine's utilization (55.39%, SHARES FAIL) and its own insertion budgets stand in signoff/pending, each after
  three attempts; the limits across both levels hold.
* ``signoff run --release`` is not run: the shares check fails on utilization whatever the sign-off verdicts are.
* The engine's ECO routing stopped again on DRT-1231 and fell back to the whole design, about 40 minutes of the
  engine's 69.
