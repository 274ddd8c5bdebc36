==========================================================================
Seventh closure round: the trunk's spacing and the top's balance target
==========================================================================

This round reads where the flat skew and insertion of c15 come from, gives the trunk's nets along the spine a
spacing rule (trial ctrial4), moves the top's balance target by the drift measured from global routes to
extraction, and builds both levels again (e16, c16). Thread counts: eight for every flow stage, four for the
engine's sign-off run, eight for the cluster's.

Causes read on c15 with e15
===========================

Clock arrivals are read here as the balance reads them: at SS, midway between the early and the late arrival of
the rising edge (``register_mean_arrival`` and ``pin_arrival_range`` in flow/common/clock_procs.tcl). Flat timing
reports late arrivals, about 7% higher.

==============================  ======================  ======================  ====================================
where                           global routes (c15)     routed, extracted       source
==============================  ======================  ======================  ====================================
engine clk pins, west columns   243.6 to 244.5 ps       236.2 to 241.7 ps       cluster alone, flow extraction
engine clk pins, east columns   243.6 to 244.5 ps       255.9 to 256.7 ps       cluster alone, flow extraction
top registers, mean             about 509 ps            490.3 ps                both; flat timing reads the same
engine flip-flops after pin     262.0 ps (view)         263.8 to 264.0 ps       flat, from the first cell inside
==============================  ======================  ======================  ====================================

* The engine's view gives the top the right internal latency: flat timing reads 264 ps from the engine's first
  clock cell to its flip-flops, against the view's 262.0 ps. With the trunk's transition at the pin (about 27 ps)
  the engine alone reads 266.9 ps (262.0 ps with an ideal edge), so the pin's transition is worth 5 ps; it is left
  out of the view.
* The top's register trees come 19 ps earlier once routed than their global routes said, while the west engine
  pins moved by 2 to 8 ps. The balance on global routes met its target (501.0 to 511.6 ps by tap against 506.0
  ps), and the routed top then lay 12 ps ahead of the west engines' flip-flops and 32 ps ahead of the east ones.
  Its earliest register (490.4 ps late) set the flat skew.
* The east engine pins came 15 to 20 ps late from the coupling read in the sixth round (16.9 fF beside the east
  repeater's net on M6).

Two changes follow. The twelve trunk nets along the spine (each fork to its repeater, the repeater to its branch,
the branch to its taps, for the engine and the register trees on both sides) get double spacing on M6 and M7
(flow/cluster/trunk.tcl); the taps' own nets into the station fences keep the default rule, because the global
router gave up the rule on two of them in ctrial3 and started its overflow iterations again each time. The
balance on global routes aims the top's registers 19 ps later than the engine pins plus the engine's mean
(flow/cluster/balance.tcl, flow/cluster/grt_balance.tcl).

Trial ctrial4: spacing on the spine's trunk nets
================================================

c15's placement, with the spacing rule on the twelve nets and no other change (branch trunk-ndr-mid; the
balance target as in c15), through the tree, global routing and detailed routing, then extracted by the flow's
rules (OpenRCX) and read in the cluster alone on e15's views.

* Global routing: no net lost its rule (no GRT-0273); 58 extra iterations against c15's 46; the stage took 30.6
  minutes against 22.0, with two other jobs on the machine. Detailed routing: 40.3 minutes, 0 violations.
* Engine taps at SS on global routes: 227.3 to 229.1 ps, then one stage behind the engine fork for the late east
  port tap, 242.2 to 243.9 ps (c15: the same stage, 243.6 to 244.5 ps).
* Routed and extracted:

  ==================================  ===================  ===================
  pin                                 c15                  ctrial4
  ==================================  ===================  ===================
  west repeater output                155.2 ps             152.8 ps
  east repeater output                154.4 ps             154.5 ps
  west branch output                  191.6 ps             187.3 ps
  east branch output                  205.9 ps             187.8 ps
  engine taps' inputs (transition)    205.0 to 223.6 ps    196.9 to 199.5 ps
                                      (55.9 to 68.6 ps)    (40.9 to 46.2 ps)
  engine clk pins                     236.2 to 256.7 ps    226.4 to 230.2 ps
  top registers, mean                 490.3 ps             480.1 ps
  ==================================  ===================  ===================

  The eight engine pins lie within 3.8 ps (c15: 20.5 ps), 13 to 14 ps earlier than on global routes; the top's
  registers again came about 27 ps earlier than their global routes, 12 ps ahead of the engines, which the new
  balance target covers.

Runs
====

``make signoff`` ran in a clone of 37c8c73 at /var/cache with its build folder seeded from c15's. The engine kept
its stages up to routing by their content hashes and ran its ECO again, since the ECO's whole-design reroute now
keeps the clock nets (e16); the cluster ran from synthesis, since the engine's views changed (c16).

e16
---

ECO: the changed nets stopped the router on DRT-1231 (a scan-enable pin of a record word's flip-flop), and the
whole design was routed again on its guides with the clock nets kept (30 minutes). Before the ECO: setup
-27.8 ps at SS, hold +2.0 ps at FF, 98 and 30 slew violations; after it: setup +49.0 ps, hold +4.3 ps, no slew
violation. ``signoff run``: SIGNOFF PASS, 28 checks; IR VDD 0.38%, VSS 0.30%; 50.6 mW at TT on the workload (an
estimate: the SRAM model). The engine's view gives a mean flip-flop latency of 262.4 ps.

c16
---

* Global routes: engine taps 228.4 to 229.2 ps with no stage; registers by tap 501.4 to 515.8 ps against a target
  of 510.2 ps (the taps' middle, 262.4 ps and 19 ps).
* Routed and extracted by the flow, before the ECO, in the cluster alone on e16's views:

  ==================================  ===================  ===================
  pin                                 c15                  c16
  ==================================  ===================  ===================
  west branch output                  191.6 ps             172.0 ps
  east branch output                  205.9 ps             170.2 ps
  engine taps' inputs                 205.0 to 223.6 ps    179.7 to 181.2 ps
  engine clk pins                     236.2 to 256.7 ps    209.3 to 211.0 ps
  top registers, mean                 490.3 ps             483.2 ps
  ==================================  ===================  ===================

  The eight engine pins lie within 1.7 ps, 19 ps earlier than on global routes; the top's registers came 24 ps
  earlier than their global routes (about 507 ps), and lie about 9 ps after the engines' flip-flops (pins plus
  264 ps).
* ECO: the changed nets routed alone (20 minutes); its check read setup +112.1 ps at SS, hold +3.5 ps at FF and
  no slew violation, against +112.9 ps, -14.4 ps and none before it.
* ``signoff run`` with e16's run: SIGNOFF FAIL on one item, setup in ``func`` at SS: -0.9 ps on 3 of 11,524
  endpoints (TNS -1.4 ps), ``out_ready`` into the merger's output registers (``east.out_data[245]`` and two
  more). Every other check passed.
* Flat timing (``scripts/flat_timing.sh``), FLAT TIMING PASS:

  ======  =====  =========  =======  =========  =====
  corner  mode   setup ps   hold ps  insertion  skew
  ======  =====  =========  =======  =========  =====
  SS      func   +1.7       +29.8    559.7      79.5
  SS      shift  +709.3     +29.8    n/a        n/a
  FF      func   +229.4     +4.3     385.7      60.3
  FF      shift  +988.2     +4.3     n/a        n/a
  ======  =====  =========  =======  =========  =====

  At SS the engines' flip-flops lie from 476.1 to 559.7 ps (each engine within 2 ps of the others, 82.7 ps
  inside each), their SRAM clock pins from 474.9 to 484.5 ps, the top's registers from 497.8 to 555.5 ps; over
  every clock pin the window is 84.7 ps, over the flip-flops 79.5 ps. ``csr_clk`` spreads 86.7 ps. The worst setup
  is again ``out_ready`` into the merger's output registers.

Why the ECO left the setup miss (c16)
-------------------------------------

Two faults of the ECO stage hid the path from it, read on c16's routed cluster:

* The ECO's sessions time against 5_route.sdc, which the flow wrote before routing. The cluster's port budgets
  count from the register nearest the mean clock arrival, and write_sdc keeps the register chosen then as the
  reference pin: ``station_3.station.engine_fill_data[108]``, where sign-off, which reads the constraints again on
  the routed design, took ``setup.divider.remainder[4]`` (517.9 ps). With the constraints read again on the
  routed design's extraction, the flow's timer reads the path at -20.3 ps at SS before the ECO (reference
  ``setup.divider.remainder[8]``, 518.2 ps).
* The ECO's check takes the worst path of the first path group that the timer lists, not the least over all
  groups: on the same database it read +103.6 ps of setup at SS (a register's scan enable), while the clk
  group's worst was +5.2 ps. The stage therefore judged setup met, and ``repair_timing`` with its 5 ps margin
  found no violation.

The cluster's ECO stage now reads the flow constraints again on the routed design's extraction first and writes
them as 5_route.sdc (flow/cluster/eco_reference.tcl; with constraints that give no reference pin it stops, as
seen once on an SDC holding only a clock), and the check takes the least slack over every group
(flow/common/eco_procs.tcl).

c17
---

The cluster's ECO stage again on c16's routed database, with the reference step (commit f1936ef; the check's
least-over-groups fix came after it and did not run here), followed by the cluster's GDS, its ``signoff run`` and
the project's checks, in a clone seeded from c16's build. The engine's stages and views were kept by their content
hashes, and e16's sign-off run stood in for the engine's (the steps of scripts/signoff.sh after the engine's, run
one by one, with the project's checks beside the cluster's sign-off run).

* Reference step: the flow's references were ``registers.csr_rdata[16]`` (``csr_clk``) and
  ``station_3.station.engine_fill_data[108]`` (``clk``); read again on the routed extraction they became
  ``registers.tiles[21]`` and ``setup.divider.remainder[8]``.
* Vt swaps for setup: 39 (c16: 13), since the swap step picks every path within the margin and now saw the
  ``out_ready`` paths (-20.3 ps at SS before the swaps on the flow's extraction, +5.2 ps after them). The buffer
  step inserted 59 hold buffers, as in c16; the changed nets routed alone.
* ``signoff run`` with e16's run: SIGNOFF PASS, 29 checks; setup +6.2 ps at SS (``out_ready`` into
  ``east.out_data[204]``), hold +3.5 ps at FF; IR VDD 1.87%, VSS 2.48%; 417.8 mW at TT on the workload (an
  estimate: the SRAM model); DRC 3,234 s.
* Flat timing: FLAT TIMING PASS, as c16 but for setup at SS in ``func``, +8.8 ps. ``make clock-report``
  (runs/clock_hold_report.txt): engine pins 226.0 to 227.8 ps at SS (late arrivals), each engine's flip-flops
  254.2 to 331.9 ps after its pin (mean 286.5 ps), SRAM pin channels 475.5 to 483.6 ps.
* Shares (``scripts/shares.tcl``): hold buffers 5.44% of the engine's standard-cell area, 6.87% of the top's,
  5.53% flat; SLVT 13.00%, 5.80% and 12.48% of cells; channels 11.664 um; 429,559 cells flat (engine 49,852, top
  30,743); engine utilization 55.39%, over the band (SHARES FAIL).
* Scan shift, latency and the reset simulation pass.

The pictures in runs/ are of the routed e16 (engine, clock) and c17 (cluster, clock).

Verdict
=======

Both levels pass ``signoff`` (e16, c17), and flat timing across both levels meets setup, hold, insertion (559.7
ps) and skew (79.5 ps over the flip-flops, 84.7 ps with the SRAM pins) at SS and FF in both modes, the first time.
The trunk meets its 230 ps budget. Open: the engine's utilization (55.39%, three attempts), the engine's own
insertion budgets (mean 286.5 ps and latest 331.9 ps after its pin in flat timing, against 250 and 280 ps), the
DRT-1231 stop in the engine's ECO routing, and a run from an empty build folder. The check's least-over-groups fix
has not run in a full chain. The ECO's two changes were found from c16's miss; c17 alone shows that the reference
step suffices on this database, with 6.2 ps of margin at sign-off.
