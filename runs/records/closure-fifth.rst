==========================================================================================
Fifth closure round: clock-pin slew, the engine's input transitions, flat hold, ECO slew
==========================================================================================

This round reads the misses of release 1.0 (e13, c13) at their cause, fixes four of them in the flow, and runs
both levels again (e14, c14). The trials started from databases of the release run, not from a clean checkout.
Thread counts: eight for the flow stages of e14 and c14, three to six for the trials.

Causes read on the release run
==============================

Clock-pin slew (both levels)
----------------------------

The leaf balance puts a delay stage ahead of a leaf's registers where the leaf driver also feeds other clock
cells. The stage was a BUFx2 whatever its load. On the engine's tree of e13 (4_cts.odb, placement parasitics,
TT), the worst output transition of those stages by the number of registers that they drive was:

==============  =========  ==========  ==========
registers       BUFx2 L    BUFx4f L    BUFx6f L
==============  =========  ==========  ==========
1 to 3          41.7 ps    23.2 ps     16.9 ps
4 to 6          49.0 ps    26.6 ps     19.4 ps
7 to 10         75.2 ps    40.2 ps     28.7 ps
11 to 15        83.5 ps    44.6 ps     31.7 ps
==============  =========  ==========  ==========

The stage is now sized by its register count: BUFx2 up to 3, BUFx4f up to 8, BUFx6f above
(flow/engine/leaf_balance.tcl, which both levels run).

Flat setup on scan_in[1] (-79.4 ps at SS in func)
-------------------------------------------------

Flat timing of c13 with e13: the top reaches engine n0's scan_in[1] from a BUFx12f at the south edge
(72.6, 1.4 um) over about 240 um of wire that crosses engine s0, with no repeater: 58.5 fF, 286.8 ps of wire
delay and 863.3 ps of transition at the first hold buffer inside the engine, whose delay grows to 149.5 ps.
The cluster alone passed this path with +133 ps, because the engine's view gives its setup and hold as scalars,
taken with ideal transitions, and carries no transition limit on its inputs, so neither the top's repair nor
its sign-off saw the transition. On the same routed cluster the engine inputs lay at SS as follows:

=================  ======
transition         inputs
=================  ======
under 100 ps       2,117
100 to 150 ps      516
150 to 200 ps      221
200 to 250 ps      35
250 ps and above   7 (scan inputs of n0, n1 and s1, up to 873.5 ps)
=================  ======

Every data input of the engine's views now carries a transition limit of 200 ps (flow/common/abstract.tcl).
A first limit of 100 ps (trial c14g, below) cost too many buffers.

Flat hold on out_ready (-9.8 ps at FF in func, -1.4 ps in shift)
----------------------------------------------------------------

The port budgets count from the mean clock arrival (at_mean_arrival). Flat timing takes it over the registers
of both levels, and at FF picked an engine s0 register at 326.7 ps, while the capture register east.tile_done
is clocked at 397.7 ps; the cluster alone takes the mean over its own registers and passed. The cluster's flow
constraints now give the clk input ports a minimum input delay 40 ps below the budget, so that hold repair
covers the difference (flow/cluster/cluster_flow.sdc); the sign-off constraints keep the budget.

Engine slew after the ECO stage (20 pins at SS)
-----------------------------------------------

The ECO's repair_design found 24 violations on the extracted parasitics of e13 and inserted 8 buffers, which
it timed on wire load models (EST-0027), and 20 pins stayed over the limit. The worst nets run from BUFx2 and
BUFx3 drivers at about (62, 117) um to loads at about (119, 67) um: 104 um, 8.3 kohm and 37.4 fF in the
extraction. The ECO stage now sizes up the driver of every violating net first (BUFx2 to BUFx4, BUFx3 to
BUFx6f, AO221x1 to AO221x2; flow/common/eco_procs.tcl), and after repair_design splits each net that still
fails with a BUFx4f halfway between its driver and the centre of its loads.

The cluster's hold after the ECO (-0.7 ps at FF)
------------------------------------------------

The ECO's hold margin was 2 ps, and its rerouted nets took 2.7 ps: the cluster's margin is now 5 ps
(flow/cluster/eco.mk).

Trials
======

=======  ===========================================  =========================================================
Run      what                                         result
=======  ===========================================  =========================================================
e14s1    ECO stage on the routed e13 (5_route.odb),   8 drivers sized up; slew after routing and extraction
         drivers sized up                             12 pins at SS, 8 at FF (from 51 and 12 at the input; e13
                                                      kept 20 and 8); setup +19.1 ps SS, hold +2.6 ps FF. The
                                                      three worst nets stayed at 401.9 ps behind BUFx6f
                                                      drivers: the wire, not the driver, sets the transition
e14s2    as e14s1, with the wire splits               3 nets split; no slew violation at SS or FF; setup
                                                      +19.4 ps SS, hold +22.3 ps SS and +2.6 ps FF; 104 nets
                                                      routed again, 18.5 minutes of routing on four threads
c14t     the cluster's tree stage on the placed c13,  clock pins over 60 ps at TT on placement parasitics:
         with the sized leaf stages                   none of 4,328 (worst 48.0 ps); c13 read 131 at sign-off
c14g     c14t's tree, global route with views that    repair_design found 1,869 slew violations and inserted
         carry a 100 ps input limit                   3,783 buffers on 1,867 nets; stopped by hand in
                                                      repair_timing, and the limit set to 200 ps
=======  ===========================================  =========================================================

On the engine's tree of e14 (4_cts.odb, placement parasitics, TT), none of the 9,362 flip-flop clock pins is
over 60 ps; e13's tree read 215 over. The 201 pins over 60 ps on that tree are
clock-gate CLK pins, which sign-off does not count as flip-flop clock pins (the same 201 on e13's tree).

Runs e14, e14b and c14
======================

How they ran
------------

``make signoff`` ran on commit cca5753 in a clone at /var/cache (``SIGNOFF_CORES=14``, ``FLOW_CORES=8``,
``ENGINE_SIGNOFF_CORES=6``), with its build folder seeded from the release run's: the stages whose inputs had not
changed were kept by their content hashes, the engine up to placement. The engine ran from the tree stage on (e14),
and the cluster from synthesis, since the engine's views changed. All flow stages ran at eight threads.

* The engine's ECO stage (rules of cca5753) sized up 25 drivers and split 8 nets. Its changed nets stopped the
  router on DRT-1231 (a pin of a flip-flop beside no new cell without access point), so the whole design was routed
  again on its guides (31 minutes), and the ECO check read slew 5 pins at SS and 5 at FF, from 98 and 30 at the ECO's
  input: an INVx3 net sized to INVx6 had passed on the extraction before routing and read 353.3 ps after it.
* From that finding, f76df98 also splits a sized net that keeps less than a quarter of the limit. ``make
  engine-final engine-abstract`` on f76df98, in a second clone seeded with e14's engine, ran that ECO on e14's routed
  database (e14b): 25 drivers sized, 25 nets split, the whole design routed again after DRT-1231, slew 1 pin at SS
  (place8537/A 327.4 ps) and none at FF, setup +45.7 ps at SS, hold +3.8 ps at FF.
* The cluster's ECO (rules of cca5753) also stopped on DRT-1231 and routed the whole design again (32.8 minutes):
  hold from -29.4 ps to +3.0 ps at FF, setup +81.2 ps, slew 1 pin at SS (place15882/A 330.0 ps).
* The chain was stopped after the cluster's GDS, before its sign-off run, so that the pending rows could follow the
  ECO checks. A first sign-off run of the cluster on e14b's views failed macros (the views' LEF differs from e14's in
  its Vt-layer obstructions) and LVS (the cluster's GDS holds e14's engine) and was stopped: the cluster was built on
  e14's views and merged with e14's layout, so it is signed off with e14. e14b would need the cluster built again
  on its views.
* The engine's sign-off ran again on e14 with the current pending rows (the first run failed clocks only on the
  row of the clock-pin slew that no longer failed), and the cluster's sign-off and the project's checks ran on c14
  with e14, from a clone of d01c6ba whose build folder links both levels' results. The locked limits were compared
  (lock passes at both levels).

Sign-off
--------

=========  ==============================================================================================
Level      verdict
=========  ==============================================================================================
e14        SIGNOFF OPEN, 27 checks pass (lock, clocks, slack, routing, DRC, LVS, IR, mutants among them);
           electrical open on its pending row: slew 5 pins at SS, TT and FF (worst 353.3 ps at SS). Setup
           +41.8 ps at SS, hold +1.1 ps at FF, IR VDD 0.39% and VSS 0.30%, 50.6 mW at TT (SRAM estimate).
           Its first run, before the pending rows followed the run, failed clocks on the removed clock-pin
           slew row alone.
e14b       SIGNOFF OPEN, 27 checks pass; electrical open: slew 1 pin at SS (place8537/A 327.4 ps). Setup
           +45.7 ps, hold +3.8 ps.
c14        SIGNOFF OPEN with e14, 26 checks pass (lock, slack, DRC 2,400 s, LVS traced, routing, macros, IR,
           mutants among them); open on their pending rows: clocks (clock-pin slew 62.5 ps at TT on 5 of 4,328
           pins), electrical (slew 1 pin at SS, 330.0 ps) and levels (the engine's OPEN). Setup +12.4 ps,
           hold +3.0 ps, IR VDD 1.87% and VSS 2.48%, 417.6 mW (SRAM estimate).
=========  ==============================================================================================

Project checks on c14 with e14
------------------------------

* Scan shift through every chain: pass (engine 4 chains of 2,340 and 2,341 flip-flops, cluster 17 chains).
* Flat timing (``scripts/flat_timing.sh``), FLAT TIMING FAIL:

  ======  =====  =========  =======  =========  =====
  corner  mode   setup ps   hold ps  insertion  skew
  ======  =====  =========  =======  =========  =====
  SS      func   -0.1       +31.4    606.2      148.9
  SS      shift  +729.1     +31.4    n/a        n/a
  FF      func   +210.3     +1.1     416.0      82.7
  FF      shift  +998.7     +1.1     n/a        n/a
  ======  =====  =========  =======  =========  =====

  The setup miss is scan_in[9] into engine n2's first scan flip-flop. The skew comes from one flip-flop of the
  core reset synchronizer at 457.3 ps, 88.3 ps ahead of its partner (``make clock-report``); the rest of the
  top lies from 528.4 to 576.6 ps and the engines' flip-flops from about 511 to 606.2 ps. The engine taps, level on
  global routes (249.7 to 250.8 ps), spread by about 17 ps after routing: engine n0's SRAM pins at 525.6 ps
  against n3's at 508.3 ps. The out_ready hold miss of c13 is gone (+31.4 ps at SS, +1.1 ps at FF over all).
* Shares (``scripts/shares.tcl``): hold buffers 5.44% of the engine's standard-cell area, 6.94% of the top's,
  5.54% flat; SLVT 12.95%, 5.85% and 12.44% of cells; channels 11.664 um; 429,538 cells flat (engine 49,825, top
  30,938); engine utilization 55.37%, over the band (SHARES FAIL).

Verdict
-------

Neither level is signed off, and neither fails: the engine and the cluster are SIGNOFF OPEN, each on slew pins that
the ECO's full reroute leaves, the cluster also on five clock pins 2.5 ps over their limit and on the engine's
verdict. Release 1.0 failed both levels. Flat timing still fails at SS on skew (one reset-synchronizer flip-flop),
insertion (6.2 ps over) and setup (-0.1 ps on a scan input), and the engine's utilization stays over its band.
