================================================
First closure round at both levels (e07 to e09)
================================================

The misses of the engine's first sign-off run (e06) and of the cluster's unfinished one (c07) were read back to
their causes, and the fixes that each cause justified went into one round of runs. All runs at eight threads unless
named.

Engine IR drop
==============

The VSS miss (0.888%) stood at (50.6, 135) um, at the west edge of the second SRAM pin channel's rows. Read from the
sign-off solver's voltage file, the worst 20 nodes all lay on the first 1.5 um of the rows right of that SRAM's halo
(``PHY_EDGE_ROW_495_4_Left`` and its neighbours, a BUFx16f leaf clock buffer among them). The M5 straps stood every
5.4 um; the halo removed the one at 48.9 um, and the next one stood at 54.3 um, so those rows were fed along their
0.018 um rails from 4.4 um away. The VDD figure (0.478%) had its worst node at the third channel's west edge for the
same reason. The M5 straps now stand every 2.7 um (``flow/engine/pdn.tcl``), which leaves no row end farther than
2.7 um from a strap.

Clock-pin slew
==============

Each leaf of the e06 tree was timed at TT on the routed engine with sign-off's parasitics. The leaves of 80 sinks
slewed 52 ps where compact (8 x 17 um) and up to 159 ps where spread over 50 x 32 um; none of 80 sinks stayed far
below the 60 ps limit. Leaves now hold 40 sinks within 30 um at both levels.

Engine skew and the leaf balance
================================

On the tree of run e08 (leaves of 40 within 30 um) the 896 leaf means lay from 265.1 to 356.0 ps at SS, most of them
between 290 and 330 ps, with the record words' gated subtrees the latest. ``flow/engine/leaf_balance.tcl`` puts one
BUFx2 ahead of each leaf that is more than 6 ps early against a target 40 ps below the 99th percentile, a round at a
time::

    Leaf balance, round 0: 896 leaves from 265.1 to 356.0 ps ...
    Leaf balance, round 6: 896 leaves from 285.9 to 361.8 ps (99th percentile 334.8), target 294.8 ps, 1 early, 73 stages so far
    SRAM branch, ... last stage BUFx2_ASAP7_75t_L: lead 30.1 to 35.5 ps

The latest leaves are not moved, so the latest flip-flop keeps its arrival.

Repair after routing
====================

The routed e06 engine was repaired in a session of its own on its own extraction: the timer read exactly
sign-off's figures (setup -76.9 ps, hold -31.9 ps, 405 slew violations), and repair added 75 buffers for slew,
resized 16 cells for setup and added 181 hold buffers, changing 572 nets. Its detailed route then routed every net
again over the old wires: track assignment took all 242,379 vertical wires, and the first pass ended with
2,772,946 violations (a fresh route of the same engine ended its first pass with 25,649). The run was stopped.
Repair in the router's own session, tried on the platform's small gcd design, crashed (signal 11) in the pin access
update that the timing repair triggers. Neither form is in the flow.

The flow now repairs once on the global routes' parasitics after global routing and routes the whole design
globally again (``flow/common/grt_repair.tcl``), with margins of 30 ps for setup, 15 ps for hold and 20% for slew.
On the cluster (c09)::

    Global-route repair, before: setup WNS -317.0 ps, hold WNS -28.5 ps, slew violations 105, capacitance violations 0
    Global-route repair, after: setup WNS -3.7 ps, hold WNS 6.0 ps, slew violations 7, capacitance violations 0

On the engine (e09), before: setup -13.1 ps, hold -71.6 ps, 112 slew violations; repair inserted 224 buffers for
slew and 2,262 hold buffers.

Cluster hold buffers
====================

With the hold margin at 20 ps nearly every scan-in path of the top's own flip-flops took two buffers (c07: 7,704
buffers, 670 of them before the merger's SI pins and 446 to 498 before each station's). At 10 ps, with ``scan_en``
at a zero flow input delay, the tree stage inserted 2,383 (c08).

Runs
====

- e07: the engine with the new grid and leaves, stopped in global routing when the leaf balance was written
  (after the tree: flip-flop mean 308.6 ps, SRAM lead 44.6 to 50.0 ps, 2,085 hold buffers).
- e08: e07 with the leaf balance, stopped before detailed routing when the repair after routing was dropped
  (after the tree: 2,023 hold buffers, 3 setup endpoints under the margin).
- e09: e08 with the repair on global routes, to GDS.
- c08: the cluster on the e06 views with the trunk fix, hold margin and scan enable delay, to global routing.
- c09: c08 with the repair on global routes, to GDS, on the views of the e06 engine.

Sign-off excerpts
=================

``signoff run signoff/engine.toml`` on e09 (four cores)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 60 pins over; worst place8280/A 0.5742 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.011844 ns (at least 0), beat_first$_SDFF_PN0_/QN to tile_buffer.bank[6].tile_bank.memory/wdata_in[46]; 2 of 21202 endpoints miss
            fail hold/func/FF: -0.005012 ns (at least 0), write_queue.queued_address[0]$_SDFF_PN0_/QN to tile_buffer.bank[0].tile_bank.memory/waddr_in[0]; 29 of 21202 endpoints miss
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 304.2 ps (at most 60), fill_writer.count_rotate[1]$_SDFF_PN0_/CLK; 7 of 9362 pins over
    FAIL  ir           2 of 3 items passed   (the e06 VSS row no longer fails: VDD 0.33%, VSS 0.28%)
    FAIL  record       12 of 15 items passed (runs/signoff.csv holds e06's figures)
    SIGNOFF FAIL engine (not signed off): 24 passed; failed: ir, record; open: slack, clocks, electrical

``signoff run signoff/cluster.toml -D engine_views=...`` on c09 with the views of engine e06 (six cores), as far as
it had come when this was written::

    OPEN  electrical   9 of 13 items passed   (12 pins over at SS, 18 at FF)
    OPEN  slack        27 of 30 items passed  (setup -4.6 ps on 24 endpoints; hold -2.1 ps at FF on 1)
    FAIL  equiv        5 of 6 items passed    (16 engine scan_in pins rewired by the scan stitch)
    FAIL  clocks       14 of 16 items passed  (126.69 ps at TT on the core reset synchronizer's 2 flip-flops)
    FAIL  macros       7 of 8 items passed    (the pending row for the engine LEF no longer fails)
    FAIL  gatesim      0 of 22 items passed   (write_queue.sv:234 assertion in engine n2)
    FAIL  rtl          4 of 6 items passed    (12 converter registers undecided; the engine scan_in pins)
    FAIL  ir           0 of 2 items passed    (VDD 2.5204%, VSS 3.1594%, at most 2.5)
    PASS  lock, size, placement, structure, design, grid, parasitics, corners, bench, constrained, exceptions, sdc,
          crossings, coverage, power, routing, lvs, mutants

Flat timing
===========

``scripts/flat_timing.sh --engine-results`` (the e06 engine) on c09, extracted parasitics, propagated clocks::

    corner mode    setup WNS  setup TNS  hold WNS   hold TNS  ... insertion  skew  timing clock
    ss     func       -76.9    -4090.3      -3.6      -55.6  ...    640.3   133.0  FAIL   FAIL
    ss     shift      682.4        0.0       6.0        0.0  ...        -       -  PASS   PASS
    ff     func       221.4        0.0     -32.4    -4353.6  ...    484.7   111.5  FAIL   FAIL
    ff     shift      973.4        0.0     -20.3    -1449.7  ...        -       -  FAIL   PASS

The setup and hold misses lie inside the engines, as in the e06 engine's own sign-off (setup -76.9 ps at SS, hold
-31.9 ps at FF); through the engines' fill and result pins the worst hold is -1.4 ps at FF. The engines' own spread
at SS is 118.5 ps, the top's 100.1 ps, and csr_clk's 116.0 ps over its 233 flip-flops.

Own checks
==========

``scripts/shares.tcl`` on e09 and c09::

    level             cells      std um2     hold   hold %       SLVT   SLVT %  verdict
    engine            46707       7652.9     4308     4.10       5969    12.78     pass
    cluster           29950       4284.5     4328     7.36       1684     5.62     pass
    flat (8+1)       403606      65507.6    38792     4.32      49436    12.25     pass
    engine utilization 54.87% (target 54%) FAIL
    spine 43.200 um between the rows, widest channel 11.664 um (limit 12.0 um)

``tests/scan/run.sh``: SCAN PASS on the e09 engine (4 chains) and on c09 (16 clk chains of 4,935 to 4,938
flip-flops through the e06 engine netlist, and the csr_clk chain of 231).
