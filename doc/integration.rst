============================
Dieppe-ICE integration notes
============================

The Dieppe-ICE cluster is a hard block in ASAP7 at 800 MHz with eight compression engines on a west-east bus spine.
The chip places four copies of it, and the four must present the same clock insertion and port budgets. Every
figure names its run: the current layout (engine e18, cluster c20) in the section below and under Clocks, release
1.0 (engine e13, cluster c13, ``make signoff`` on commit f8c6bcd) where it was read again, and otherwise the first
full pass (engine e11, cluster c11, commit 93622cb). The cluster is not signed off as a whole (the engine's
utilization and its own insertion budgets stay open).

Current layout
==============

The current layout is engine e18 and cluster c20 (run record *The BOUND acknowledge after a core reset, and the
runs e18, c19 and c20*): ``make signoff`` of e5b1199 after the register port's BOUND acknowledge changed, then the
cluster's ECO stage and everything after it again with the scan inputs timed 25 ps inside their budget. The
engine e18 equals e16 and e17. Its hand-off views (h06, ``make handoff`` on a8385e6) replace release 1.1's (h05),
whose netlist has the register port before the change. Since release 1.0 the chip sees the following changes:

* The cluster's ``clk`` insertion at SS is 559.5 ps (600.1 ps in release 1.0) and its skew 86.2 ps over every clock
  pin, flip-flops and SRAM pins alike; at FF 383.2 ps and 59.0 ps. The top's registers lie from 494.4 to 546.8 ps
  at SS, the engines' flip-flops from 478.5 to 559.5 ps and the SRAM pins from 473.3 ps. The chip balances the four
  clusters to these.
* The trunk's nets along the spine carry double spacing on M6 and M7.
* Every data input of the engine's views carries a 200 ps transition limit, which the top's repair holds; the
  cluster's own port budgets are unchanged.
* The engine e18 is signed off (SIGNOFF PASS), and the cluster c20 with it, and flat timing across both levels
  passes in both modes at SS and FF (setup +20.4 ps and hold +33.6 ps at SS in ``func``, hold +4.3 ps at FF). The
  engine's utilization remains open (*Dieppe-ICE specification*, section Open items).

Outline
=======

The die is 686.448 x 348.3 um (239,090 um2, run c13), derived from the engine outline as *Dieppe-ICE
specification*, section Floorplan, describes. The core is inset by 1.08 um on every side. Four engines stand in R0
north of the spine and four in MX south of it, and the spine runs from y = 151.74 to 196.56 um.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Column
     - x (um)
     - Engines
     - Channel to the east
   * - 0
     - 6.048 to 165.888
     - N0, S0
     - 11.664 um
   * - 1
     - 177.552 to 337.392
     - N1, S1
     - 11.664 um
   * - 2
     - 349.056 to 508.896
     - N2, S2
     - 11.664 um
   * - 3
     - 520.56 to 680.4
     - N3, S3
     -

The engines occupy y = 6.48 to 149.04 um (south row) and 192.24 to 334.8 um (north row). Signals are routed on M1
to M7, and M8 and M9 carry the supply mesh over the whole die.

Pins
====

Every signal pin is on the die edge, on the nearest track of its layer, 0.2 um deep. The streams sit at the two ends
of the spine, with their handshake pins in the middle of the data bus. Everything else is on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 28 10 32 12 18

   * - Pins
     - Edge
     - Position (um)
     - Layers
     - Count
   * - ``in_data``, ``in_valid``, ``in_first``, ``in_ready``
     - west
     - y = 150.06 to 191.24, handshake at 170.46 to 170.80
     - M4, M6
     - 259
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_ready``
     - east
     - y = 150.06 to 191.24, handshake at 170.46 to 170.80
     - M4, M6
     - 259
   * - ``clk``
     - south
     - x = 343.21, the foot of the middle channel
     - M5
     - 1
   * - ``rst_n``, ``scan_en``
     - south
     - x = 341.24 and 342.20
     - M5
     - 2
   * - ``csr_clk``, ``csr_rst_n``
     - south
     - x = 344.22 and 345.23
     - M5
     - 2
   * - ``scan_in[16]``, ``scan_out[16]``
     - south
     - x = 346.24 and 347.24
     - M5
     - 2
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - south
     - x = 166.91 to 176.56, the foot of the west channel
     - M5, M7
     - 71
   * - ``scan_in`` and ``scan_out`` of chains 4c to 4c + 3
     - south
     - under engine S_c: x = 83.96 to 87.95, 255.47 to 259.47, 426.97 to 430.99, 598.48 to 602.45
     - M5, M7
     - 8 a column

The supply pins are the M9 straps, which run from south to north over the die. Each is 2 um wide. VDD has 27 of
them with centres at x = 18.58 + 25k um, and VSS has 28 at x = 6.08 + 25k um.

Power
=====

The top's grid is an M8 and M9 mesh over the whole die. It drops through M7 to the engines' M6 supply pins and to M5
and M6 straps over the spine and channels (*Dieppe-ICE specification*, section Power).

The IR analysis assumes a package with a VDD and a VSS bump every 50 um each way:

* VDD bumps stand in rows at y = 25, 75, ... 325 um and columns at x = 18.58 + 50k um, 98 in all.
* VSS bumps stand in rows at y = 50, 100, ... 300 um and columns at x = 6.08 + 50k um, 84 in all.
* Each bump sits on an M9 strap of its own net and is modeled as its 16 um pad, with three source points on the
  strap 6 um apart.

The bump map is generated from the cluster floorplan by ``make cluster-bumps``. A chip that puts the bumps on another
grid, or places the cluster at an offset or orientation that moves them relative to its straps, must run the IR
analysis again with its own map.

The static drop limit is 3% of the supply on each rail, counted from the bump pads to the cells. It is shared
between the two levels of the cluster, 2.5% for the top and 0.5% for each engine (*Dieppe-ICE specification*,
section Power), so none of it is left to the chip. The chip's package and grid must therefore deliver the nominal supply at the bump pads.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Rail
     - Top, limit 2.5% (c13)
     - Engine, limit 0.5% (e13)
     - Sum of both
     - Against 3%
   * - VDD
     - 1.87% (13.1 mV)
     - 0.29%
     - 2.16%
     - within
   * - VSS
     - 2.48% (17.4 mV)
     - 0.31%
     - 2.79%
     - within

The sum adds the worst spot of each level, which need not lie at the same place. The top's grid carries an M8 mesh
over the engine rows (runs c12i-a and c13); c11, without it, read 2.55% and 3.19%. The
cluster's power is 402.8 mW (run c11), 390.8 mW of it in the eight engines, whose own analysis gives 48.8 mW each
(run e11). These figures rest on the SRAM model (below).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - ``clk``
     - ``csr_clk``
   * - period, mode ``func``
     - 1.25 ns (800 MHz)
     - 10 ns (100 MHz)
   * - period, mode ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - insertion at SS, earliest to latest clock pin
     - 473.3 to 559.5 ps
     - 155.6 to 208.0 ps
   * - insertion at FF, earliest to latest clock pin
     - 324.1 to 383.2 ps
     - 89.5 to 137.2 ps
   * - skew at SS and FF
     - 86.2 ps and 59.0 ps
     - 52.4 ps and 47.7 ps

The insertion and skew figures are from flat timing of c20 with the e18 engines on extracted parasitics
(``scripts/flat_timing.sh``), over every clock pin of each clock, flip-flops and SRAM pins alike. ``clk`` and ``csr_clk`` are asynchronous to each other.

``clk`` enters at the middle of the south edge. A trunk rises up the middle channel to the centre of the spine and
forks there into a tree for the engines and a tree for the top's own registers. The four copies are the same
layout, so they present the same insertion, and the chip has to balance only its own wiring to each ``clk`` pin.

The specification limits the insertion from the ``clk`` pin to any flip-flop or SRAM clock pin to 600 ps, and the
other clusters are built to that figure. This cluster meets it with 559.5 ps at SS, inside engine n0, and the
trunk takes 228.5 to 229.2 ps to the engine taps on global routes against its budget of 230 ps. The SRAM clock pins
inside each engine lead the mean flip-flop by 29.8 to 36.2 ps on purpose and lie inside the skew above, which meets
its limit of 100 ps.

Port budgets
============

Every budget counts from the mean clock arrival at the port registers of its group, not from the clock pin. The
insertion is common to the source and the cluster, so it does not eat into the budget, provided the chip clocks
the source from the same balanced tree. The minimum delays are 0, and the flow clocks the port registers of each group
within 30 ps of their mean.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 14 16 14

   * - Pins
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``in_*``
     - ``clk``
     - 625 ps
     - 625 ps
     - BUFx4
     - 5 fF
   * - ``out_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - BUFx4
     - 5 fF
   * - ``csr_*``
     - ``csr_clk``
     - 4.5 ns
     - 4.5 ns
     - BUFx2
     - 5 fF
   * - ``scan_in``, ``scan_out`` 0 to 15
     - ``clk``
     - 625 ps
     - 625 ps
     - BUFx4
     - 5 fF
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``csr_clk``
     - 625 ps
     - 625 ps
     - BUFx4
     - 5 fF

The functional ports keep these budgets in mode ``shift``. The resets are not timed against a clock edge. Each is
bounded to 1.25 ns from its pin to the first stages of its synchronizer, with no hold check. ``scan_en`` is held by
case analysis in both modes (0 in ``func``, 1 in ``shift``), so no path from it is timed, and it must settle before
the next ``clk`` edge after a change. These budgets are the constraints of both sign-off modes (``cluster_func.sdc``
and ``cluster_shift.sdc``), and the cluster meets them in run c11 with the exceptions listed at the end.

Resets
======

``rst_n`` resets the core on ``clk`` and ``csr_rst_n`` the register port on ``csr_clk``. Both are active low and
asynchronous at the pin, and both edges of each pass a two-flip-flop synchronizer. Every other flip-flop resets
synchronously, so both clocks must run while a reset is held.

Each reset must be held low for at least 40 ns, and at least 4 ``csr_clk`` cycles and 32 ``clk`` cycles, alone or
together with the other.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the core. ``in_ready`` is low from the 2nd ``clk`` edge after ``rst_n`` falls and ``out_valid`` from
       the 3rd. Tiles in flight are dropped. The CSR values are kept, and the core reloads the bound from them after
       the reset. ``in_ready`` rises 51 to 62 edges after ``rst_n`` rises, depending on the phase of ``csr_clk``.
   * - ``csr_rst_n`` alone
     - Restores the register defaults (BOUND 1.0, STATUS 0, TILES 0) and then reloads the core with the default
       bound. ``csr_ack`` is low from the 2nd ``csr_clk`` edge after ``csr_rst_n`` falls. The core keeps running.
   * - both
     - Both of the above, with one reload after both have ended. When both are released together, ``in_ready``
       rises as after ``rst_n`` alone.

The behavior of every port during and after each reset is given in *Dieppe-ICE interface*, section Resets.

Scan and test mode
==================

Every flip-flop is a scan flip-flop except the four of the two reset synchronizers. ``scan_en`` is also the test
enable of every clock gate, so every gated clock runs while the chains shift. Test mode is mode ``shift``, with
``scan_en`` high and both clocks at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Chains
     - Clock
     - Flip-flops
     - Path
   * - 0 to 15
     - ``clk``
     - 4,935 to 4,938
     - chain i runs through chain i mod 4 of one engine of column i / 4, then the other engine, with the top's own
       ``clk`` flip-flops added
   * - 16
     - ``csr_clk``
     - 231
     - the register port's flip-flops

The flip-flops have only an inverted output, so each hop inverts, and a chain or segment with an odd count ends in
an inverter. A chain therefore passes its input unchanged to ``scan_out``, and alternate flip-flops hold inverted
bits. The scan shift simulation passes
every chain of both levels (runs e11 and c11). The project generates no test patterns, and the shift simulation
checks only that every chain shifts.

Flat timing in shift gives setup +734.2 ps at SS and hold +14.8 ps at SS, but hold -8.0 ps at FF on the path from
engine N3's ``scan_out`` into the SI pin of a top flip-flop (``east.buffer[4][61]``). A capture cycle with
``scan_en`` low is timed as mode ``func``, and a longer ``clk`` period only adds setup margin.

Clock-domain crossings
======================

``clk`` and ``csr_clk`` have no phase or frequency relation. Every crossing ends in a two-flip-flop synchronizer or
carries a value held by a four-phase handshake until the far side has taken it.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Crossing
     - Direction
     - Scheme
   * - bound transfer
     - ``csr_clk`` to ``clk``
     - request and acknowledge through synchronizers, the held 32-bit bound taken once the synchronized request is
       seen
   * - status events and tile count
     - ``clk`` to ``csr_clk``
     - request and acknowledge through synchronizers, the held event word taken when the request is seen and used
       only if it is still high two cycles later
   * - core reset seen by the register port
     - ``clk`` to ``csr_clk``
     - registered copy of the synchronized core reset through a synchronizer
   * - ``rst_n``, ``csr_rst_n``
     - pin to ``clk`` and ``csr_clk``
     - two-flip-flop reset synchronizers

Every path between the two clocks is bounded to 1.25 ns, one ``clk`` period, without clock latency, and has no hold
check. The sign-off crossing check of run c11 finds 147 crossing paths in mode ``func``, each under one of these
schemes. A BOUND write is acknowledged about 10 ``csr_clk`` cycles after its request (limit 64), and a status event
shows in STATUS within 200 ns (*Dieppe-ICE interface*, section Register port).

SRAM model
==========

Each engine holds 16 ``fakeregfile_128x64`` macros of the ASAP7 kit, and every figure that rests on them is an
estimate:

* The macro has a typical timing view only. It is used at every corner with a derate of 10% on its delays and
  checks. The engine's setup miss at SS and hold miss at FF lie on SRAM pins, and the SRAM clock lead is set against
  this view.
* Each macro is taken at 1.5 mW in the IR analysis, as the specification assumes. The power and IR figures above
  rest on this.
* The macro's layout is an empty stub, and LVS treats it as a black box from its LEF, so neither DRC nor LVS sees
  its inside.

A real macro with views for each corner would need the engine rebuilt and both levels signed off again.

Not signed off
==============

Both levels read SIGNOFF FAIL in release 1.0. The engine passes 24 checks (routing, DRC, LVS, setup, hold and IR
among them) and fails clocks (clock-pin slew), with electrical open. The cluster passes 23 (routing, DRC, LVS, setup,
slew and IR among them), fails clocks and levels (the engine's run), and has slack open; its IR and electrical
failures were pending rows that nothing failed under any more.

.. list-table::
   :header-rows: 1
   :widths: 30 40 18 12

   * - Item
     - Figure
     - Limit
     - Run
   * - engine slew
     - 20 pins over at SS (worst 423.2 ps), 8 at TT and FF
     - 320 ps
     - e13
   * - engine clock-pin slew, TT
     - 93.2 ps on 666 of 9,362 pins
     - 60 ps
     - e13
   * - engine utilization
     - 55.23%
     - 53.5 to 54.5%
     - e13
   * - engine insertion at SS, flow estimate
     - flip-flops 252.7 to 305.8 ps, extracted mean 267.6 ps
     - 250 ps mean, 280 ps latest
     - e13
   * - trunk insertion at SS, global routes
     - 249.8 to 250.9 ps
     - 230 ps
     - c13
   * - cluster hold, FF
     - -0.7 ps on 1 endpoint (a scan input)
     - met
     - c13
   * - cluster clock-pin slew, TT
     - 90.4 ps on 131 of 4,328 pins
     - 60 ps
     - c13
   * - flat setup, SS, ``func``
     - -79.4 ps (``scan_in[1]`` into engine N0's scan input)
     - met
     - c13, e13
   * - flat hold, FF, ``func`` and ``shift``
     - -9.8 ps and -1.4 ps (``out_ready`` to ``east.tile_done``)
     - met
     - c13, e13
   * - flat insertion, SS
     - 600.1 ps
     - 600 ps
     - c13, e13

Two deviations also show at the ports. A tile longer than one record continues in further records, which can
interleave with other tiles' records, so the requirement's contiguous tile record is not met as written (*Dieppe-ICE
specification*, section Open deviation). A record request reaches ``out_valid`` 10 ``clk`` edges after it is raised,
against 7 (*Dieppe-ICE interface*, section Result).
