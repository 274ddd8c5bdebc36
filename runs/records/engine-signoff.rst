=================================
Engine sign-off, first full pass
=================================

Run e06 was routed to GDS (``make engine-final``, eight threads): 45,180 cells, no router violation after 50 minutes
of detailed routing, and the views written from the routed database and its SPEF, one corner a session
(``make engine-abstract``). ``signoff run signoff/engine.toml`` then ran every check. Its verdict::

    SIGNOFF FAIL engine (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 405 pins over; worst place8377/A 0.6422 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.076866 ns, read_issue.s2_tag[0]$_SDFF_PN0_/QN to read_crossbar.s3_sample[18]$_SDFF_PN0_/D; 8 of 21202 endpoints miss
            fail hold/func/FF: -0.031924 ns, rice_coder.ENTRY[61].value[0]$_DFF_P_/QN to rice_coder.fetch_value[0]$_SDFFE_PN0P_/D; 51 of 21202 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 159.25 ps (at most 60), rice_coder.read_pointer[1]$_SDFFE_PN0P_/CLK; 765 of 9362 pins over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.888 % (at most 0.5), 6.22 mV at clkbuf_leaf_6_pipe_clk (50.598, 135)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 48 of the die's 240 windows; --seed draws others

The record check had no row yet in runs/signoff.csv. A second run with ``--record``, with the misses on
signoff/pending, gave the same figures and wrote it::

    SIGNOFF OPEN engine (not signed off): 24 passed; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - e06
   * - setup slack at SS, FF (func)
     - -76.9 ps, +339.7 ps
   * - hold slack at SS, TT, FF
     - -3.6, -19.2, -31.9 ps
   * - clock latency, skew, port skew
     - 313.8, 92.0, 59.3 ps
   * - power at TT on the workload
     - 48.4 mW (SRAMs 37.0 mW, an estimate)
   * - static IR drop
     - VSS 0.888%, VDD within 0.5%
   * - utilization, hold-buffer share, SLVT share
     - 54.1%, 3.0%, 13.1% (``scripts/shares.tcl``)
   * - scan shift
     - four chains of 2,340 and 2,341 flip-flops pass (``tests/scan/run.sh --level engine``)

Passed as well: lock, placement, size, design, structure, grid, parasitics, corners, lvs (traced; ASAP7 has no
LVS deck), equivalence, crossings, bench, exceptions, constrained, sdc, macros, rtl, power, gate simulation,
routing, coverage, mutants and goals.

Cause and next step. Global routing ran without its repair step (its incremental route after repair did not end in
run e06), so nothing repaired slew, setup or hold on routing parasitics after the tree. The clock-pin slew points at
the leaf clusters of up to 80 sinks within 100 um. The VSS drop is not read out yet. The next run is a scripted ECO on
the routed database (repair_design, then setup and hold repair on the sign-off SPEF) with smaller leaf clusters.

During this session a ``make engine-abstract`` at four threads, against the eight of run e06, started the engine
again from synthesis, because the thread count is a stage input. It was stopped during placement. Synthesis and the
floorplan of the build folder are therefore the four-thread ones; the routed database, netlist, SPEF and GDS are
those of run e06, and equivalence passed between the synthesized netlist and the RTL.
