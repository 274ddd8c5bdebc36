==============================================
make signoff from a clean checkout (e11, c11)
==============================================

We ran ``make signoff`` on a clean clone of commit 93622cb, with an empty build folder and
``SIGNOFF_CORES=14``. It rebuilt both levels from their sources to GDS, wrote the engine's views, ran
``signoff run --record`` on both levels and ran the project's own checks. The flow ran at eight threads
throughout. The run took 3 h 1 min.

Changes going in
================

Engine checks armed on reset
----------------------------

In run c10 every test of the cluster's gate simulation failed at its start. The engines are simulated there by
their RTL, and its checks fired on the state that a random start leaves, before the core reset had reached the
engine. The checks of the eight engine modules now stand under ``ifndef SYNTHESIS``, after all synthesised
logic, and a check is armed once its module has seen its reset. Synthesis reads the RTL with ``SYNTHESIS``
defined, so it does not see the change. The engine's synthesised netlist (``1_2_yosys.v``) and ``1_synth.odb``
came out byte-identical to those of the RTL before the change. The trial of this change in the last round
(e10a) moved 278 cells because its arming register stood in the synthesised code.

Sign-off runs side by side with the cluster's build
---------------------------------------------------

The engine's ``signoff run`` (six cores) now runs beside the cluster's build, which reads only the engine's
views. It ends before the cluster's run starts, since the cluster's levels check reads the engine's report.
Both runs write their figures to runs/signoff.csv (``--record``).

Build
=====

======================  ================  ==========================================================
step                    time              result
======================  ================  ==========================================================
engine, to GDS          58 min            detailed routing 26 min, 0 violations
engine views            4 min             one session a corner
cluster, to GDS         65 min            detailed routing 29 min, 0 violations
engine ``signoff run``  14 min            beside the cluster's build
cluster ``signoff run`` 33 min            drc 1,951 s on 483 windows at 14 cores (c10: 6,398 s at 6)
own checks              21 min            scan 327 s, flat timing 923 s
======================  ================  ==========================================================

Every figure that both runs report equals that of e09 and c10. The repair on global routes inserted the same
224 slew and 2,262 hold buffers in the engine, the cluster's trunk ended on the same round::

    Trunk round 8: engine taps 274.2 to 276.7 ps, registers by tap (columns 0 to 3, west, east) 566.4 578.8 580.0 582.4 568.6 581.0 ps, target 575.5 ps
    Global-route repair, after: setup WNS 4.0 ps, hold WNS -11.9 ps, slew violations 0, capacitance violations 0

The pictures of both routed levels came out byte-identical to those of e09 and c10 (runs/engine_route.png,
runs/cluster_route.png).

Sign-off excerpts
=================

Engine e11 (``make signoff``)::

    OPEN  electrical   7 of 13 items passed   (slew: 60 pins over at SS, worst place8280/A 0.5742 ns)
    OPEN  slack        33 of 36 items passed  (setup -11.8 ps at SS on 2 endpoints; hold -5.0 ps at FF on 29)
    OPEN  clocks       8 of 10 items passed   (304.2 ps at TT on 7 of 9362 pins)
    PASS  gatesim      10 of 10 items passed
    PASS  drc          3 of 3 items passed    (48 of 240 windows)
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF OPEN engine (not signed off): 24 passed; open: slack, clocks, electrical

Cluster c11 (``make signoff``)::

    OPEN  electrical   11 of 13 items passed  (slew: 4 pins over at SS, worst _24106_/B 0.3412 ns)
    OPEN  slack        28 of 30 items passed  (hold -5.0 ps at FF on 4 endpoints; setup +37.1 ps)
    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row cluster:gatesim:*: remove the row
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5456 % (at most 2.5), 17.8 mV at engine_n3.partition (600.48, 261.717)
            fail drop/VSS: 3.1907 % (at most 2.5), 22.3 mV at engine_s2.partition (428.976, 79.947)
    OPEN  levels       0 of 1 items passed    (the engine's report says OPEN)
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row cluster:record:*: remove the row
    PASS  drc, lvs, equiv, rtl, crossings, clocks, mutants, power, routing and 14 more
    SIGNOFF FAIL cluster (not signed off): 23 passed; failed: gatesim, record; open: ir, slack, electrical, levels

The gate simulation now passes every test at the cluster, and the two failures are pending rows with nothing
under them. Both rows are removed. The lock check was not applicable in the clone, which has no lock folder beside
it. ``signoff lock`` in the project's own checkout read ``LOCK PASS``.

Both levels were then signed off again on the commit that removed the two rows, on the same build and without
``--record``, so that the record check compares (engine ``-j 12``, cluster ``-j 14``)::

    SIGNOFF OPEN engine (not signed off): 25 passed; open: slack, clocks, electrical
    SIGNOFF OPEN cluster (not signed off): 25 passed; open: ir, slack, electrical, levels

Both record checks passed (15 of 15 and 17 of 17 items), and the cluster's gate simulation passed 22 of 22
items with the benches as they now stand.

Own checks
==========

- Scan shift: every chain passes. The engine has four chains (2,340 and 2,341 flip-flops), the cluster 16 clk
  chains (4,935 to 4,938) and the csr_clk chain (231).
- Shares: hold buffers 4.10% of the engine's cell area and 5.82% of the top's, SLVT 12.78% and 5.92% of
  cells. Utilization misses at 54.87% against 54%, and the channels measure 11.664 um.
- Latency and the four-state reset simulation pass.
- Flat timing: the figures of c10, see below.

Flat timing in shift
====================

Reading the flat timing log of this run, we found the two scan_out rows of the shift runs empty: no path
through an engine's scan_out pins was found, and the script printed blanks instead of failing. Two causes:

- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the shift SDC's case
  analysis on ``scan_en`` left the registers behind the record slots' gates unclocked. The engines' chains end
  on such registers.
- The script's test for a missing path compared a list of three empty fields with an empty string.

``scripts/flat_timing.tcl`` now leaves ``scan_en`` free in shift, so that shift timing covers the functional
arcs too at the shift period, and fails when a group has no path. With the test alone, the shift run at SS
stopped as it should (``no max path found through the engine pins of group scan_out``).

On the same build (func rows from ``make signoff``, shift rows run again with the fixed script):

=============  ===========  ===========================================================================
corner, mode   setup WNS    hold WNS
=============  ===========  ===========================================================================
SS, func       -9.7 ps      +14.8 ps
SS, shift      +734.2 ps    +14.8 ps (was +19.6 ps without the gated registers)
FF, func       +203.8 ps    -8.0 ps, TNS -624.9 ps (engine n3 scan_out to east.buffer[4][61] SI)
FF, shift      +999.2 ps    -8.0 ps, TNS -624.9 ps, the same path (was -5.5 ps without it)
=============  ===========  ===========================================================================

Insertion is 694.3 ps at SS to the latest flip-flop and 521.2 ps at FF (limit 600 ps). Skew on clk is
195.8 ps at SS and 149.6 ps at FF (limit 100 ps), and on csr_clk 68.0 ps at SS.

Open
====

The misses are those of e09 and c10. They are listed in signoff/pending, except the two rows that are removed.
