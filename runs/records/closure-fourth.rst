==========================================================================================
Fourth closure round: the top's clock balance, its east-end routing, and the ECO's routing
==========================================================================================

This round ran the cluster on the views of engine e12 for the first time with the M8 mesh and without
the M7 pairs, and took the engine ECO's buffer step through detailed routing. Every run here started from
a database of e12 or c13, not from a clean checkout; the release run is recorded in release-1.0.rst.
Thread counts: six or eight for the flow, four or five for the short trials.

Cluster on the views of e12 (c13t)
----------------------------------

The engine views were those of e12 (mean flip-flop latency 260.1 ps, engine_clock.tcl). The tree stage went
wrong in two places, both in code that c12t had not run:

* Leaf balance: 543 delay stages over six rounds, and the leaves rose as a whole by one stage (17.4 ps) a
  round, from 345.2 to 477.1 ps up to 454.0 to 585.5 ps. Of the 100 leaf drivers that were delayed, 16 also
  drove another clock buffer, so a stage ahead of them delayed a subtree whose registers were among the
  latest; the target, 40 ps under the 99th percentile, rose with them.
* Trunk balance: the registers stood at 457.8 to 506.0 ps against a target of 535.1 ps, and the first stage at
  the fork, a BUFx4 in place of the fork's own driver on the long wires of both sides, added 114 ps at once
  (620.4 ps). The balance then delayed the engine taps from 273.7 to 383.1 ps to follow them.

Fixes, both in the tree stage: a leaf driver that also feeds other clock cells gets its stage ahead of its
own registers only (flow/engine/leaf_balance.tcl), and a stage at the fork takes the master of the driver that
it follows (flow/cluster/balance.tcl). With them (c13u), the leaf balance took 120 stages, the leaves lay from
387.7 to 457.0 ps, and the trunk balance ended after five rounds with the registers' taps at 524.7 to 543.7 ps
against 535.1 ps and the engine taps at 273.7 to 276.3 ps (placement parasitics).

The east end's global-route overflow (c13u to c13f)
----------------------------------------------------

Every try at the platform's layer adjustment of 0.25 left one overflow a gcell in one gcell column,
x 651.51 to 652.08 um, across the spine: the first column inside the region that holds the merger's 1,104
east-end registers (x 651.4 to 685.4 um). Cell area by centre was 136% of that column, against 40 to 50%
further in: the registers are drawn west toward the logic that feeds them and legalization stacks them
along the region's edge.

======  =====================================================  ====================================================
Run     change                                                 global route
======  =====================================================  ====================================================
c13u    the two balance fixes                                  36 overflows after 60 rounds (M7 24), 27.5 minutes
c13v1   no leaf balance at the top                             47 overflows after 60 rounds
c13v2   leaf balance without the east end's leaves             stopped at round 30, 15 congested gcells
c13w1   clock buffers join their registers' regions            the east end's nine edge buffers moved from x 650.16
                                                               to 651.46 um, into the same column; 33 congested
                                                               gcells at round 20, stopped
c13w2   as c13w1, no leaf balance                              stopped in the extra rounds
c13y1   -allow_congestion, 10 rounds                           1,862 overflows; the stage then stopped on EST-0005
                                                               (parasitics need a route without overflow)
c13y2   region adjustment 0.0 on the edge column               4,240 overflows after 10 rounds, GRT-0116
c13x1   clocks on M2 to M7                                     2,069 congested gcells at round 10 (2,090 on M6)
c13x2   clocks on M4 to M7                                     as c13x1
c13p    four sites of padding on each east-end register        the legalizer crashed (signal 11 in
                                                               dpl::PlacementDRC::checkPadding)
c13f    layer adjustment 0.15 in place of 0.25                 no overflow, 254 s
======  =====================================================  ====================================================

The cluster now takes 0.15 (flow/cluster/fastroute.tcl, as FASTROUTE_TCL and ahead of the global-route
stage). The rest of the cluster uses about 11% of the routing resource. The clock buffers' region join of
c13w1 stays, since it keeps each register tree beside its registers.

Not done: the cause of the difference against c12t, which routed at 0.25 on the views of e11 after 17 extra
rounds, is not read; the engine of e12 is 2.7 um taller and the cluster netlist was synthesised against its
views.

Engine ECO on the routed engine of e12 (e13a)
---------------------------------------------

* The buffer step's detailed route, now in a session of its own, stopped with DRT-1231 in each of three
  sessions, each time on pins of flip-flops that the ECO had not touched and beside no new or moved cell within
  0.2 um, with their access points stored in the database: ``rice_coder.ENTRY[33].value[3]/D`` and
  ``ENTRY[25].value[24]/SE``, then ``ENTRY[26].value[0]/SE`` after those pins' nets had their wires destroyed,
  then ``records.SLOT[0].WORD[27].stored[39]/D``. With the access points computed again (``pin_access``) the first
  two pins stopped it again.
* Routing the whole design again on its guides (the wires of all 49,990 routed signal nets destroyed) ended with
  0 violations after about 39 minutes at six threads. The check read setup -182.1 to +32.9 ps at SS, hold +1.9 to
  +2.6 ps at FF, and slew pins 238 to 108 at SS and 117 to 59 at FF.
* The stage now routes the changed nets first and, where the router stops, the whole design on its guides
  (flow/common/eco_route.tcl, ECO_ROUTE in flow/common/orfs.mk). 108 slew pins at SS stay after the ECO's
  repair_design on this engine; their cause is not read.

Engine tree and global route (e13t, equal to the release run's engine)
----------------------------------------------------------------------

With the corrected leaf balance the engine's tree stage took 745 stages (e12: 848) and put the flip-flops at
252.7 to 305.8 ps at SS in the flow (e12: 254.6 to 317.1 ps), still over the 280 ps of the latest flip-flop's
budget. The repair on global routes now runs a second round on the new routes: round 1 ended at setup
-119.4 ps, hold -6.8 ps and 204 slew pins, round 2 at +13.0 ps, +8.9 ps and 23 pins (e12, one round: -99.5 ps,
+4.2 ps, 186 pins).
