========================
Dieppe-ICE design review
========================

The plan was reviewed before design work by working concrete cases through it, and each row below is a fault that
such a case showed, with its fix and the test or run that covers it. Rows 1 to 12 come from the first review, rows
13 to 18 from the second, rows 19 and 20 from the first placement of both levels, and rows 23 to 27 from the review
of the redesigned clock distribution. A row is closed only once
every test or run it names has passed. The status column gives the runs that passed or the reason the row is
still open.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 27 24 14

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - At a bound of 1.0 the plan had E = 256 and W = 512. The samples 0.9990234375 and 1.0009765625 both convert
       to 256, a prediction of 0 gives a tie, and one of them decodes 1.00098 away. A bound that is not a whole
       number of steps also made W fractional.
     - high
     - Quantize to E = floor(B / 2^s - 1/2) with the odd width W = 2E + 1, so that no residual ties and conversion
       plus quantization stay within the bound.
     - ``engine_tb +test=vectors`` (the tie and edge-value cases), and the bound check of every decoded sample in
       every bench run
     - passed (``engine_tb +test=vectors``)
   * - 2
     - At k = 0 the code 16 is sixteen ones and a zero, the same bits as an escape whose value starts with 0. A block
       of 31 zeros and one q = 20 escaped with x after p + 20W was written back would let later predictions drift
       past the bound.
     - high
     - Unary parts 0 to 15 only. The escape is 16 ones, a kind bit, then the 32-bit code or the outlier value.
       Outliers are decided at reconstruction, independent of k.
     - ``engine_tb +test=vectors`` (the k = 0 code 16, outlier and all-escape cases), and the bench decoder on every
       run
     - passed (``engine_tb +test=vectors``)
   * - 3
     - A core reset alone returned the core to its reset bound while BOUND still read 1e-3. A BOUND write during a
       core reset was never acknowledged. A tile dealt during the divide got the new W with the old reciprocal. A
       write at beat 100 changed the step within a tile.
     - high
     - The register copy of the bound is the only architectural one. The core's shadow set is reloaded after every
       write, after a core reset and after a CSR reset. Writes during a core reset are acknowledged at once.
       ``in_ready`` stays low until a valid set exists. A tile takes its set at its first beat and keeps it.
     - ``cluster_tb`` runs ``+test=core_reset``, ``+test=csr_reset`` and ``+test=both_resets`` (minimum length,
       mid-traffic, every cycle of a crossing, random start state, an access in the first cycle after the reset),
       ``+test=csr`` (BOUND written at every one of the 256 beat positions) and ``+test=bound_ack`` (a write after
       the reload that follows a write acknowledged at once)
     - passed (``core_reset``, ``csr``, ``csr_reset``, ``both_resets``, ``bound_ack``). ``core_reset`` first failed, because a reload
       started during the core reset carried the bound from before a write acknowledged in the reset.
   * - 4
     - A core reset at beat 100, with the source carrying on, made the cluster take beat 100 as beat 0 and split
       every later tile. ``in_ready`` from a synchronously reset register also took one beat at the first reset edge.
     - medium
     - ``in_first`` marks each tile's first beat. After a reset the dealer discards beats until ``in_first``, and
       broken framing sets a sticky status bit. ``in_ready`` is gated by the synchronized reset.
     - ``cluster_tb +test=core_reset`` (reset at several beat positions), ``cluster_tb +test=framing``
     - passed (``core_reset``, ``framing``)
   * - 5
     - Two engines compressing at once cannot both send whole length-headed tile records. The length is known only
       at a tile's end, the 16 banks hold exactly the two tile buffers and the top has no SRAM.
     - high
     - None within the stated memories. Records are length-headed and carry the tile number and record index, and a
       tile longer than one record continues in further records. The specification and the README list the
       requirement as not met.
     - the reassembly of tiles from interleaved records in ``cluster_tb +test=workload``, and the README's open
       items
     - open deviation. Reassembly passed (``cluster_tb +test=workload``).
   * - 6
     - At 8 bits a sample a tile is about 263 payload words and 9 headers. With a 5-cycle grant round trip per record
       this takes 317 link cycles against 293 for 7 samples a cycle, which gives 6.46. The plan's limit of 9 bits a
       sample left out overheads.
     - medium
     - The next grant is issued before the current record ends, so records leave back to back. The limit is
       restated with headers, k fields, anchors and padding as 8.5 bits a sample.
     - ``cluster_tb +test=workload`` (7.568 samples a cycle at 2.8 bits a sample), ``cluster_tb +test=lowratio``
       (4.15 samples a cycle at 15 bits a sample, 0.977 link words a cycle)
     - passed (``cluster_tb +test=workload``, ``cluster_tb +test=lowratio``)
   * - 7
     - The SRAMs alone draw 1.6 W/mm2 over an engine and 2.8 W/mm2 over the macro bands. With one source point a
       bump at 50 um the top's drop was estimated at 2.7%, above its planned 2.25% share before any logic power.
     - high
     - Split 0.5% engine and 2.5% top. Each bump is modeled as its pad footprint on the M9 straps, M8 and M9 are
       widened over the macro bands, and the drop is read over the bands.
     - ``signoff run`` ir at both levels with the stated sources, and the split checked again after the first run
       with logic power
     - open: waits for the clock tree and routing milestone
   * - 8
     - Word 0 of a beat waited three cycles in a packer, so the engine-to-east-port path took 7 cycles with no
       margin, 8 if counted like the west path, and about 13 from the record request.
     - medium
     - Words go straight into their lane of the output register (3 edges from the engine's result register), and the
       grant crosses the spine in one hop (7 edges from the request register). The specification names every edge.
     - ``cluster_tb +test=latency`` and ``tests/latency/run.sh`` (all three paths for every engine, equal)
     - passed (``cluster_tb +test=latency``, ``tests/latency/run.sh``) with 6 edges west, 3 to the lane and 6 to
       ``out_valid`` east, and 7 from the request to the lane. Open: the request path takes 10 edges to ``out_valid``
       at the port, which the check holds only to equality.
   * - 9
     - West of the last station the fill broadcast (about 350 wires) and six result links (408 to 480 wires) needed
       35 to 38 um of a 40 um spine that also holds the stations, repeaters and clock trunk.
     - medium
     - Each station multiplexes its two engines onto one column link, which leaves 564 wires at the busiest cut,
       and the spine is 44 um.
     - global routing of the cluster at placement (``make cluster-place``), with no overflow in the spine
     - passed (``make cluster-place``): no overflow, and 582 nets at the busiest cut (x = 420 um) against 1,235, 926
       and 695 tracks on M2, M4 and M6
   * - 10
     - The 32 engine chains fill 16 top-level chains two by two, and the ``csr_clk`` flip-flops cannot join a
       ``clk`` chain.
     - medium
     - A 17th top-level chain on ``csr_clk``.
     - the scan shift simulation of the cluster netlist through all 17 chains
     - open: the scan shift simulation has not been run
   * - 11
     - The plan listed the nine passes with 64 points in place of 32.
     - low
     - Corrected to 4, 8, 16, 32, 64, 128, 256, 512 and 1024.
     - ``python3 model/dice_model.py --self-test`` and the per-pass table of ``python3 model/cycle_model.py``
     - passed (both commands)
   * - 12
     - The plan counted about 3,300 SRAM inputs an engine for the hold budget.
     - low
     - Corrected to 2,304 (144 a macro). The SRAM clock pins are clocked 30 to 50 ps before the flip-flops.
     - hold slack at FF in the engine's ``signoff run``, and the insertion and skew script per macro group on the
       flat routed design
     - open: waits for the clock tree and routing milestone
   * - 13
     - An ``in_first`` at beat 100 of engine 3's fill was accepted and the new tile went to another engine. Engine 3
       stayed neither empty nor complete, so it never swapped, and after eight such errors ``in_ready`` stayed low
       until a core reset. With every other engine busy the first beat had no engine at all.
     - high
     - An ``in_first`` inside a tile restarts the new tile in the same engine. ``fill_first`` restarts the fill at
       beat 0 and replaces the tile number and parameters.
     - ``cluster_tb +test=framing`` (eight mid-tile ``in_first`` in a row with every engine busy), ``engine_tb
       +test=framing`` (fill restarted by ``fill_first``)
     - passed (``cluster_tb +test=framing``, ``engine_tb +test=framing``)
   * - 14
     - With BOUND at 0.001, a CSR reset alone gave two answers: one part of the plan reloaded the default, another
       kept 0.001 until the next write. A looser default would silently exceed the error asked for, and under the
       second reading a later core reset would change the bound without a write.
     - high
     - The reload is kept, because the register copy is the architectural one. Tiles whose first beat is accepted
       before the reload completes use the old bound. The conflicting rule is gone.
     - ``cluster_tb +test=csr_reset`` (the bound of every tile checked against that rule, a CSR reset in each
       ``csr_clk`` cycle 0 to 17 of a bound transfer)
     - passed (``cluster_tb +test=csr_reset``)
   * - 15
     - A receiver had taken 3 of the 8 beats of a full record when ``rst_n`` was pulsed alone. It read the next
       header as payload, and no later record boundary could be found, since any payload word can look like a header.
     - medium
     - ``out_first`` is high on every beat that carries a header, and a receiver drops an unfinished record when it
       sees ``out_first``.
     - ``cluster_tb +test=core_reset``, with the bench's record parser running across the reset
     - passed (``core_reset``)
   * - 16
     - ``rst_n`` falling just before a ``clk`` edge let the synchronizer output fall at once into the synchronous
       resets and ``in_ready``, inside their setup window. Some flip-flops reset a cycle late, so a half-reset merger
       could show a false beat, and the source could see ``in_ready`` change inside its setup window. No timing
       check covered the path.
     - high
     - Both edges of each reset are synchronized by two flip-flops, so every reset and ``in_ready`` change on one
       clock edge and are timed. The synchronizer delay is part of the minimum reset length. ``csr_rst_n`` is
       treated the same way.
     - ``signoff run`` crossings and slack at both levels, ``cluster_tb +test=core_reset`` with ``rst_n`` at random
       phases, and the four-state reset simulation (``tests/reset_x/run.sh``)
     - open: ``core_reset`` and ``tests/reset_x/run.sh`` passed, and slack is signed off only after the clock tree and
       routing milestone
   * - 17
     - Engine A had two words left and engine B was granted early when ``out_ready`` fell. With the pause to all
       engines, A's last words and B's header left in the same cycles after it. With the pause to A only, B sent into
       A's record. Words in flight also reached a full output register.
     - high
     - The pause goes to every engine on the same edge, and a granted engine waits out the current record in
       unpaused cycles. A merger buffer of 8 words (at least 4) holds the words in flight.
     - ``cluster_tb +test=backpressure`` (``out_ready`` low at every word position of a record, short and long),
       ``engine_tb +test=pause``
     - passed (``cluster_tb +test=backpressure``, ``engine_tb +test=pause``)
   * - 18
     - With the top's registers balanced to 550 ps, ``in_ready`` had to leave 585 ps after the ``clk`` port edge,
       leaving 35 ps for clock-to-output, gate, buffer and OCV. The inputs, with a minimum delay of 0, would each
       need about 550 ps of hold delay, thousands of buffers in a 14,000-cell top.
     - high
     - Port budgets count from the mean clock arrival at the port registers, so the insertion delay is common to
       both sides, and each port group's registers stay within 30 ps of their mean.
     - ``signoff run`` of the cluster (slack, clocks and sdc in ``func`` at SS and FF), and flat timing across both
       levels
     - open: waits for the clock tree and routing milestone. After placement the cluster shows +168.6 ps setup at SS
       and +9.7 ps hold at FF with ideal clocks (``make cluster-place``).
   * - 19
     - The plan sized the engine at 24,000 cells in a 128 x 116 um outline. Synthesis maps it to about 35,000 cells,
       and 44,485 are placed with scan. Dropping to six or seven engines would give only 6 x 2,048 / 2,164 = 5.68
       or 6.62 samples a cycle.
     - medium
     - The outline grows to 159.84 x 142.56 um (51% placed utilization, about 54% expected after the tree and hold
       repair). ``ENGINES`` stays 8, because the rate of 7 samples a cycle is a requirement and the cell count was an
       estimate.
     - ``make engine-place``, ``engine_tb +test=workload`` (tile period 2,164)
     - open: the engine remains about 46% above its estimate
   * - 20
     - With a 128 x 178 um engine the cluster die is 560.0 x 391.8 um, about 1.43 times as wide as tall instead of
       about twice.
     - medium
     - The engine is 16.5 um wider than tall at the same core area: 159.84 x 142.56 um, which gives a die of
       686.4 x 341.3 um, 2.01 times as wide as tall, with 11.664 um channels.
     - ``make cluster-place`` (the die follows from the engine's LEF)
     - fixed

   * - 21
     - On the RTL as Yosys reads it, the bound half of every parameter word left the merger as zero, so the cluster's
       mutant baseline failed. Yosys writes ``out_data[64*lane +: 64]`` as a select with a negative offset, which
       Verilator evaluates as zero for lanes 1 to 3; the netlist itself is correct in Icarus.
     - medium
     - The output lanes are written by a case on the lane with fixed part-selects, the same behavior in every tool.
     - ``signoff run signoff/cluster.toml --only mutants`` (no-mutant baseline and 29 of 30, 19 of 20 caught)
     - fixed
   * - 22
     - The stock tree clocked the top's registers from 304 to 523 ps, the west port's 180 ps after the stations, so
       neither the 30 ps port-register window nor the 100 ps skew limit could hold.
     - high
     - A designed trunk with balanced engine and register trees along the spine, register taps for the input port
       and the merger, and delay stages that put every tap's registers the engine's internal latency after the
       engine taps.
     - ``make cluster-cts`` (balance report), flat timing clock report
     - fixed in the flow; the flat figures are in the README
   * - 23
     - In the redesigned engine tree (trial x18 with the far-sink repeaters, leaf balance and SRAM branch run on it),
       a fork hung on the clock pin's net loaded the flip-flop tree, so the first delay stage moved the flip-flops'
       mean from 267.5 to 245.6 ps and the SRAM pins' lead from 46 to 6 ps, a 40 ps step against a 20 ps window,
       and the stage stopped with an error.
     - high
     - A branch buffer beside the clock pin always drives the fork, the SRAM gates become SLVT ICGx2, and the trim
       keeps the cell nearest the window's middle. A lead under the window is reported and left to hold repair.
     - ``make engine-cts`` (SRAM branch lines), run e12
     - passed (e12: lead 17.4 to 22.7 ps with three stages)
   * - 24
     - The far-sink repeaters also took clock-gate inputs for sinks: on x18 they delayed the write queue's incoming
       gate and a ``pipe_gate`` clone, and the latest flip-flop came to 291.8 ps against the 280 ps limit, which
       no script read.
     - high
     - Clock-gate inputs are skipped; a gate whose sinks reach no bin's floor gets a floor of a quarter of its sinks,
       so the incoming gate is cloned; the tree stage prints the flip-flops' latest arrival against the limit.
     - ``make engine-cts`` (engine insertion line), flat timing clock report of e12
     - open: e12's flip-flops reach 317.1 ps in the flow against 280 ps
   * - 25
     - The trunk balance on global routes named its stages as the tree stage's pass had (``clock_balance_delay_N``),
       so its first stage would fail to be created (reproduced on the global-route database of c11).
     - high
     - The second pass names its stages ``clock_balance_grt_delay_N``.
     - ``make cluster-grt``, run c12
     - passed in trial c12t; c12 stopped on overflow before the balance
   * - 26
     - Clones share their gate's enable net: ``pipe_gate``'s enable (an INVx1) drove 12 ENA pins with 77.9 fF and an
       899 ps edge, and all 12 gating checks failed at SS by 49.8 to 236.1 ps on x18 before repair.
     - medium
     - Left to the timing repair after the tree, which buffers the enable net; the ENA checks are read in e12.
     - ``make engine-cts`` repair report, sign-off slack of e12
     - passed (e12: worst ENA slack +41.3 ps after the repair at the tree stage)
   * - 27
     - The trunk balance leaves the engine taps up to 12 ps apart, while the window counted 10 ps.
     - low
     - The window counts 12 ps: 60 + 5 + 12 = 77 ps inside the 90 ps budget.
     - flat timing clock report of c12
     - fixed in the specification

A 256-bit bus from each engine's record buffer to the merger would lift the output limit, but the requirements give
the engines 64-bit outputs, so it was not taken.
