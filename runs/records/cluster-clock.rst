============================================
Cluster clock trunk and routing (c05 to c07)
============================================

The cluster die follows from the engine's LEF: with the 159.84 x 142.56 um engine it is 686.4 x 341.3 um, 2.01
times as wide as tall, with 11.664 um channels and a 43.2 um spine (``make cluster-place``).

Stock tree (c05)
================

A trial on the placed engine's views, with the engine clock pins left to a trunk of their own and the stock builder
for the top's registers, clocked those registers from 304 to 523 ps after the pin. The west port's registers were
the latest, 482 ps, behind a chain of wire buffers from the mid-south root::

     1   13.7   19.9   48.2 1503.9 ^ wire13595/Y (BUFx12f_ASAP7_75t_SL)
     5   35.0   17.8   31.5 1535.3 ^ wire13594/Y (BUFx16f_ASAP7_75t_SL)
     9   44.8   40.2   73.5 1608.9 ^ wire13592/Y (BUFx16f_ASAP7_75t_SL)
    80   45.2   47.6   75.6 1684.5 ^ clkbuf_leaf_6_clk/Y (BUFx16f_ASAP7_75t_SL)
                57.3   10.6 1695.1 ^ west.beat_data[71]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The placed engine's views are not fit for timing: before its tree the engine's clock pin loads 988 fF and its view
puts 3.3 ns on the clock path. Later trials read views of the engine after its tree.

Designed trunk (c06 and c07)
============================

The trunk now rises from the pin to the spine and forks into balanced trees for the engines and for the top's
registers (``flow/cluster/trunk.tcl``), and ``flow/cluster/balance.tcl`` sets the register taps after the tree.
In c06 the input port's registers hung on the westernmost column's tap, about 76 um away, and hold repair after the
tree stopped at its buffer limit on their data inputs (``west.beat_data[*]/D`` at -90 ps, ``RSZ-0060``). In c07 the
input port and the merger have register taps of their own::

    Engine taps, round 1: 276.2 274.3 274.2 273.7 ps
    Trunk round 5: engine taps 273.7 to 276.2 ps, registers by tap (columns 0 to 3, west, east)
      574.3 565.2 579.3 568.3 564.2 577.7 ps, target 575.0 ps
    [INFO RSZ-0046] Found 5779 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7704 hold buffers.

The trunk to the engine taps takes 274 to 276 ps at SS, over its 250 ps budget. The 7,704 hold buffers are 12.6%
of the top's standard-cell area, over the 10% limit; the first endpoints were scan inputs of the input port. Their
cause is not yet read out path by path.

Global route
============

Repair on global-route parasitics in c07 worked for over 15 minutes on 3,976 setup endpoints at -464 ps. The worst
path ends at an engine's ``scan_en`` pin: the flow SDC leaves ``scan_en`` free and gives it the scan ports' 625 ps
input delay against the 1.25 ns clock, while the engine's view asks 261 ps of setup at that pin for its 9,362 scan
enables. Sign-off holds ``scan_en`` by case analysis in ``func`` and times it at 10 ns in ``shift``, so this is a flow
constraint that is too tight, not a miss; its maximum input delay should be 0 in the flow SDC. The run was stopped,
and global routing now keeps the tree stage's repair (``SKIP_INCREMENTAL_REPAIR``). It converged after 17 extra
iterations, with a vertical overflow of one track over the engines on the way (M7 is the only vertical layer there
besides the power straps).

Routing and GDS
===============

Detailed routing ended with no violation after 89 minutes (11,312 violations after the first pass, 1,498, 1,247, 36,
1 and then 0). The first GDS merge stopped, because the cluster's settings did not name the engine's GDS::

    [ERROR] LEF Cell 'engine' has no matching GDS/OAS cell. Cell will be empty.

With ``ADDITIONAL_GDS`` naming the routed engine, the merge wrote the GDS. ``scripts/shares.tcl`` on the routed
levels gives the top 12.6% of hold buffers and 4.9% SLVT, the engine 3.0% and 13.1%, and every channel 11.664 um.

Flat timing (``scripts/flat_timing.sh``, func at SS and FF) stopped on its own check in both corners::

    wire15499/Y
    Error: flat_timing.tcl, 93 1 drivers have no parasitics

``wire15499`` is a repeater that the tree builder put on the trunk. Its output net holds only the driver, so the cell
drives nothing. The delay stages of ``balance.tcl`` move loads between trunk nets, which is the likely cause; this is
not yet confirmed.

The scan shift simulation passed on the routed netlists: 16 ``clk`` chains of 4,935 to 4,938 flip-flops and the
``csr_clk`` chain of 231 (``tests/scan/run.sh --level cluster``).

The cluster's sign-off run was started when the GDS was written and stopped with the session. What it had judged::

    PASS  lock, size, design, structure, placement, grid, parasitics, corners, coverage
    FAIL  electrical   fail slew/func/SS: 191 pins over; worst wire3111/A 0.8545 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.075403 ns, scan_in[14] to engine_n3.partition/scan_in[2]; 168 of 11524 endpoints miss
                       fail hold/func/FF: -0.02697 ns, station_3.station.column_data[56]$_SDFF_PN0_/QN to east.arrival_data_q[248]$_SDFF_PN0_/D
    FAIL  crossings    fail unlisted/func: 147 crossings with no [[crossing]] entry
    FAIL  macros       fail lef/engine: 12 differences from the LEF that the layout was made with

Not done in this pass: the dead repeater and the flow SDC's ``scan_en`` delay are not corrected, the cluster's
configuration has no ``[[crossing]]`` entries yet, the cluster was not rebuilt on the routed engine's views, and flat
timing has no figures.
