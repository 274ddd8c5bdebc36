=======================================
Cluster through placement (c01 to c04)
=======================================

The cluster was synthesized with the engine as a black box and placed on the designed floorplan: eight engine
outlines in two rows, N0 to N3 in R0 and S0 to S3 in MX, 11.968 um channels (the column pitch of 139.968 um is on the
0.432 um site and track grid) and a 44.48 um spine. The die follows from the engine outline of 128 x 167.2 um and is
560.0 x 391.8 um (``make cluster-place``, report in build/cluster/place_report.txt).

c01 used a placeholder engine view whose scan path ran combinationally from ``scan_in`` to ``scan_out``, and the
worst path went through it::

    setup WNS    -67.7 ps
    setup TNS   -271.0 ps

With the views of the placed engine (c02) that path is gone and setup is met. Fences for the station and merger
registers (c03) keep each station over its column, at a cost of about 47 ps and some wirelength. The engine views
were then written without the pre-tree ``max_clock_tree_path`` of about 3.3 ns, which hid every path from the engine
outputs into the top (arrivals of -3168 ps), and the RTL of that day was used (c04)::

    Timing at the slow corner (placement parasitics, ideal clocks)
      setup WNS    168.6 ps
      setup TNS      0.0 ps
      hold WNS at FF      9.7 ps (before the clock tree)

The worst path runs from ``out_ready`` (500 ps budget) to the enables of the merger buffer, with a fanout of 58.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - c01
     - -67.7
     - -271
     - 0
   * - c02
     - +146.4
     - 0
     - 0
   * - c03
     - +99.2
     - 0
     - 0
   * - c04
     - +168.6
     - 0
     - 0

Global routing shows no overflow. The busiest cut of the spine lies at x = 420 um, just west of the last station,
with 582 nets against 1,235, 926 and 695 tracks on M2, M4 and M6.

Not checked here: the clock tree, hold after the tree, routing, IR drop and the scan shift simulation. The die is
about 1.43 times as wide as tall, not about twice, because the engine grew from the 116 um trial height. The engine
views were the project's trial views, not yet the output of ``make engine-abstract``, and the engine outline in the
engine's own run is 128 x 178 um, so the die must be derived again from the final engine outline.
