====
Runs
====

Each row is a run that decided something. Up to placement, timing is setup at the SS corner with placement
parasitics and ideal clocks, hold at FF before the clock tree, and overflow is that of global routing. From the clock
tree on, the figures are those named in the row. DRC is the detailed router's count unless a sign-off run is named.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 9 9 9 9 10 14

   * - Run
     - Level and input
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - e01
     - engine, 128 x 167.2 um
     - detailed placement
     - +51.5
     - 0
     - -18.9
     - 480
     - not run
     - 54.8%, 44,485 cells
   * - e02
     - engine, 128 x 178 um, hard channel blockages
     - stopped in legalization
     - not read
     - not read
     - not read
     - not read
     - not run
     -
   * - e03
     - engine, 128 x 178 um, soft channel blockages
     - detailed placement
     - +70.8
     - 0
     - -19.0
     - 11
     - not run
     - 51.0%, 43,790 cells
   * - c01
     - cluster, engine placeholder with a combinational scan path
     - global placement
     - -67.7
     - -271
     - not read
     - 0
     - not run
     - 560.0 x 391.8 um die
   * - c02
     - cluster, placed engine views, no regions
     - detailed placement
     - +146.4
     - 0
     - not read
     - 0
     - not run
     - 3,324 um2 top cells
   * - c03
     - cluster, with station and merger fences
     - detailed placement
     - +99.2
     - 0
     - +9.6
     - 0
     - not run
     - 3,324 um2 top cells
   * - c04
     - cluster, engine views without the pre-tree clock path, newer RTL
     - detailed placement
     - +168.6
     - 0
     - +9.7
     - 0
     - not run
     - 3,340 um2 top cells, 23,419 cells

   * - e04
     - engine, 159.84 x 142.56 um, density 0.60, 8 threads
     - detailed placement
     - +177.7
     - 0
     - -19.4
     - not routed
     - not run
     - 51%
   * - e05
     - engine e04 with the clock tree and early SRAM branch
     - global route, stopped
     - +54.2 after the tree (SS only)
     - 0
     - 2,193 hold buffers
     - not converging after 30 extra iterations
     - not run
     -
   * - e06
     - engine, density 0.55, tree without the double-spaced rule
     - GDS, views and ``signoff run`` (FAIL)
     - -76.9 (sign-off, SS)
     - -0.42 ns over 8 endpoints
     - -31.9 (sign-off, FF)
     - 0
     - 0 (router), sign-off drc passed
     - 54.1%, 45,180 cells
   * - c05
     - cluster on placed-engine views, stock top tree
     - clock tree (trial)
     - +137.2 placed
     - 0
     - top registers 304 to 523 ps
     - not routed
     - not run
     - 686.4 x 341.3 um die
   * - c06
     - cluster with the designed trunk, column register taps
     - clock tree, stopped
     - not read
     - not read
     - hold repair at its buffer limit
     - not routed
     - not run
     -
   * - c07
     - cluster with port register taps, engine views of e06 after the tree
     - GDS
     - not read (flat timing stopped)
     - not read
     - 7,704 hold buffers after the tree
     - 0 after 17 extra iterations
     - 0 (router)
     - 12.6% hold-buffer share
   * - e07
     - engine, M5 straps every 2.7 um, leaves of 40 within 30 um
     - global route, stopped
     - not read
     - not read
     - 2,085 hold buffers after the tree
     - not read
     - not run
     -
   * - e08
     - e07 with the leaf balance
     - detailed route, stopped
     - not read
     - not read
     - 2,023 hold buffers after the tree
     - not read
     - not run
     -
   * - e09
     - e08 with the repair on global routes
     - GDS and ``signoff run`` (not finished when recorded)
     - -11.8 (sign-off, SS)
     - -15.1 over 2 endpoints
     - -5.0 (sign-off, FF)
     - 0
     - 0 (router)
     - 54.87%, 46,707 cells
   * - c08
     - cluster on the views of engine e06, trunk fix, hold margin 10 ps
     - global route (trial)
     - not read
     - not read
     - 2,383 hold buffers after the tree
     - 0
     - not run
     -
   * - c09
     - c08 with the repair on global routes, views of engine e06
     - GDS and ``signoff run`` (not finished when recorded), flat timing
     - -4.6 (sign-off, SS); flat -76.9 inside the e06 engine
     - -52.6 over 24 endpoints (sign-off)
     - -2.1 (sign-off, FF); flat -3.6 (SS)
     - 0
     - 0 (router)
     - 7.36% hold-buffer share, 29,950 cells
   * - e10a
     - e09 with the engine RTL's checks armed on the first reset, far-sink clock repeaters, wider repair margins (trial)
     - global route, failed
     - not read
     - not read
     - not read
     - 162 (GRT-0116)
     - not run
     - 40,600 cells after synthesis (e09: 40,322)
   * - e10b
     - e10a without the RTL change (trial)
     - global route after the repair, failed
     - -17.3 before the repair (global routes)
     - not read
     - -14.8 before the repair; 2,453 hold buffers at a 25 ps margin
     - 272 (GRT-0116)
     - not run
     - +5.9% cell area at the repair
   * - c10
     - c09's flow with far-sink clock repeaters and a 30% slew margin, on the views of the routed engine e09
     - GDS, ``make signoff`` (both levels' ``signoff run``, flat timing, own checks)
     - met (sign-off, SS); flat -9.7 inside engine n2
     - 0 (sign-off)
     - -5.0 (sign-off, FF); flat -8.0 (FF, func)
     - 0
     - 0 (router); sign-off drc passes
     - 5.82% hold-buffer share, 29,118 cells
   * - e11
     - e09's flow and netlist, RTL checks armed on reset (simulation only), ``make signoff`` from a clean checkout
     - GDS, ``signoff run`` with ``--record``
     - -11.8 (sign-off, SS)
     - -15.1 over 2 endpoints
     - -5.0 (sign-off, FF)
     - 0
     - 0 (router, 26 minutes); sign-off drc passes
     - 54.87%, 46,707 cells (as e09)
   * - c11
     - c10's flow on the views of e11, ``make signoff`` from a clean checkout
     - GDS, ``signoff run`` with ``--record``, flat timing, own checks
     - met (sign-off, SS); flat -9.7 inside engine n2
     - 0 (sign-off)
     - -5.0 (sign-off, FF); flat -8.0 (FF, func and shift)
     - 0
     - 0 (router, 29 minutes); sign-off drc passes
     - 5.82% hold-buffer share, 29,118 cells (as c10)
   * - e11h
     - engine RTL of 93622cb, flow synthesis settings with SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0
     - synthesis only (yosys, 2 threads)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 42,824 cells by module (flat e11: 40,306)
   * - c11h
     - cluster RTL of 93622cb, engine black box, same settings
     - synthesis only (yosys, 2 threads)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 26,725 cells by module (flat c11: 23,641)
   * - h01
     - both levels, views of e11 and c11, ``make handoff`` on a copy of their build
     - hand-off, 24 views and manifest
     - not timed
     - not timed
     - not timed
     -
     - not run
     -
   * - h02
     - h01 with the cluster's SPEF removed (check)
     - hand-off check, failed on the missing input, no views
     - not timed
     - not timed
     - not timed
     -
     - not run
     -
   * - h03
     - h01 at the final hand-off scripts
     - hand-off, the same 24 views as h01, 501 s on two CPUs
     - not timed
     - not timed
     - not timed
     -
     - not run
     -
   * - c12i-a to c12i-d
     - c11's routed database with its supply wiring rebuilt from a changed grid (M8 2 um at 6 um, M7 pairs on the
       engines' middles); c12i-d the floorplan stage of that grid
     - ``signoff run --only grid,ir`` (c12i-c); floorplan (c12i-d)
     - not run
     - not run
     - not run
     - not run
     - not run
     - drop 1.39% VDD, 1.54% VSS (c12i-c; c11: 2.55%, 3.19%)
   * - rep-01
     - flat e11 engines in c11, ``make clock-report``
     - report, 17 min 14 s
     - not read
     - not read
     - +14.8 (SS), -8.0 (FF), flat, as c11
     - -
     - -
     - 4.22% hold-buffer share and 12.28% SLVT flat; SRAM channels 0 and 1 lead by -5.4 and 2.3 ps at SS
   * - rep-02
     - c11 on e11's Liberty views against flat, mode func (``scripts/boundary_compare.tcl``)
     - report, 13 min 29 s
     - scan_in of n3 at SS: view +37.0, flat +0.8
     - not read
     - n3 scan_out at FF: view +3.4, flat -8.0; the view is optimistic on every minimum clock-to-output
     - -
     - -
     -
   * - rep-03
     - e11 and c11 alone with their own func and shift SDCs, and two engine shift SDC trials
     - report
     - not read
     - not read
     - engine shift -3.5 (FF), 8,000 of 9,362 flip-flops unclocked; -5.0 with scan_en free
     - -
     - -
     -
   * - rep-04
     - rep-02's view sessions with early derates on the engine's views (trial)
     - report, 42 s
     - not read
     - not read
     - n3 scan_out at FF: view -14.9, flat -8.0; every hold difference positive
     - -
     - -
     -
   * - e12a
     - e11's routed engine, ECO with the extraction, Vt swaps and repair in one session
     - ECO detailed route, crashed
     - not read
     - not read
     - not read
     - not read
     - 2,861,958 after the first pass (router), then signal 11
     - 54 buffers added
   * - e12b
     - e12a with the extraction in a session of its own
     - ECO, stopped by its check
     - +17.2 (ECO extraction, SS)
     - not read
     - -8.0 (ECO extraction, FF)
     - not read
     - 0 (router, 18 minutes)
     - 21 slew violations at SS and 10 at FF
   * - e12c
     - e12b with every step in a session of its own, swapped nets keep their wires
     - ECO, stopped by its check; GDS and ``signoff run --only slack,electrical`` made from it by hand
     - +14.1 (sign-off, SS)
     - 0 (sign-off)
     - -6.0 (sign-off, FF, 1 endpoint)
     - not read
     - 0 (router, 24 minutes for the stage)
     - 20 slew pins at SS, 10 at TT and FF; 54 buffers added
   * - x0 to x19
     - e11's placed engine, the tree stage alone with other clock structures (records/clock-redesign.rst)
     - clock tree, no repair
     - not read
     - not read
     - not read
     - not run
     - not run
     - flip-flops 185.0 to 267.6 ps at SS in x18, against 242.9 to 356.4 ps in x0
   * - e12, first try
     - e11's flow with the engine clock redesign, a core ten rows taller
     - clock tree, stopped in the SRAM branch
     - not read
     - not read
     - not read
     - not run
     - not run
     - the first delay stage moved the SRAM pins' lead from 41 to 1 ps
   * - e12, second try
     - SRAM branch isolated from the root net
     - global route, stopped in the repair
     - -189.2 before the repair (global routes)
     - not read
     - -202.3 before the repair
     - not read
     - not run
     - one root-tree net of 478 um, 293 ps to its last load
   * - g1 to g5
     - e12's placed engine, the tree stage with repeaters on long clock nets, then a global route
     - global route, no repair
     - not read
     - not read
     - not read
     - not read
     - not run
     - flip-flops 260.3 to 351.4 ps at SS on global routes in g4
   * - e12
     - the clock redesign, a core ten rows taller, the ECO stage (records/closure-third.rst)
     - GDS; ECO buffer step failed, sign-off on the Vt-swapped database
     - -182.1 routed, +17.2 after the swaps
     - not read
     - +1.9 (FF)
     - 0
     - 0 (router); sign-off on the swapped database failed routing
     - flip-flops 254.6 to 317.1 ps in the flow, mean 260.1 ps extracted
   * - c12t
     - the cluster's new clock flow, with c11's grid, on the views of e11
     - global route
     - -5.3 (global routes)
     - not read
     - +12.6 (global routes)
     - 0
     - not run
     - trunk 250.2 to 252.2 ps to the engine taps
   * - c12
     - the cluster on the views of e12 with the M7 strap pairs
     - global route, stopped
     - not read
     - not read
     - not read
     - 83 (M6, M7)
     - not run
     -
   * - c13t
     - the cluster on the views of e12 with the M8 mesh, no M7 pairs (records/closure-fourth.rst)
     - tree stage, stopped in global route
     - not read
     - not read
     - not read
     - not read
     - not run
     - leaf balance ran away (543 stages, leaves up to 585.5 ps); a fork stage added 114 ps, engine taps delayed to 383.1 ps
   * - c13u
     - c13t with the leaf and fork fixes
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 36 (M7 24), one gcell column at the east end's region edge
     - not run
     - registers' taps 524.7 to 543.7 ps against 535.1 ps (placement parasitics)
   * - c13v1, c13v2, c13w1, c13w2, c13x1, c13x2, c13y1, c13y2, c13p
     - trials on the east end's overflow: no leaf balance, leaves of the east end left out, clock buffers in their regions, clocks on M2 or M4 and up, -allow_congestion, a region adjustment, register padding
     - global route, stopped
     - not read
     - not read
     - not read
     - 47 (c13v1); 1,862 after 10 rounds (c13y1); 4,240 (c13y2); the rest stopped in the extra rounds
     - not run
     - c13y1 stopped on EST-0005, c13p crashed in the legalizer (checkPadding)
   * - c13f
     - c13w1 with the layer adjustment 0.15
     - global route with its repair and second balance
     - +2.8 (global routes)
     - not read
     - +11.1 (global routes)
     - 0
     - not run
     - engine taps 249.4 to 250.5 ps, registers' taps 490.3 to 518.3 ps against 510.0 ps
   * - e13a
     - the ECO stage on the routed engine of e12, routing in its own session
     - ECO routed
     - +32.9 (extracted)
     - not read
     - +2.6 (FF)
     - 0
     - 0 after routing the whole design again on its guides; the changed nets alone stopped on DRT-1231 three times
     - slew pins 108 at SS, 59 at FF (from 238 and 117)
   * - e13
     - release 1.0, commit f8c6bcd (records/release-1.0.rst)
     - GDS, sign-off
     - +19.9 (sign-off)
     - 0
     - +0.9 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - 55.23%, 49,737 cells; flip-flops 252.7 to 305.8 ps in the flow, mean 267.6 ps extracted
   * - c13
     - release 1.0 on the views of e13
     - GDS, sign-off
     - +133.0 (ECO check)
     - 0
     - -0.7 (FF, 1 endpoint)
     - 0
     - 0 (sign-off routing and LVS pass)
     - flat insertion 600.1 ps and skew 89.6 ps at SS; IR VDD 1.87%, VSS 2.48%
   * - h04
     - ``make handoff`` on the release build (e13, c13; records/release-1.0.rst)
     - hand-off, 24 views, manifest on f8c6bcd
     - not read
     - not read
     - not read
     - not run
     - not run
     - databases of e13 and c13, kept by their stamps
   * - e14s1
     - ECO stage on the routed e13, drivers of slew-violating nets sized up (records/closure-fifth.rst)
     - ECO routed
     - +19.1 (extracted)
     - not read
     - +2.6 (FF)
     - 0
     - 0
     - slew pins 12 at SS, 8 at FF (from 51 and 12)
   * - e14s2
     - e14s1 with the wire splits
     - ECO routed
     - +19.4 (extracted)
     - not read
     - +2.6 (FF)
     - 0
     - 0
     - no slew pin over at SS or FF
   * - c14t
     - the cluster's tree stage on the placed c13, leaf stages sized by their registers
     - tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - no clock pin over 60 ps at TT of 4,328 (placement parasitics; c13 131 at sign-off)
   * - c14g
     - c14t's tree, global route on views with a 100 ps input transition limit
     - stopped by hand in repair
     - not read
     - not read
     - not read
     - not read
     - not run
     - 3,783 buffers on 1,867 nets for slew; limit set to 200 ps
   * - e14
     - ``make signoff`` on cca5753 in a clone, stages up to placement kept from e13 by their stamps
     - GDS, sign-off
     - +41.8 (ECO check)
     - 0
     - +1.1 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - SIGNOFF FAIL: clocks only on its stale pending row; slew 5 pins at SS (353.3 ps); flip-flops 249.8 to 305.8 ps in the flow
   * - e14s3
     - the ECO of f76df98 on e14 at four threads
     - stopped by hand in the full reroute
     - not read
     - not read
     - not read
     - not read
     - not read
     - superseded by e14b at eight threads
   * - e14b
     - the ECO stage of f76df98 on e14's routed database (``make engine-final engine-abstract``)
     - GDS, sign-off
     - +45.7 (sign-off)
     - 0
     - +3.8 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - SIGNOFF OPEN: 27 pass, slew 1 pin at SS (327.4 ps); extracted mean 261.6 ps
   * - c14
     - ``make signoff`` of cca5753 on the views of e14; sign-off and own checks with e14b (records/closure-fifth.rst)
     - GDS, sign-off
     - +81.2 (ECO check)
     - 0
     - +3.0 (FF)
     - 0
     - see the record
     - trunk 249.7 to 250.8 ps, registers' taps 504.5 to 515.7 ps against 512.1 ps (global routes)
   * - ctrial
     - the cluster's tree stage on c14's placement with a fork and a repeater for each half of the trunk
     - tree stage
     - not read
     - not read
     - not read
     - not read
     - not run
     - engine taps 254.4 to 256.1 ps without a balance stage (c14: 252.1 to 274.0 ps, one stage on the west)
   * - e15
     - ``make signoff`` on 7e0b20e in a clone, stages up to routing kept from e14 by their stamps; ECO again
     - GDS, sign-off
     - +36.2 (sign-off)
     - 0
     - +3.8 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - SIGNOFF PASS, 28 checks; ECO slew 0 at SS and FF after the whole design was routed again; utilization 55.39%
   * - c15
     - ``make signoff`` on 7e0b20e on the views of e15 (records/closure-sixth.rst)
     - GDS, sign-off
     - +13.1 (sign-off)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (sign-off DRC, 2,464 s, and LVS pass)
     - SIGNOFF PASS, 29 checks; engine taps 243.6 to 244.5 ps on global routes, 254.5 to 276.1 ps routed
   * - ctrial2
     - c15's placement, tree and global route with double spacing on every layer of the trunk's nets
     - stopped by hand in the second global route
     - not read
     - not read
     - not read
     - 0 (first global route)
     - not run
     - first global route 2,042 s against 214 s in c15; engine taps 254.1 to 256.1 ps at the tree stage
   * - ctrial3
     - as ctrial2, with the rule on M6 and M7 alone
     - stopped by hand in the first global route
     - not read
     - not read
     - not read
     - not read
     - not run
     - first global route not finished after 24 minutes and 73 extra iterations (c15: 214 s, 17)
   * - e15u
     - trial of the largest outline within the locked limits (161.136 x 146.88 um), ``make signoff`` from the floorplan,
       then the ECO again with the clock nets kept
     - GDS, engine sign-off
     - +44.2 (ECO check)
     - 0
     - +1.8 (FF, ECO check)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - utilization 54.51% (12,541 um2 of cells); first ECO -14.5 ps hold at FF with the clock rerouted
   * - ctrial4
     - c15's placement, tree, global and detailed route with double spacing on M6 and M7 for the twelve trunk nets
       along the spine (branch trunk-ndr-mid)
     - detailed route, flow extraction
     - not read
     - not read
     - not read
     - 0 (global and detailed route)
     - not run
     - engine pins 226.4 to 230.2 ps routed (c15: 236.2 to 256.7 ps); global route 30.6 min, no rule given up
   * - e16
     - ``make signoff`` on 37c8c73 in a clone seeded from c15's build; stages up to routing kept, ECO again with the
       clock nets kept in the whole-design reroute (records/closure-seventh.rst)
     - GDS, sign-off
     - +49.0 (sign-off)
     - 0
     - +4.3 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - SIGNOFF PASS, 28 checks; IR 0.38% and 0.30%; engine mean 262.4 ps in its view
   * - c16
     - ``make signoff`` on 37c8c73 on the views of e16, from synthesis: trunk spacing, balance target 19 ps later
     - GDS, sign-off
     - -0.9 (sign-off, 3 endpoints)
     - -1.4
     - +3.5 (FF, sign-off)
     - 0
     - 0 (sign-off DRC, 3,148 s, and LVS pass)
     - SIGNOFF FAIL on setup (out_ready); FLAT TIMING PASS: SS +1.7/+29.8 ps, insertion 559.7 ps, skew 79.5 ps
   * - c17
     - c16's routed cluster: ECO again with the reference step (f1936ef), GDS, sign-off and own checks
     - GDS, sign-off
     - +6.2 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0 (sign-off DRC, 3,234 s, and LVS pass)
     - SIGNOFF PASS, 29 checks with e16; FLAT TIMING PASS: SS +8.8/+29.8 ps; 39 Vt swaps for setup (c16: 13)
   * - e17
     - release 1.1: ``make signoff`` on 9867fc7 from an empty build folder on a new machine
       (records/release-1.1.rst)
     - GDS, sign-off
     - +49.0 (sign-off)
     - 0
     - +4.3 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - SIGNOFF PASS, 27 checks (lock not compared in the clone, passed alone), and 28 with the lock in the second
       invocation; every figure as e16's
   * - c18
     - release 1.1: the cluster of the same ``make signoff`` on the views of e17, from synthesis; detailed routing
       and everything after it in the second invocation (records/release-1.1.rst)
     - GDS, sign-off
     - +6.2 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0 (sign-off DRC, 6,562 s, and LVS pass)
     - SIGNOFF PASS, 29 checks with e17; FLAT TIMING PASS, every figure as c17's; SHARES FAIL (utilization 55.39%)
   * - e18
     - ``make engine-final engine-abstract`` on 0e761d4 from an empty build folder, kept by ``make signoff`` of
       e5b1199 (records/bound-acknowledge.rst)
     - GDS, sign-off
     - +49.0 (sign-off)
     - 0
     - +4.3 (FF)
     - 0
     - 0 (sign-off routing, DRC and LVS pass)
     - SIGNOFF PASS, 28 checks; every figure as e16's and e17's
   * - c19
     - ``make signoff`` of e5b1199 on the views of e18: the register port's BOUND acknowledge changed, from
       synthesis (records/bound-acknowledge.rst)
     - GDS, sign-off
     - +7.1 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (sign-off DRC, 2,988 s, and LVS pass)
     - SIGNOFF PASS, 29 checks with e18; FLAT TIMING FAIL, setup -6.8 ps at SS on scan_in[10]; SHARES FAIL
       (utilization 55.39%)
   * - c20
     - c19 through detailed routing, then the ECO stage with the scan inputs 25 ps inside their budget (a8385e6),
       final and GDS (records/bound-acknowledge.rst)
     - GDS, sign-off
     - +33.8 (sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 (sign-off DRC, 3,163 s, and LVS pass)
     - SIGNOFF PASS, 29 checks with e18; FLAT TIMING PASS, SS +20.4/+33.6 ps; SHARES FAIL (utilization 55.39%)

Records:

- `records/first-synthesis.rst`: cell counts of both levels and the choice of ``ENGINES``
- `records/engine-place.rst`: the engine through placement
- `records/cluster-place.rst`: the cluster through placement
- `records/engine-clock.rst`: the engine's outline, clock tree and global route (e04 to e06)
- `records/engine-signoff.rst`: the engine's first full sign-off run (e06)
- `records/cluster-clock.rst`: the cluster's trunk and routing (c05 to c07)
- `records/closure-first.rst`: the first closure round at both levels (e07 to e09, c08, c09)
- `records/closure-second.rst`: the cluster on the routed engine's views (c10), ``make signoff``, and two engine
  trials (e10a, e10b)
- `records/release-first.rst`: ``make signoff`` from a clean checkout (e11, c11), and flat timing in shift
- `records/size-by-module.rst`: cells by module and by flow step (e11h, c11h)
- `records/handoff-first.rst`: ``make handoff``, the views of e11 and c11 for the chip (h01 to h03)
- `records/clock-redesign.rst`: the engine's clock structure, trials x0 to x19 and g1 to g5, and the first tries of e12
- `records/closure-third.rst`: the third closure round (e12, c12t, c12)
- `records/cluster-ir.rst`: the cluster's grid above the engines and its static drop (c12i-a to c12i-d)
- `records/clock-hold-report.rst`: the flat clock and hold report on e11 and c11 (rep-01)
- `records/boundary-views.rst`: the engine's views against flat timing at the boundary, and shift coverage of
  each level (rep-02 to rep-04)
- `records/eco-first.rst`: the post-route ECO stage on the routed e11 engine (e12a to e12c)
- `records/closure-fourth.rst`: the top's clock balance, its east-end overflow and the ECO's routing (c13t to c13f,
  e13a, e13t)
- `records/release-1.0.rst`: release 1.0, ``make signoff`` from a clean checkout (e13, c13), and its hand-off views (h04)
- `records/closure-fifth.rst`: clock-pin slew, the engine's input transitions, flat hold and ECO slew (e14s1 to e14s3,
  c14t, c14g, e14, e14b, c14)
- `records/closure-sixth.rst`: ECO slew and hold after rerouting, the trunk's halves, the reset synchronizer and the
  largest outline (ctrial, ctrial2, ctrial3, e15, c15, e15u)
- `records/closure-seventh.rst`: the trunk's spacing, the top's balance target and the ECO's reference and worst
  slack (ctrial4, e16, c16, c17)
- `records/release-1.1.rst`: release 1.1, ``make signoff`` of 9867fc7 from an empty build folder (e17, c18), with its hand-off views (h05)
- `records/bound-acknowledge.rst`: the register port's BOUND acknowledge after a core reset, ``make signoff`` of
  the change (e18, c19), the scan-input margin of the cluster's ECO (c20) and skew over every clock pin
