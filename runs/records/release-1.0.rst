=================================================
Release 1.0: make signoff from a clean checkout
=================================================

Release 1.0 is commit f8c6bcd. The engine is run e13, the cluster run c13. The design is not signed off.

How the run went
================

``make signoff`` started at 16:36 on a clean clone of 41e8b81 with an empty build folder (a link to an empty
folder under /var/cache), ``SIGNOFF_CORES=14``, ``FLOW_CORES=8`` and ``ENGINE_SIGNOFF_CORES=6``. Two commits came
into the clone while it ran:

* 3004fec at 17:33, while the engine was in detailed routing: the cluster's global-route layer adjustment (run c13f
  in records/closure-fourth.rst). It changes only files under flow/cluster, which no engine stage reads.
* f8c6bcd at 18:43: the engine's sign-off in this run had failed routing, DRC and LVS (14,180 M2 minimum-area and
  800 to 4,809 corner-spacing violations a layer, 13 wires missing from the GDS), the same classes as e12's. The
  cause was the ECO stage's check: it wrote its database from the extraction session, and extraction rewrites every
  net's wire and drops the router's patches (a net such as ``_00017_`` went from 285 wire operations to 134). The
  check now copies the database that it read. The first invocation was stopped while the cluster was in global
  routing, and ``make signoff`` was started again in the same clone on f8c6bcd.

In the second invocation every stage whose inputs' content had not changed was kept by its stamp: the engine from
synthesis to detailed routing, and the cluster from synthesis to the tree, since the engine's views came out with
the same content. The engine's ECO, final and views stages, the cluster from global routing on, both sign-off runs
and the project's checks ran on f8c6bcd. All stages ran at eight threads.

==========================  ==========  ===========================================================================
step                        time        result
==========================  ==========  ===========================================================================
engine to routed database   about 75 m  first invocation; detailed routing 31 minutes, 0 violations
engine ECO, final, views    21 + 4 m    second invocation
engine ``signoff run``      about 15 m  beside the cluster's build
cluster to GDS              15 + 101 m  tree in the first invocation, the rest in the second; 0 router violations
cluster ``signoff run``     40 m        14 cores, DRC 2,318 s
own checks                  see below   run beside the cluster's sign-off on the same build
==========================  ==========  ===========================================================================

Engine (e13)
============

* Tree: 745 leaf-balance stages, flip-flops from 252.7 to 305.8 ps at SS in the flow (budget 280 ps latest), the
  SRAM pins 22.8 to 28.1 ps ahead with three delay stages. The slow view's session read a mean flip-flop latency
  of 267.6 ps on the routed engine.
* Repair on global routes: from setup -101.9 ps, hold -44.6 ps and 550 slew pins to -119.4 ps, -6.8 ps and 204
  pins after the first round, +13.0 ps, +8.9 ps and 23 pins after the second. Detailed routing: 0 violations.
* ECO, on the flow's extraction: setup -8.7 to +19.9 ps at SS, hold -16.0 to +2.6 ps at FF, slew pins 51 to 20 at
  SS and 12 to 8 at FF. The changed nets (84) routed clean in the first session.
* Sign-off (``signoff run signoff/engine.toml``, excerpt)::

      PASS  lvs          7 of 7 items passed
      OPEN  electrical   7 of 13 items passed   (slew: 20 pins at SS, 8 at TT and FF, worst _49433_/A1 423.2 ps)
      FAIL  slack        36 of 37 items passed  (a pending row for setup that nothing fails under: removed)
      PASS  routing      6 of 6 items passed
      FAIL  clocks       8 of 10 items passed   (clock-pin slew 93.21 ps at TT on 666 of 9,362 pins)
      PASS  ir           2 of 2 items passed    (VDD 0.293%, VSS 0.306%)
      PASS  drc          3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      SIGNOFF FAIL engine (not signed off): 24 passed; failed: slack, clocks; open: electrical

  Setup +19.9 ps at SS, hold +0.9 ps at FF, power 50.6 mW (an estimate, from the SRAM model).
* The clock-pin slew is new: the leaf balance now puts its stage ahead of the registers of a leaf that also feeds
  other clock cells (run c13t), and its cell is a BUFx2, so 450 stages drive up to 15 clock pins each (3,381 in
  all). Not changed in the flow yet.

Cluster (c13)
=============

* Tree, on the views of e13: the trunk balance ended with the engine taps at 273.7 to 276.3 ps and the registers'
  taps at 530.5 to 551.9 ps against 542.6 ps (placement parasitics).
* Global route at the layer adjustment 0.15: no overflow. Repair from setup -181.3 ps, hold -1.7 ps and 255 slew
  pins to +9.8 ps, +7.4 ps and 3 pins, then +21.0 ps, +11.8 ps and none. The second balance on global routes: engine
  taps 249.8 to 250.9 ps, registers' taps 503.3 to 523.8 ps against 518.0 ps.
* Detailed routing: 0 violations. ECO input on the flow's extraction: setup +133.2 ps at SS, hold -20.6 ps at FF,
  no slew pin.
* ECO, on the flow's extraction: setup +133.2 to +133.0 ps at SS, hold -20.6 to -0.7 ps at FF, no slew pin; the
  244 changed nets routed clean in the first session.
* Sign-off (``signoff run signoff/cluster.toml``, excerpt)::

      FAIL  electrical   13 of 14 items passed  (a pending row for slew that nothing fails under: removed)
      OPEN  slack        28 of 30 items passed  (hold -0.68 ps at FF, deal.fill_bound[15] to deal.fill_bound[4] SI, 1 of 11,522)
      FAIL  clocks       14 of 16 items passed  (clock-pin slew 90.377 ps at TT on 131 of 4,328 pins)
      PASS  routing      6 of 6 items passed
      FAIL  ir           2 of 3 items passed    (a pending row that nothing fails under: removed; VDD 1.87%, VSS 2.48%)
      PASS  mutants      2 of 2 items passed
      PASS  lvs          7 of 7 items passed
      PASS  drc          3 of 3 items passed
      FAIL  levels       0 of 1 items passed    (the engine's run says FAIL)
      SIGNOFF FAIL cluster (not signed off): 23 passed; failed: ir, clocks, electrical, levels; open: slack

* The static drop meets 2.5% at the top for the first time, with the M8 mesh over the engine rows (c11: VDD 2.55%,
  VSS 3.19%).

Project checks
==============

``make signoff`` runs them after the cluster's sign-off. So that their figures were in hand within the session, the
same scripts ran on the same build beside the cluster's sign-off, from the release clone:

* Flat timing (``scripts/flat_timing.sh``), every corner and mode::

      corner mode       setup    setup TNS      hold     hold TNS  insertion     skew timing clock
      ss     func       -79.4       -126.9      22.8          0.0      600.1     89.6 FAIL   FAIL
      ss     shift      751.8          0.0      22.8          0.0          -        - PASS   PASS
      ff     func        85.7          0.0      -9.8        -18.6      423.8     78.9 FAIL   PASS
      ff     shift     1006.9          0.0      -1.4         -2.1          -        - FAIL   PASS

  The setup miss is scan_in[1] into engine n0's scan input in func mode; the hold misses start at the input port
  out_ready (east.tile_done, east.out_valid). Insertion at SS: engines 587.2 to 600.1 ps (SRAM pins 513.2 to
  526.1 ps), top 510.5 to 591.0 ps; skew 80.6 ps inside each engine and 80.5 ps at the top; csr_clk 53.9 ps. On c11
  with e11 the same script read 694.3 ps of insertion and 195.8 ps of skew.
* Shares (``scripts/shares.tcl``): hold buffers 5.38% of the engine's cell area, 6.23% of the top's, 5.43% flat;
  SLVT 12.91%, 5.71% and 12.41% of cells; channels 11.664 um with a spine of 44.82 um; engine utilization 55.23%,
  over the band (SHARES FAIL). Cells: engine 49,737, top 30,055, flat 427,951.
* Latency (``tests/latency/run.sh``) and the four-state reset simulation (``tests/reset_x/run.sh``): pass.
* Scan shift (``tests/scan/run.sh``): on the release commit it stops with ``no model for ICGx2_ASAP7_75t_SL,
  ICGx3_ASAP7_75t_SL, ICGx5_ASAP7_75t_SL``, the sized clock gates of the redesigned engine tree, which its cell models
  did not have. With the three models added after the release (the kit ICG's function, written for each Vt flavour;
  a first version named them SLVT only and Verilator then saw each defined three times, with a warning), the same
  build passed every chain: the engine's 4 (2,340 and 2,341 flip-flops) and the cluster's 16 clk chains (4,935 to 4,938) and its
  csr_clk chain (231).
* Clock and hold report (``make clock-report``, 17 minutes; excerpt in runs/clock_hold_report.txt): at SS in func,
  each engine's flip-flops from 512.5 to 600.1 ps with 74.7 ps of skew, 291.7 ps of it from the engine's clk pin to
  its mean flip-flop; the top's clk registers 510.5 to 591.0 ps (80.5 ps); the SRAM pin channels 507.1 to 525.1 ps,
  1.4 ps apart over the eight copies and 32.9 to 38.6 ps ahead of the flip-flops' mean. At FF: engines 61.5 ps and
  the top 66.1 ps of skew, hold WNS -9.8 ps. Hold-buffer and SLVT shares as above.

Verdicts
========

Neither level is signed off. Engine: SIGNOFF FAIL on clock-pin slew, with slew open; its routing, DRC, LVS, setup,
hold and IR pass. Cluster: SIGNOFF FAIL on clock-pin slew and on the engine's verdict, with one hold endpoint open
(-0.7 ps); its routing, DRC, LVS, setup, slew and IR pass. The misses, their figures and causes stand in
signoff/pending.

Hand-off views of the release build (h04)
=========================================

``make handoff NUM_CORES=8 ENGINE_RUN=e13 CLUSTER_RUN=c13 HANDOFF_RUN=h04`` ran afterwards in the release clone
on its build folder. Every stage from synthesis to the GDS and the engine's views was kept by its stamp, so the
views come from the release databases. It wrote the 24 views of both levels and build/handoff/MANIFEST.json,
which names commit f8c6bcd with the tree dirty: the one changed file is runs/signoff.csv, which the release run's
``signoff run --record`` had appended to. The manifest marks the Liberty, GDS and power figures that rest on the
SRAM model as estimates. The views are not committed.
