===============================================================================
The BOUND acknowledge after a core reset, and the runs e18, c19 and c20
===============================================================================

After release 1.1 a BOUND write could be acknowledged before its own transfer to the core, and the next tile then
used the previous bound. We changed the register port (f3c2319), added a bench run that fails on the previous
RTL, and built both levels again with ``make signoff`` (engine e18, cluster c19). Flat timing now judges the clock
skew over every clock pin (d6a9b79), and c19 is the first layout read that way. c19 missed flat setup on a scan
input, and c20 is c19 with its ECO stage run again on a scan-input margin.

Cause
=====

The register port enters BOUND_WAIT on the edge at which it registers ``load``, and the bound crossing sees
``load`` one edge later. A transfer that completes on that edge raises ``loaded`` with ``load`` still low, and
BOUND_WAIT took the pulse at the next edge. Such a transfer carries an earlier value whenever the crossing still
counts an earlier write as waiting:

* a write accepted while the port sees the core in reset, which the port acknowledges at once while the crossing
  keeps it waiting for the reload;
* a write accepted on the last edge at which the port sees the reset, whose ``load`` reaches the crossing after
  the reset is seen to end and starts the reload as a carrying transfer;
* a write whose transfer a core reset withdrew, which the port acknowledges at once and the crossing keeps
  waiting.

The new write was then acknowledged at the 3rd ``csr_clk`` edge after its request, and the first tile after the
acknowledge used the older bound.

Fix
===

BOUND_WAIT ignores ``loaded`` in the cycle in which ``load`` is high, since a pulse in that cycle was decided
before the crossing saw the write. From the next edge the crossing has cleared ``carries_load``, and only a
transfer that starts after it saw ``load``, and so holds the new value, raises ``loaded`` again. The crossing
itself is unchanged: its ``loaded`` after the reload still reports that the newest value it had seen reached
the core, which no waiting write takes any more.

Bench run bound_ack
===================

``cluster_tb +test=bound_ack`` (50 trials, 81 us of simulated time):

* 30 trials put the first write at the 3rd to 7th ``csr_clk`` falling edge after ``rst_n`` falls (a 40 ns core
  reset, started at eight ``clk`` phases of ``csr_clk``) and the second 0 to 5 cycles after the first handshake
  ends, across the reload.
* 20 trials cut the first write by a core reset 2 or 4 cycles after its request and request the second 0 to 18
  ``clk`` cycles after ``in_ready`` rises.
* Each trial checks that the second write is not acknowledged before the 8th edge after its request when the
  port sees the core running (the port's two edges, the core's 31 ``clk`` cycles and the acknowledge
  synchronizer), and that the first tile accepted after the acknowledge carries the second value in its
  parameter word.

=============================  ===========================================  ==========================
RTL                            bound_ack, seeds 1 to 4                       other runs
=============================  ===========================================  ==========================
before (0e761d4)               BENCH FAIL, 24 failures in 12 trials, every   pass
                               failing write acknowledged at the 3rd edge
after (f3c2319)                BENCH PASS                                    pass
=============================  ===========================================  ==========================

The failing trials: first write at the 3rd, 4th and 5th edge with the second 3 to 5 cycles later, and both cut
positions with the second 2 to 8 ``clk`` cycles after ``in_ready``. ``signoff run --only
lock,design,bench,coverage,mutants`` on the new RTL (four threads): bench 16 of 16, lines and branches 100%,
mutants pass with the two survivors listed in the README; the draw now includes the new condition (``'!load'
stuck at 0``, caught by ``lowratio``). The twelve runs take 33.3 s of simulation together, bound_ack 9.3 s.

Skew over every clock pin
=========================

``scripts/clock_report.tcl`` took insertion over every clock pin but judged and reported skew over the
flip-flops alone. It now judges both over every pin of each clock, flip-flops and SRAM pins alike. On c18 with
e17 that reads 84.7 ps at SS, against 79.5 ps over the flip-flops.

Runs e18 and c19
================

The engine was built by ``make engine-final engine-abstract NUM_CORES=8`` in a clone of 0e761d4 at /var/cache on
a new machine (15 cores, 47 GB) with the build folder a link to an empty folder there, from 13:02. At 14:42 the
clone was moved to e5b1199 and ``SIGNOFF_CORES=8 FLOW_CORES=8 ENGINE_SIGNOFF_CORES=4 make signoff`` ran in it.
The engine's stages were kept by their stamps, since no engine input differs between the two commits, and the
cluster was built from synthesis on the changed RTL. This machine ran the flow about twice as fast as release
1.1's.

==========================  ==============  ==============================================================
step                        time            result
==========================  ==============  ==============================================================
engine to tree              11 m            13:02 to 13:13
engine global route         24 m            repair on the global routes' parasitics, no overflow
engine detailed route       24 m            0 violations
engine ECO                  34 m            input setup -27.8 ps at SS, hold +2.0 ps at FF, 98 and 30 slew
                                            pins, as e17; the changed nets' routing stopped on DRT-1231
                                            and the whole design was routed again (23.7 m)
engine final, views         3 + 3 m         14:41
engine ``signoff run``      4 threads       SIGNOFF PASS, 28 checks, beside the cluster's build
cluster to tree             10 m            14:48 to 14:58, synthesis 23,605 cells
cluster global route        21 m            repair from setup -165.0 ps, hold +1.0 ps, 250 slew pins to
                                            +31.2 ps, +3.7 ps, 3 pins in two rounds; no overflow
cluster detailed route      31 m            0 violations, 536,081 um of wire
cluster ECO                 25 m            input setup -0.1 ps at SS, hold -8.8 ps at FF, 1 and 14 slew
                                            pins; 4 Vt swaps, 8 drivers sized, 8 wire splits, 55 hold
                                            buffers, 132 nets routed alone with 0 violations; output
                                            setup +7.6 ps at SS, hold +4.1 ps at FF, no slew violation
cluster final, GDS          5 m             16:20
cluster ``signoff run``     50 m            8 threads, DRC 2,988 s; SIGNOFF PASS, 29 checks
scan shift                  311 s           every chain passes
flat timing                 970 s           FLAT TIMING FAIL: setup -6.8 ps at SS in func
clock and hold report       880 s           written
shares                      5 s             SHARES FAIL on utilization (55.39%)
latency, reset simulation   23 s, 4 s       pass
==========================  ==============  ==============================================================

``make signoff`` ended at 17:09 with ``10 passed, 2 failed`` (flat-timing, shares).

* Engine e18: every figure equals e17's. SIGNOFF PASS, 28 checks; setup +49.0 ps at SS, hold +4.3 ps at FF,
  50.6 mW (an estimate: the SRAM model).
* Cluster c19 with e18: SIGNOFF PASS, 29 checks (lock compared). Setup +7.1 ps at SS, on scan_in[10] into engine
  n2's scan input; hold +4.1 ps at FF; IR VDD 1.87%, VSS 2.48%; 417.8 mW at TT (an estimate); 23,666 timed
  endpoints, 18 exceptions covering 300 endpoints. Mutant survivors as before.
* Flat timing (c19 with e18):

  ======  =====  ========  ========  =========  =====================================
  corner  mode   setup ps  hold ps   insertion  skew over every clock pin (flip-flops)
  ======  =====  ========  ========  =========  =====================================
  SS      func   -6.8      +33.6     559.5      86.2 (81.0); csr_clk 52.4
  SS      shift  +794.3    +33.6     n/a        n/a
  FF      func   +197.5    +4.3      383.2      59.0 (59.0); csr_clk 47.7
  FF      shift  +1024.9   +4.3      n/a        n/a
  ======  =====  ========  ========  =========  =====================================

* Shares: hold buffers 5.44% of the engine's standard-cell area, 6.60% of the top's, 5.52% flat; SLVT 13.00%,
  5.23% and 12.45% of cells; channels 11.664 um; 429,358 cells flat; engine utilization 55.39% (SHARES FAIL).

The flat setup miss
===================

Flat timing missed setup by 6.8 ps at SS in func on ``scan_in[10]`` into the first scan flip-flop of one of
engine n2's chains, a path that the cluster alone passed with +7.1 ps::

    cluster alone   1.5373  engine_n2.partition/scan_in[2] arrival     0.1382  library setup time (view)
    flat          1640.35   ...stored[37]$_DFF_P_/SI arrival          -6.80    slack (VIOLATED)

The top drives the port's net through five repeaters, 355 ps from the port to the engine's first cell. The view lets the data arrive 138.2 ps after the
clock at the engine's pin; in flat timing the capture flip-flop, behind a clone of a record-slot clock gate,
allows 115.6 ps. The view's single setup value is taken without the 5% on-chip variation inside the engine and
with an ideal clock edge at the pin, so it gives about 23 ps too much on this input, of which the flat reference
returns 9.3 ps (514.6 ps against the cluster's 523.9 ps).

The cluster's ECO stage now times the scan inputs 25 ps inside their budget (flow/cluster/eco_reference.tcl,
a8385e6); sign-off keeps the budget.

Run c20
=======

c20 is c19 through detailed routing, with the ECO stage, final and GDS run again on a8385e6 by ``make
cluster-final NUM_CORES=8`` in a second clone whose build folder was copied from c19's. Only the ECO stage's
inputs had changed, so every earlier stage was kept by its stamp.

* ECO: input setup -25.1 ps at SS with the margin (scan_in paths), hold -8.8 ps at FF, 1 and 14 slew pins; 9 Vt
  swaps for setup and 2 for slew, 8 drivers sized, 8 wire splits, 55 hold buffers; the 132 changed nets routed
  alone in 21 minutes with 0 violations; output setup +9.3 ps at SS with the margin, hold +4.1 ps at FF, no slew
  violation.
* Flat timing (c20 with e18): FLAT TIMING PASS.

  ======  =====  ========  ========  =========  =====================================
  corner  mode   setup ps  hold ps   insertion  skew over every clock pin (flip-flops)
  ======  =====  ========  ========  =========  =====================================
  SS      func   +20.4     +33.6     559.5      86.2 (81.0); csr_clk 52.4
  SS      shift  +794.3    +33.6     n/a        n/a
  FF      func   +207.3    +4.3      383.2      59.0 (59.0); csr_clk 47.7
  FF      shift  +1024.9   +4.3      n/a        n/a
  ======  =====  ========  ========  =========  =====================================

  The worst setup path at SS is still ``scan_in[10]`` into engine n2, now +20.4 ps.
* Sign-off (``signoff run signoff/cluster.toml -j 8 --record``, 17:36 to 18:30, with e18's report beside it):
  SIGNOFF PASS, 29 checks (lock compared). Setup +33.8 ps at SS on ``scan_in[5]`` into engine n1's scan input,
  hold +4.1 ps at FF; IR VDD 1.87%, VSS 2.48%; 417.8 mW at TT (an estimate); DRC 3,163 s. runs/signoff.csv holds
  its figures and e18's.
* Scan shift: every chain passes. Clock and hold report: runs/clock_hold_report.txt. Shares: hold buffers 5.44%,
  6.60% and 5.52%; SLVT 13.00%, 5.24% and 12.45%; channels 11.664 um; 429,358 cells flat; utilization 55.39%
  (SHARES FAIL).
* Pictures: the engine's are byte-identical to release 1.1's; the cluster's (runs/cluster_route.png,
  runs/cluster_clock.png) are c20's.

The skew check on a bad input
=============================

Flat timing at SS in func was run on c19 with e18 from run-time copies of the scripts, with the second delay
stage of each engine's SRAM clock branch (``sram_clock_delay_1``) given a delay of 1 ps by
``set_assigned_delay``, so that the SRAM pins come one stage (about 21 ps) earlier. Both runs also missed setup
(-7.5 ps), as c19 did:

=========================  ========================  =========================
clock report               clk skew, flip-flops      clk skew, every clock pin
=========================  ========================  =========================
before d6a9b79             81.0 ps, CLOCK PASS       not judged
d6a9b79                    81.0 ps                   107.9 ps, CLOCK FAIL
=========================  ========================  =========================

Hand-off views (h06)
====================

``make handoff NUM_CORES=8 ENGINE_RUN=e18 CLUSTER_RUN=c20 HANDOFF_RUN=h06`` ran in the c20 clone at a8385e6, 18:16
to 18:23, beside the cluster's sign-off run. Every stage was kept by its stamp. It wrote the 24 views of both levels
and build/handoff/MANIFEST.json, which names commit a8385e6 with a clean tree and the runs e18, c20 and h06. The
views are not committed.

Open
====

* The engine's utilization (55.39%, SHARES FAIL) and its own insertion budgets stand in signoff/pending, each
  after three attempts; the limits across both levels hold.
* ``signoff run --release`` is not run: the shares check fails on utilization whatever the sign-off verdicts are.
* c20 has not been built from an empty folder by ``make signoff`` in one run: its stages through detailed routing
  are c19's, which ``make signoff`` of e5b1199 built, and the stages after them were run by ``make cluster-final``
  on a8385e6, whose only change is to the ECO stage's inputs.
* The engine's ECO routing stopped on DRT-1231 and fell back to the whole design, as in e16 and e17.
