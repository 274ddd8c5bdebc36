=======================================
Engine through placement (e01 to e03)
=======================================

The engine was synthesized at the slow corner with the Vt mix of LVT, RVT and SLVT, its flip-flops swapped to
SDFHx1 and stitched into four chains after global placement, and placed on its designed floorplan: sixteen SRAMs in
two rows along the north edge as facing pairs (MY then R0) with a pin channel between the two of each pair, and the
ports with their registers along the south edge (``make engine-place``, four threads, report in
build/engine/reports/place_summary.rpt).

e01 used an outline of 128 x 167.2 um. Setup was met, but global routing overflowed at the mouths of the pin
channels, where about 590 nets of four SRAMs leave each channel::

    Standard cells: 44485 (scan flip-flops 9362)
    Utilization: 54.8%
    Setup at slow: WNS 51.5 ps, TNS 0.0 ps
    Total          2257522        753346           33.37%             7 /  6 / 480

For e02 the outline grew to 128 x 178 um, and placement blockages at half density were put over the channels and
their mouths with ``create_blockage -max_density 50 -soft``. That command makes a hard blockage whenever it is given
a density, and detailed placement then treated the channels as full: legalization ran for over ten minutes after
``DPL-0005`` and was stopped.

In e03 the same blockages are made soft in odb (``dbBlockage_create``, ``setSoft``, ``setMaxDensity``), so global
placement keeps the channels at half density and detailed placement may still use them::

    Standard cells: 43790 (scan flip-flops 9362)
    Utilization: 51.0%
    Vt share of cells: LVT 38.2%, RVT 51.9%, SLVT 9.9%
    Setup at slow: WNS 70.8 ps, TNS 0.0 ps
    Hold WNS over both corners: -19.0 ps
    Total          2436868        760478           31.21%             1 /  2 / 11

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells
     - Utilization
     - WNS at SS (ps)
     - Hold (ps)
     - GRT overflow
   * - e01
     - 128 x 167.2
     - 44,485
     - 54.8%
     - +51.5
     - -18.9
     - 480
   * - e02
     - 128 x 178
     - stopped in legalization
     -
     -
     -
     -
   * - e03
     - 128 x 178
     - 43,790
     - 51.0%
     - +70.8
     - -19.0
     - 11

The worst setup paths run from the fill port registers (``beat_valid``, ``beat_first``) to the SRAM write data pins
across the height of the engine. Hold is read before the clock tree and with ideal clocks, so its figure only shows
that hold repair will be needed at the SRAM inputs (50 ps of hold at every pin).

Open: the overflow of 11 at the channel mouths, the utilization of 51.0% against 54% (the outline is set for the
clock tree and hold buffers still to come), and the outline that the cluster must be derived from again.
