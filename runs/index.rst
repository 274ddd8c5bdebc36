====
Runs
====

Each row is a run that decided something. Timing is setup at the SS corner with placement parasitics and ideal
clocks, hold at FF before the clock tree, and overflow is that of global routing. DRC is not run before routing.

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

Records:

- `records/first-synthesis.rst`: cell counts of both levels and the choice of ``ENGINES``
- `records/engine-place.rst`: the engine through placement
- `records/cluster-place.rst`: the cluster through placement
