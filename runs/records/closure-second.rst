================================================================
The cluster on the routed engine's views, and make signoff (c10)
================================================================

The engine of run e09 was signed off again with ``--record``, its hand-off views were written from its routed
database (one session a corner), and the cluster was built on them to GDS (run c10). ``make signoff`` then ran
on that build: its build steps found every stage's inputs unchanged and kept e09 and c10, and it ran both sign-off
runs, the bump map comparison and the project's own checks but one: its flat-timing step did not run, because
scripts/signoff.sh was edited while the run's shell read it. Flat timing was run by hand on the same build. All flow runs at eight threads.

Changes read from the c09 misses
================================

Clock-pin slew at the top
-------------------------

The two flip-flops of the core reset synchronizer slewed 126.7 ps at TT (limit 60 ps). On the c09 database after
the tree stage, the second stage hung straight on a branch buffer of the tree under ``clock_register_tap_1``,
102.5 um away (the builder's leaves did not reach it), and the first on a clone of the tap at the die's south edge.
Only three register clock pins of the top lay more than 40 um from their driver (the other two: 89.0 um for
``west.beat_new_tile`` and 54.1 um for the csr_clk synchronizer's first stage). ``flow/common/far_sinks.tcl`` now
puts a repeater (BUFx4) halfway from the driver to each group of such pins, ahead of the trunk balance, which
counts its delay. In c10 it placed three::

    Clock repeater clock_far_sink_0: 4 pins at 42.5 um from clkbuf_leaf_8_clock_register_tap_2_out, first station_2.station.engine_fill_data\[23\]$_SDFFE_PN0P_
    Clock repeater clock_far_sink_1: 1 pins at 106.7 um from clkbuf_leaf_6_clock_register_tap_west_out, first west.beat_new_tile$_SDFF_PN0_
    Clock repeater clock_far_sink_2: 1 pins at 53.6 um from clkbuf_1_1_0_csr_clk, first csr_reset_synchronizer.meta_n$_DFF_P_

The sign-off clocks check now passes at the top. The engine's seven pins over the limit (304.2 ps at
``fill_writer.count_rotate[1]``) have the same cause: on e09's tree that flip-flop hangs 61.9 um from its branch
buffer, and 12 more groups of the write queue's gated clocks lie 40 to 86 um from theirs. The engine does not use
the repeaters yet (see the engine trial below).

Slew margin at the top
----------------------

At a 20% slew margin on the global routes (c09), 12 pins still missed at SS after detailed routing, the worst by 8%.
The cluster's margin is now 30%: c10 misses on 4 pins at SS (worst 341.2 ps), none at TT or FF.

Macro pins in the comparisons
-----------------------------

equiv and rtl read the 16 engine scan_in pins, which the scan stitch rewires through the top's own scan flip-flops,
as different. The configuration's [[inserted]] entry now holds ``engine_*.partition/scan_in*`` at 0 as well as
``scan_en``; with scan_en at 0 the engines do not read those pins. equiv and rtl pass on c10, and the rtl check
also decides the 12 converter registers that c09 left undecided. The scan shift simulation still tests the chains
through those pins.

Gate simulation
---------------

Every test of the cluster's gate simulation fails on an assertion of the engine's write queue at the start of the
run. The engines are simulated there by their RTL (the [[macro]] model), whose checks fire whenever the engine's own
reset is low; from a random start, or from all ones, that reset is low until the core reset has passed the
synchronizer, the column station and the engine's pin register, and the checks then judge the state that power-up
left. A trial in a separate checkout armed each engine module's checks on its first reset (a register that only
the checks read) and ran ``signoff run signoff/cluster.toml --only gatesim`` on the c10 netlists: 22 of 23 items
passed, and only the pending row failed because nothing failed under it. The change is not in: a changed engine RTL
rebuilds the engine from synthesis, and that trial engine (below) failed global routing.

Engine trials (not landed)
==========================

- e10a, the engine RTL with the armed checks, far-sink repeaters in the engine's tree, margins of 45 ps, 25 ps and
  30% at the repair on global routes and a second repair round: synthesis gave 40,600 cells against e09's 40,322,
  the wire length at global routing rose from 666,300 to 702,930 um, and the first global route ended with 162
  overflows, 139 of them on M5 (GRT-0116). Stopped there.
- e10b, the same without the RTL change (synthesis and placement equal to e09's): the tree stage placed 13 far-sink
  repeaters, among them one for ``fill_writer.count_rotate[1]`` at 61.9 um. At the repair on global routes, 298
  slew violations took 494 buffers, and the 25 ps hold margin found 9,514 endpoints and took 2,453 hold buffers
  (e09 at 15 ps: 2,247 and 2,262). The global route after that repair ended with 272 overflows (147 on M5, 82 on
  M3; demand 44.1% against e09's 40.9%), and the stage stopped (GRT-0116) after 91 minutes. The engine's routing
  has no room for the larger margins' buffers as placed: the hold and slew misses of e09 need fewer buffers in the
  right places (the far-sink repeaters, and hold fixed at the SRAM pins where it misses), not wider margins.

Neither trial changed the landed flow: the engine's flow is still that of e09.

c10
===

The cluster's flow of c09 with the far-sink repeaters and the 30% slew margin, on the views that
``make engine-abstract`` wrote from the routed e09 engine (three sessions, six minutes). From synthesis to GDS in
1 h 45 min; detailed routing ended with no violation after 48 minutes (c09: 70). The trunk, after the tree stage::

    Engine taps, round 1: 276.7 274.8 274.7 274.2 ps
    Trunk round 8: engine taps 274.2 to 276.7 ps, registers by tap (columns 0 to 3, west, east) 566.4 578.8 580.0 582.4 568.6 581.0 ps, target 575.5 ps

At the repair on global routes::

    Global-route repair, before: setup WNS -124.7 ps, hold WNS -2.7 ps, slew violations 215, capacitance violations 0
    Global-route repair, after: setup WNS 4.0 ps, hold WNS -11.9 ps, slew violations 0, capacitance violations 0

Sign-off excerpts
=================

``make signoff`` (``SIGNOFF_CORES=6``), engine e09::

    OPEN  electrical   7 of 13 items passed   (slew: 60 pins over at SS, worst place8280/A 0.5742 ns)
    OPEN  slack        33 of 36 items passed  (setup -11.8 ps at SS on 2 endpoints; hold -5.0 ps at FF on 29)
    OPEN  clocks       8 of 10 items passed   (304.2 ps at TT on 7 of 9362 pins)
    PASS  record       15 of 15 items passed  (against the figures that the --record run of e09 wrote)
    SIGNOFF OPEN engine (not signed off): 26 passed; open: slack, clocks, electrical

The same, cluster c10 (the first full cluster run to finish; drc took 6,398 s on 483 of 2,415 windows)::

    OPEN  electrical   11 of 13 items passed  (slew: 4 pins over at SS, worst _24106_/B 0.3412 ns)
    FAIL  slack        28 of 31 items passed  (hold -5.0 ps at FF on 4 endpoints; the setup row is stale: setup met, +37.1 ps)
    FAIL  clocks       16 of 17 items passed  (only the stale pending row: clock slew now passes)
    OPEN  gatesim      0 of 22 items passed   (write_queue.sv:234 in engine n2, from every start)
    FAIL  rtl          6 of 7 items passed    (only the stale row: every register is decided)
    FAIL  ir           2 of 3 items passed    (VDD 0.59%, VSS 1.54%: the top's 12 mW alone, see below)
    PASS  equiv        6 of 6 items passed    (engine_*.partition/scan_in* held at 0)
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed    (no engine report: the engine's run, side by side, had emptied it)
    ERROR record       0 of 1 items passed    (runs/signoff.csv has no cluster row)
    PASS  lock, size, structure, design, crossings, placement, parasitics, grid, corners, constrained, exceptions,
          sdc, macros, bench, power, coverage, routing, lvs, mutants, goals
    SIGNOFF FAIL cluster (not signed off): 22 passed; failed: rtl, ir, slack, clocks, levels, record; open: gatesim, electrical

The two runs went side by side, and the engine's run empties build/signoff/engine when it starts, so the
cluster's run found no engine report: levels failed, and power and ir counted the top's 12 mW alone. Run again
with ``--only slack,clocks,rtl,ir,equiv,levels,electrical,gatesim`` after the engine's run had finished::

    PASS  equiv        6 of 6 items passed
    OPEN  electrical   11 of 13 items passed
    OPEN  slack        28 of 30 items passed
    OPEN  gatesim      0 of 22 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.5456 % (at most 2.5), 17.8 mV at engine_n3.partition (600.48, 261.717)
            fail drop/VSS: 3.1907 % (at most 2.5), 22.3 mV at engine_s2.partition (428.976, 79.947)
    OPEN  levels       0 of 1 items passed    (the engine's report says OPEN)

The solver's total was then 403 mW (the top and eight engines at their run's 48.8 mW). The drop is that of c09
with the e06 engine (2.52% and 3.16%), though the e09 engine's own grid drops 0.33% and 0.28%: it lies in the top's
feed to the engines' M6 pins, not read further yet. The IR row is back in signoff/pending, the stale rows are out,
and ``make signoff`` now runs the engine's sign-off before the cluster's. The cluster has no row in
runs/signoff.csv yet.

Flat timing
===========

``scripts/flat_timing.sh`` on c10 with the e09 engine, extracted parasitics, propagated clocks (21 minutes)::

    SS func   setup WNS   -9.7 ps (engine_n2 beat_first to SRAM bank 6's write data)   hold  +14.8 ps
    SS shift  setup WNS +734.2 ps                                                        hold  +19.6 ps
    FF func   setup WNS +203.8 ps   hold -8.0 ps (engine_n3's scan_out to east.buffer[4][61] SI), TNS -624.9 ps
    FF shift  setup WNS +999.2 ps   hold -5.5 ps (engine_n3 result_request to east.request_q[6]), TNS -14.1 ps

    Clock insertion and skew, corner SS, mode func (limits 600.0 ps and 100.0 ps)
    clk      engine_n1.partition              9394     694.3     562.9     131.4
    clk      engine_n1.partition SRAMs          32     608.5     562.9      45.6
    clk      top                              4095     632.1     498.5     133.6
    clk      all                             79247     694.3     498.5     195.8
    csr_clk  all                               233     210.2     142.1      68.0
    corner FF: clk all 521.2 to 371.6 ps, skew 149.6 ps; csr_clk 60.6 ps

Against c09 with the e06 engine, the engines' latest flip-flops come 54 ps later (694.3 against 640.3 ps) and the
skew inside each engine rose from 118.5 to 131.4 ps. The engine's own report gives a clock slew of 304.2 ps at
``fill_writer.count_rotate[1]``, the flip-flop 61.9 um from its branch buffer; the far-sink repeaters are meant
for it and are not yet in the engine's flow.

Own checks
==========

``scripts/shares.tcl`` on e09 and c10::

    level             cells      std um2     hold   hold %       SLVT   SLVT %  verdict
    engine            46707       7652.9     4308     4.10       5969    12.78     pass
    cluster           29118       4250.8     3396     5.82       1724     5.92     pass
    flat (8+1)       402774      65474.0    37860     4.22      49476    12.28     pass
    engine utilization 54.87% (target 54%) FAIL
    spine 43.200 um between the rows, widest channel 11.664 um (limit 12.0 um)
