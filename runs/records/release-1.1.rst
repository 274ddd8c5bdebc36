======================================================================
Release 1.1: make signoff of 9867fc7 from an empty build folder
======================================================================

Release 1.1 is to be the closure's result (engine e16, cluster c17) built again from nothing: ``make signoff`` on a
clean clone of 9867fc7 with an empty build folder, the engine as run e17 and the cluster as run c18. This record
is written while the run goes on; it says how far the run has come and what it has read so far. The design is not
signed off as a whole (the utilization and the engine's own clock budgets stay open, see the README).

How the run went so far
=======================

The run started at 18:47 on a new machine (15 cores, 47 GB), in a clone at /var/cache with its build folder a link
to an empty folder there, by ``SIGNOFF_CORES=8 FLOW_CORES=8 ENGINE_SIGNOFF_CORES=4 make signoff``. Its stages took
about twice as long as release 1.0's: the engine reached its GDS and views in 210 minutes against about 100 in
release 1.0. A CI run on a clean clone of the same commit went beside the
engine's build for its first 23 minutes (12 passed, 1,357 s).

==========================  ==============  ===========================================================================
step                        time            result
==========================  ==============  ===========================================================================
latency, reset simulation   55 s, 7 s       pass, beside the engine's build
engine synthesis to tree    25 m            18:47 to 19:12
engine global route         50 m            two repair rounds on the global routes' parasitics, no overflow
engine detailed route       55 m            0 violations
engine ECO                  69 m            the changed nets' routing stopped on DRT-1231; whole design again in 42.5 m
engine final, GDS, views    4 + 7 m         views one corner a session, from the flow SDC without its drivers
engine ``signoff run``      31 m            4 threads, beside the cluster's build; SIGNOFF PASS
cluster to tree             24 m            22:17 to 22:41, on the views of e17
cluster global route        31 m            23:12; two repair rounds, trunk balance on global routes, no overflow
cluster detailed route      not ended       from 23:12; in its third iteration (1,697 violations after the second) at 00:17
==========================  ==============  ===========================================================================

The stage stamps hold the content of each stage's inputs, the tool versions and the thread count, so the run goes
on from the first stage that has not ended when ``make signoff`` is started again in the same clone; the own checks
and the cluster's sign-off run then follow as in one invocation.

Engine (e17)
============

Every figure that the engine's flow and sign-off report equals e16's, from the same stages run from synthesis:

* ECO input on the flow's extraction: setup -27.8 ps at SS, hold +2.0 ps at FF, 98 slew pins at SS and 30 at FF.
  Vt swaps (2 for setup, 51 for slew), 50 drivers sized up, 37 wire splits, 167 nets to route again. Their routing
  stopped on DRT-1231 at the scan-enable pin of
  ``rice_coder.records.SLOT[0].WORD[16].stored[57]$_DFF_P_``, a net that the ECO had not touched; the stage then
  destroyed the wires of all 47,956 routed signal nets, kept the clock nets and routed again: 0 violations.
* ECO output: setup +49.0 ps at SS, hold +4.3 ps at FF (+20.2 ps at SS), no slew pin at SS or FF.
* The slow view's session wrote a mean flip-flop latency of 262.4 ps, as e16's did. The fast view's largest
  clock-to-output is 349.0 ps against 639.8 ps in the slow view (typical 446.9 ps), so each view carries its own
  corner's delays.
* Sign-off (``signoff run signoff/engine.toml -j 4 --record``)::

      PASS  electrical   13 of 13 items passed
      PASS  slack        36 of 36 items passed
      PASS  routing      6 of 6 items passed
      PASS  ir           2 of 2 items passed    (VDD 0.384%, VSS 0.302%)
      PASS  clocks       10 of 10 items passed  (skew 71.7 ps, clock slew 53.2 ps)
      PASS  lvs          7 of 7 items passed
      PASS  drc          3 of 3 items passed    (1,764 s)
      PASS  mutants      2 of 2 items passed
      N/A   lock         (the locked limits were not beside the clone)
      SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Setup +49.0 ps, hold +4.3 ps, power 50.6 mW (an estimate, from the SRAM model), 40,306 cells from synthesis,
  wire 560.8 mm. The lock check had nothing to compare in the clone's folder, where the locked limits are not
  beside it. Run alone on the same clone with the locked limits placed beside it
  (``signoff run signoff/engine.toml --only lock``), it passed, 2 of 2 items; before the cluster's sign-off run the
  limits were placed beside the clone, so that its run compares them.

Cluster (c18)
=============

The cluster built from synthesis on the views of e17, which have the same content as e16's. Through global routing
its figures equal c16's, which c17 kept up to its ECO:

* Global-route repair at SS: from setup -252.0 ps, hold +4.7 ps and 149 slew pins to +7.7 ps, +9.2 ps and 5 pins
  after the first round, and +17.3 ps, +6.1 ps and 2 pins after the second.
* Trunk balance on the global routes: engine taps 228.4 to 229.2 ps; the top's registers by tap (columns 0 to 3,
  west, east) 505.7, 515.8, 502.6, 510.4, 501.4 and 503.3 ps against the target of 510.2 ps after three rounds.
  Global routing ends with no overflow (589,908 um of wire).

Detailed routing had not ended when this record was written; the stage writes its stamp only at its end, so a stop
before then loses it and the next invocation starts the cluster again from detailed routing.

Open
====

* The cluster's build, its sign-off run and the own checks on this build (scan shift, flat timing, the clock and
  hold report, the shares) have not ended yet; their figures stand as e16 and c17 gave them in the README until
  this run's replace them.
* ``signoff run --release`` is not run: the shares check fails on utilization (55.39% on e16) whatever the
  sign-off verdicts are.
