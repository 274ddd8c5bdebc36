========================
Dieppe-ICE specification
========================

Dieppe-ICE is an error-bounded compressor for FP32 fields in an HPC data-reduction accelerator. It takes
16 x 16 x 8 tiles of samples on a 256-bit stream and sends a 256-bit stream of length-headed records, and every
sample that a decoder rebuilds from the records lies within an absolute error bound that software sets through a
register port. The chip holds four such clusters, so this one keeps to the clock latency and port budgets that the
others share.

The cluster is built in ASAP7 at 800 MHz on two levels. The engine is hardened once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Level
     - Module
     - Contents
   * - top
     - ``cluster``
     - input port, FP32 converter, dealer, bound setup with its divider, four column stations, merger, register
       port and the reset synchronizers
   * - partition
     - ``engine``
     - two tile buffers in 16 SRAM banks, the prediction and quantization loop, the Golomb-Rice coder and the
       record buffer

The parameter ``ENGINES`` on ``cluster`` sets the engine count, and it is 8. The requirements estimated about
24,000 cells an engine and 14,000 in the top, 206,000 in all. As routed the engine holds 46,707 cells (run e11) and
the top 29,118 (run c11), 402,774 flat, with 16 SRAM macros an engine (128 in all). Engine count and size, under
Sizes and margins, gives the cells by unit and why the count stays at 8.

Everything seen at the ports and registers, including the record format bit by bit and the resets, is specified in
*Dieppe-ICE interface*. This document covers the algorithm, the microarchitecture and the physical plan.

Data flow
=========

Tiles and points
----------------

A tile holds 2,048 points, 16 along x, 16 along y and 8 along z. Point (x, y, z) has the index
n = x + 16y + 256z, so x runs fastest. The tile arrives as 256 beats of eight samples in index order, so beat k
carries points 8k to 8k + 7.

Parameters
----------

The bound B is a positive normal FP32 number. Every tile uses one parameter set derived from it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Parameter
     - Definition
     - Range
   * - e
     - biased exponent of B minus 127
     - -126 to 127
   * - s (step exponent)
     - e - 8
     - -134 to 119, carried modulo 256 (8 bits)
   * - M
     - 2^23 + mantissa field of B
     - 2^23 to 2^24 - 1
   * - E (half width)
     - (M - 2^14) >> 15
     - 255 to 511
   * - W (bin width)
     - 2E + 1
     - 511 to 1023, odd, 10 bits
   * - R (reciprocal)
     - floor(2^36 / W) + 1
     - below 2^28, 28 bits

Wherever s travels as 8 bits (``fill_step`` and the parameter word), the values 120 to 255 stand for s - 256.

B / 2^s equals M / 2^15, so the shift gives E = floor(B / 2^s - 1/2) exactly. The step 2^s is at most 1/256 of
the bound. Conversion rounds to the nearest step and costs up to 2^(s-1), and quantization costs up to E steps, so
the total error is at most (E + 1/2) 2^s, which is within B. Because W is odd, a residual never falls on a bin edge
and the quantizer has no ties.

Worked example at B = 1.0 (``0x3F80_0000``):

* e = 0, s = -8, and the step is 1/256.
* M = 2^23, so E = (8,388,608 - 16,384) >> 15 = 255, which is floor(256 - 1/2).
* W = 511 and R = floor(2^36 / 511) + 1 = 134,480,386 (``0x804_0202``).
* The samples 0.9990234375 and 1.0009765625 both convert to x = 256. With a prediction of 0 the residual is 256,
  so q = 1 and the reconstruction is 511 (1.99609375). The decoded value lies 0.99707 and 0.99512 from the two
  samples, both within the bound.

The top computes E, W and R with a sequential divider of about 40 cycles whenever the bound changes. The register
port keeps the only architectural copy of the bound, and the core holds a shadow parameter set that is loaded from
it. *Dieppe-ICE interface* gives the rules for when a new bound takes effect.

Input and conversion
--------------------

The input register at the west end of the spine takes a beat when ``in_valid`` and ``in_ready`` are both high. The
dealer uses ``in_first`` to find the start of each tile, and the framing rules are in *Dieppe-ICE interface*. The
converter has eight lanes and two pipeline stages. It holds the parameter set taken at the tile's first beat for all
256 beats.

A sample v becomes the int32 point x = v / 2^s, rounded to nearest with ties away from zero:

* Subnormal samples convert the same way (their value is the mantissa times 2^-149).
* Zero of either sign gives 0.
* An infinity or NaN, or a rounded value outside [-2^31, 2^31 - 1], saturates by the sign bit of v
  (2^31 - 1 for sign 0, -2^31 for sign 1) and sets the saturation status bit.

The bound is guaranteed for finite samples that do not saturate.

Dealing
-------

At a tile's first beat the dealer gives the tile to a free engine, in round-robin order starting from the engine
after the last one dealt. The order starts from engine ``ENGINES`` - 1 after a reset, so tile 0 goes to engine 0. An
engine is free when its ``fill_free`` (as seen through its column station) is high and it has not been dealt a tile
since that ``fill_free`` was launched. The tile number, parameters and a ``fill_first`` travel with the first beat.
The fill path never stalls, so ``in_ready`` stays high within a tile. When no engine is free after beat 255,
``in_ready`` rises 3 edges after the next ``fill_free`` rises.

Engine buffers and fill
-----------------------

An engine holds two tile buffers in 16 banks of ``fakeregfile_128x64`` (128 words of 64 bits, one read and one
write port). A word holds two points paired along x. One buffer fills while the other is compressed. The buffers
swap in the first cycle in which the loop is idle (the last write-back of the compressing tile is done) and the
filling buffer holds a complete tile, and the first anchor of the new tile issues in the next cycle. A fill beat is
four words, written to four different banks of the filling buffer one edge after the engine registers it. The bank
and address maps are given under Memories.

Compression order
-----------------

The four anchors at (x, y) in {(0, 0), (8, 0), (0, 8), (8, 8)} and z = 0 are known at the start. They are coded
verbatim in that order, and their reconstruction is x itself. The other 2,044 points are refined in three levels of
stride h = 4, 2 and 1, each in three passes along x, then y, then z.

The targets of pass (h, d) are the points whose coordinate along d is an odd multiple of h, whose coordinates along
the dimensions already refined in this level are multiples of h, and whose coordinates along the dimensions not yet
refined in this level are multiples of 2h. Within a pass the targets are visited with z outermost and x fastest. The
coding order is the anchors followed by the targets in this order.

.. list-table::
   :header-rows: 1

   * - Pass
     - 4x
     - 4y
     - 4z
     - 2x
     - 2y
     - 2z
     - 1x
     - 1y
     - 1z
   * - Targets
     - 4
     - 8
     - 16
     - 32
     - 64
     - 128
     - 256
     - 512
     - 1024

No target of a pass depends on another target of the same pass, but every pass reads the reconstructions of the
passes before it.

Prediction
----------

Along the pass direction the neighbors of target t are a at t - 3h, b at t - h, c at t + h and d at t + 3h. A
neighbor is present when its coordinate lies inside the tile (0 to 15 along x and y, 0 to 7 along z). b is always
present. The prediction uses the reconstructed values, with sums held in at least 37 signed bits and ``>>>`` an
arithmetic shift right (rounding toward minus infinity).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Neighbors present
     - Prediction p
     - Targets (all passes)
   * - a, b, c, d
     - (-a + 9b + 9c - d + 8) >>> 4
     - 760
   * - a, b, c
     - (-a + 6b + 3c + 4) >>> 3
     - 376
   * - b, c, d
     - (3b + 6c - d + 4) >>> 3
     - 376
   * - b, c
     - (b + c + 1) >>> 1
     - 70
   * - b only (c absent)
     - b
     - 462

p is then saturated to [-2^31, 2^31 - 1]. The last column counts the targets of each rule over a tile, as the
reference model gives them. The stride-4 passes use only the last two rules, because a tile is too short for four
neighbors at that stride.

Quantization
------------

The residual is r = x - p (33 bits signed) and m = ``|r|``. A point with m >= 2^26 is an outlier. Otherwise:

#. q0 = (m R) >> 36, which equals floor(m / W).
#. rem = m - q0 W. If rem > E, then q1 = q0 + 1 and rem1 = rem - W, else q1 = q0 and rem1 = rem.
#. q = sign(r) q1, with the sign of zero taken as positive, and recon = x - sign(r) rem1.

recon equals p + qW and ``|recon - x| <= E``. The product in step 1 is exact because R exceeds 2^36 / W by at most 1,
so for m < 2^26 the product overshoots m / W by less than 2^-10, while the fraction of m / W is at most
1 - 1/W and 1/1023 is larger than 2^-10.

The point is also an outlier when q1 > 65,535 or recon lies outside [-2^31, 2^31 - 1]. An outlier keeps x as its
reconstruction. The decision is made here, independent of the coder's k, so that the decoder rebuilds exactly the
values that the loop writes back. Every other point gets the code zigzag(q), which is 2q for q >= 0 and -2q - 1
otherwise (at most 131,071). The reconstruction is written back into the tile buffer in place of the sample.

Golomb-Rice code
----------------

The 2,044 predicted points are coded in blocks of 32 entries in coding order, so 63 blocks are full and the last
holds 28. Anchors are not in blocks. For a block of n entries whose non-outlier codes sum to S (outliers add 0), k
is the largest value from 0 to 15 with n 2^k <= S, and 0 when S < n. A block is its 4-bit k followed by its
entries:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Entry
     - Bits
     - Length
   * - code c with (c >> k) < 16
     - (c >> k) ones, a zero, the k low bits of c
     - 1 to 31
   * - any other code c (escape)
     - 16 ones, kind bit 0, c as 32 bits
     - 49
   * - outlier (escape)
     - 16 ones, kind bit 1, x as 32 bits
     - 49

Sixteen ones therefore always start an escape. The tile bit stream is the four anchors (32 bits each), then blocks
0 to 63, then zeros up to a 64-bit boundary, packed MSB first. A tile's payload is a parameter word followed by the
bit stream words. The largest tile is 100,540 bits (every entry escaped), which gives 1,572 payload words in 51
records. A block's k is known only when the block is complete, so the coder holds two blocks' worth of entries, one
block filling while an earlier one packs. The two block buffers are built as one ring of 64 entries with a queue of
up to 4 closed blocks.

Records and merger
------------------

A tile's payload is cut into records of 31 words, and the last record holds the rest. Each record is sent behind one
header word that gives its tile number, engine, record index within the tile, last flag and length. An engine holds
two record slots of 31 payload words in flip-flops, makes the header as the record leaves, and requests the merger
when a slot holds a complete record.

Each column station multiplexes its two engines onto one 64-bit column link, since only one engine sends at a time.
The merger at the east end grants one engine at a time for one whole record, round-robin among the requesters. It
knows each record's length from its header and issues the next grant once the current header has arrived and its
remaining words fit the unpaused slots of the last four cycles. Records of at least 4 payload words therefore leave
back to back. At the merger input a record of L < 4 payload words leaves a gap of 4 - L cycles, and a second grant to
the same engine leaves a gap of 4. The output can shorten these gaps after a stall (*Dieppe-ICE interface*, section
Result). Words go straight into their lane of the output register, the merger writes the engine index into the
header, and every record starts in lane 0 of a new beat. When the output cannot take words the merger raises
``result_pause`` to all engines. Up to 4 words still arrive after the pause rises, and the merger's buffer of 8 words
holds them. Records of different tiles interleave in any order, and the records of one tile leave in order.

Engine pipeline
===============

The loop has twelve stages and issues one point a cycle. A target takes 12 cycles from the issue register to the
edge that writes it back, or 14 to 16 when fill writes hold its bank's write port.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Stage
     - Name
     - Work
   * - 1
     - issue
     - next target from the pass sequencer, bank map and read addresses for its five words, stall checks
   * - 2
     - SRAM read
     - the five banks are read (the word of b can also be the target's own word)
   * - 3
     - crossbar
     - bank outputs routed to the x, a, b, c and d operands, halves selected
   * - 4
     - prediction 1
     - partial sums of the neighbor terms
   * - 5
     - prediction 2
     - final sum, shift and saturation
   * - 6
     - residual
     - r = x - p, its magnitude and the outlier magnitude check
   * - 7
     - reciprocal multiply 1
     - partial products of m R
   * - 8
     - reciprocal multiply 2
     - q0
   * - 9
     - reconstruction multiply
     - q0 W
   * - 10
     - reconstruction
     - remainder, correction, bound check, outlier decision, code to the coder
   * - 11
     - write queue
     - the write-back waits for its bank's write port
   * - 12
     - SRAM write
     - half-word write with ``wmask_in`` (32 bits set)

The anchors take the first four issue slots of a tile and go to the coder as raw values.

The issue stage stalls in three cases:

* At a pass change it waits until every write-back of the pass is done, because the next pass reads the points
  that this one writes back. No forwarding is needed within a pass. The change from the anchors to pass 4x does not
  wait, because pass 4x reads only filled points.
* It holds one credit for each target in flight until that target's write-back is done, and stalls at 12 credits.
* It stalls while the coder's ``coder_ready`` is low. ``coder_ready`` falls when 44 of the 64 ring entries are in
  use, and the 19 items that can still be in flight after that fit in the ring.

Fill writes have priority at a bank's write port. A write-back goes straight to its bank when the write port is
free and otherwise joins the write queue, which has 11 entries and a head register (12 places, matching the credits).
Queued entries retire at the first cycle that their bank's write port is free, several banks in the same cycle. Each
bank's read and write clocks are gated by their own clock gates with the bank's read and write enables.

Memories
========

Each of the 16 banks is one ``fakeregfile_128x64``. Address bit 6 selects the buffer, so each tile buffer spans all
16 banks with 64 words in each. The word of point (x, y, z) has u = x >> 1, and the point is in half x[0] (half 0 in
bits 31:0, half 1 in bits 63:32).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - bank
     - (u + 8 y[0] + (y >> 1) + z) mod 16
   * - address
     - {buffer, z[2:0], y[3:1]}, 7 bits

The map is one to one. For fixed z and y >> 1 the address is fixed, and the 16 words with u = 0 to 7 and y[0] = 0
or 1 add 0 to 15 to a common offset, so each bank holds exactly one of them. A fill beat writes four consecutive u
at one y and z, which are four different banks.

Every point reads five words (its own and those of a, b, c and d), and these fall in distinct banks in every pass.
Within one pass only the coordinate along the pass direction changes between the five words, so the other terms of
the bank add the same constant, and it is enough to show that the bank offsets along that direction differ. In the
table j is the target's position along the pass, and neighbors outside the tile are left out.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Pass
     - Offset
     - Offsets of target; a, b, c, d
     - Why they differ mod 16
   * - x, h = 1
     - u
     - target x = 2j + 1 shares word j with b; a, c, d are j - 1, j + 1, j + 2
     - four consecutive values
   * - x, h = 2
     - u
     - target u odd; u - 3, u - 1, u + 1, u + 3
     - span 6
   * - x, h = 4
     - u
     - target u; u - 6, u - 2, u + 2, u + 6
     - span 12
   * - y, h = 1
     - 8 y[0] + (y >> 1)
     - target y = 2j + 1 gives j + 8; j - 1, j, j + 1, j + 2
     - the target is 6 to 9 away from the others
   * - y, h = 2
     - 8 y[0] + (y >> 1)
     - target y = 4j + 2 gives 2j + 1; 2j - 2, 2j, 2j + 2, 2j + 4
     - span 6
   * - y, h = 4
     - 8 y[0] + (y >> 1)
     - target y = 8j + 4 gives 4j + 2; 4j - 4, 4j, 4j + 4, 4j + 8
     - span 12
   * - z, h = 1
     - z
     - z; z - 3, z - 1, z + 1, z + 3
     - span 6
   * - z, h = 2
     - z
     - z; z - 6, z - 2, z + 2, z + 6
     - span 12
   * - z, h = 4
     - z
     - z = 4 reads only z = 0
     - two values

The term 8 y[0] is needed for the y pass at stride 1, where the target would otherwise share its offset with b. A check of every target of the reference model's order finds no collision.

Reads and writes meet in two ways. The fill writes only the filling buffer and the loop touches only the
compressing one, so they never address the same word. A loop read and a write-back of the same word in one cycle can
happen only between two targets of one pass that share a word. The read then returns the old contents and only the
written half changes, which is harmless because the reading target needs its own half and no target of the pass
depends on another.

Floorplan
=========

Cluster
-------

Engines N0 to N3 (generate blocks ``engine_n0`` to ``engine_n3``, engines 0, 2, 4 and 6) are placed in R0 north
of a west-east spine, and S0 to S3 (``engine_s0`` to ``engine_s3``, engines 1, 3, 5 and 7) in MX south of it, so every
engine's port edge faces the spine. The engine itself is the instance ``partition`` inside each block. The spine is a
region of the top, not a channel between partitions. The die follows from the engine outline in its LEF, the
channel, the spine and a margin at the die edge (``flow/cluster/outline.tcl``), and comes to 686.4 x 341.3 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - width 686.4 um
     - 4 x 159.84 + 3 x 11.664 = 674.3 um of engines and channels, plus 6.05 um at each side
   * - height 341.3 um
     - 2 x 142.56 um of engines plus a 43.2 um spine, plus 6.48 um at each side
   * - channel 11.664 um
     - the column pitch of 171.5 um is rounded down to the 0.432 um grid of sites and M3 and M5 tracks
   * - spine 43.2 um
     - see below, rounded to the 2.16 um grid of rows and M4 tracks

The die is 2.01 times as wide as tall. For four columns with 12 um channels and a 44 um spine, a die twice as wide as
tall needs an engine 16.5 um wider than tall (4w + 48 = 2 (2h + 57)), and the engine's area comes from its
utilization (Engine below).

Column station c (``station_0`` to ``station_3``) serves N_c and S_c (engine indices 2c and 2c + 1) and sits in the
spine between them. The input register and converter are at the west end of the spine and the merger at the east
end. The top's own logic is about 23,500 cells at synthesis and 24,300 placed standard cells, of which 4,324 are scan
flip-flops (``make cluster-place``), against 14,000 cells in the plan.

The busiest cut of the spine lies just west of the last station, where the whole fill broadcast still runs east and
three column links run toward the merger.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Wires crossing the cut
     - Count
   * - fill broadcast: data 256, first 1, tile 16, step 8, bound 32, width 10, reciprocal 28
     - 351
   * - fill valid and fill free of the last station's two engines
     - 4
   * - three column links (64 data and a valid each)
     - 195
   * - requests and grants of six engines, pause
     - 13
   * - reset to the last station
     - 1
   * - total
     - 564

At about 22 usable horizontal tracks a micron over M2, M4 and M6, these wires need 26 um. We keep the signal wiring
near 60% of the spine's horizontal capacity because the station registers, the repeaters on lines of up to 480 um and
the clock trunk take tracks too, which gives 26 / 0.6 = 43 um, rounded to 44 um. A repeated M4 or M6 line of 480 um
takes about 300 ps at the slow corner, so every spine hop fits in one 1.25 ns cycle.

Global routing of the placed cluster (``make cluster-place``) has no overflow. Its busiest spine cut is at
x = 420 um, just west of the last station as planned:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cut at x = 420 um
     - M2
     - M4
     - M6
   * - horizontal tracks
     - 1,235
     - 926
     - 695
   * - nets crossing (all layers)
     - 582
     -
     -

The 582 nets use about 20% of the 2,856 tracks, close to the 564 wires counted above. The same run gives a setup WNS
of +168.6 ps at SS after placement and a hold WNS of +9.7 ps at FF before the clock tree.

Ports of the cluster follow the data flow: the input stream on the west edge at the spine, the output stream on the
east edge at the spine, and ``clk`` (at the middle), the resets, the register port and scan on the south edge.
The control pins of both streams sit at the spine, with the data pins around them.

Engine
------

The plan's trial outline was 128 x 116 um for 24,000 cells. The engine has about 35,000 cells mapped and about
41,900 after placement with scan, so its core must hold about 11,250 um2 of cells and macros at placement and about
11,900 um2 once the clock tree and hold buffers are in, which at the specification's 54% is a core of about
22,000 um2. With the width 16.5 um over the height that the cluster's ratio needs, the die is 159.84 x 142.56 um
(core 157.68 x 140.4 um, 22,138 um2), set by ``flow/engine/floorplan.mk``.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Engine after global placement (``make engine-place``, 8 threads)
     - Value
   * - die
     - 159.84 x 142.56 um
   * - core
     - 157.68 x 140.4 um
   * - placed utilization
     - 51%
   * - setup WNS at SS, ideal clocks
     - +177.7 ps

All ports lie on the spine-facing edge (south in R0), about 430 signal pins on 160 um, and every port is registered
within 10 um of its pin. The 16 macros (8.36 x 33.6 um, pins on the west edge on M4) stand in two rows of eight
along the edge away from the spine. They are placed as facing pairs, MY then R0, so that the two macros of a pair
turn their pins toward a shared pin channel. The logic lies between the macro rows and the port band.

Partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry power.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz (10 ns)
     - enters at the middle of the south edge
   * - ``csr_clk``
     - 100 MHz (10 ns)
     - 100 MHz (10 ns)
     - asynchronous to ``clk``

The modes are ``func`` and ``shift``, each with its own constraints at each level. Clock gates are ICGx1 cells behind
a wrapper with SE tied to ``scan_en``. They gate pipeline groups, the coder and each bank's read and write clocks.

Clock budget
------------

The requirements allow 600 ps from the ``clk`` port to any flip-flop or SRAM clock pin and 100 ps of skew across
both levels. We hold every clock pin of both levels, flip-flops and SRAM pins alike, in one window of at most 90 ps
that ends by 570 ps at SS on extracted parasitics, and the same structure holds it at FF. The 10 ps left under each
limit covers the difference between the flow's parasitics and sign-off's extraction.

The first full pass (runs e11 and c11) missed both limits, and its figures set the budget below:

* the trunk took 274 to 277 ps from the ``clk`` port to the engine pins, on M4 and M5 with the tree builder's wire
  repeaters added to its own buffers;
* inside each engine the flip-flops lay from 293 to 409 ps at SS after extraction. Every flip-flop passed 10 to 13
  cells, because the builder put four delay buffers ahead of every clock gate and eight ahead of every ungated
  flip-flop to balance the two trees, and the widest gates (``pipe_gate`` with 1,108 flip-flops across the whole
  engine) needed the deepest trees of their own;
* the top's registers lay from 468.5 to 593.2 ps, and the balance that placed them between 566 and 582 ps on
  placement parasitics was not read again after routing;
* in all, the latest flip-flop was clocked at 694.3 ps and the skew was 195.8 ps at SS.

.. list-table:: Clock budget at SS, extracted parasitics
   :header-rows: 1
   :widths: 44 18 38

   * - Segment
     - Budget
     - Held by
   * - trunk, ``clk`` port to every engine ``clk`` pin
     - 230 ps, the eight pins within 12 ps
     - trunk on M6 and M7, tap balance
   * - engine, ``clk`` pin to its flip-flops
     - mean 250 ps, latest 280 ps (``engine_insertion_target``, ``engine_insertion_limit``)
     - fixed depth, leaf balance
   * - engine, SRAM clock pins ahead of the flip-flops' mean
     - 15 to 35 ps (``engine_sram_lead_min``, ``engine_sram_lead_max``)
     - delay line of the SRAM branch
   * - top registers, against the engine pins' mean plus ``engine_insertion_target``
     - within 30 ps
     - leaf balance, tap balance at the tree and again on global routes
   * - latest clock pin of either level
     - 510 ps (limit 600)
     -
   * - window over every clock pin of both levels
     - 90 ps (limit 100)
     -

The window adds up as follows. The engine's flip-flops lie in a 60 ps band around their mean, the SRAM pins lead that
mean by at most 35 ps, which puts them at most 5 ps below the band, and the engine pins differ by up to 12 ps, the
tolerance of the trunk balance. The top's registers lie within 30 ps of the same mean. This gives 60 + 5 + 12 = 77 ps
for the engines and the top's registers inside it, with 13 ps to spare. The SRAM clock pins lead because each engine has 2,304 SRAM inputs with 50 ps of hold
(55 ps with the derate of a typical-only view). A smaller lead than the earlier 30 to 50 ps leaves some of that hold
to hold repair, which has room: hold buffers were 4.1% of the engine's cell area in run e11 against the limit of 10%.

At FF every delay is about 0.75 times that at SS, so the window shrinks with it. Flat timing on extracted parasitics
checks both corners.

Engine tree
-----------

Every flip-flop of the engine hangs below the root tree behind exactly one clock gate, or one root buffer where it
is ungated, and a local tree (``flow/engine/clock_pre.tcl``):

* the sinks of each clock gate are binned on a 30 um grid (``engine_clock_bin``). A bin with fewer than 12 sinks
  (``engine_clock_bin_sinks``) joins the nearest larger bin, and every larger bin beyond the first gets a clone of
  the gate, which shares the gate's enable, test enable and clock. The 142 gates on flip-flops get 73 clones;
* each gate or clone is placed at its sinks' centroid and sized by their count: ICGx2 up to 16 sinks, ICGx3 up to
  32, ICGx5 above, all SLVT (``engine_gate_cells``);
* the ungated flip-flops get one BUFx12 root buffer for each bin in the same way (11 in trial x18);
* the tree builder then grows the root tree over the gates and root buffers and a local tree below each, with its
  own latency balance off (``-no_insertion_delay``), because that balance is what put up to twelve cells into
  some branches.

On the placed engine of e11 this put the flip-flops between 185 and 268 ps at SS on placement parasitics, with a
mean of 244 ps, six or seven cells deep, against 243 to 356 ps before (trials x0 and x18). Binning at 40 um or
with a floor of 24 sinks left the latest flip-flops 20 to 30 ps later (trials x14 and x17); binning without a floor
made 537 clones, added 800 tree buffers and left single flip-flops on their own gates (trial x11). Sign-off's
equivalence check proves clock gates as enables, so clones need no entry.

The root tree over the gates and root buffers has few levels, and its nets are long: one of 478 um with eleven loads
came out 250 ps late on global routes (run e12, first try). After the tree, every clock net longer than 60 um gets
repeaters (``repair_clock_nets``), which put the flip-flops between 260 and 316 ps on global routes in trial g4,
apart from one gate that had kept its wide tree. Then a repeater goes in halfway to every flip-flop clock pin more
than 40 um from its driver
(``flow/common/far_sinks.tcl``). Clock-gate inputs are no sinks there, because a repeater ahead of a gate delays every
flip-flop behind it. A gate whose sinks reach the floor in no bin gets a floor of a quarter of its sinks and bins of
twice and four times the size, so that a narrow gate spread wide (the write queue's incoming gate, 44 flip-flops over
101 x 58 um) is cloned too. The leaf balance then times every leaf by the mean arrival of its flip-flops and
delays the early leaves in small steps up to 40 ps below the 99th percentile (``flow/engine/leaf_balance.tcl``). A
leaf driver that also feeds other clock cells gets its stage ahead of its own flip-flops only, since a stage ahead of
the driver delays the whole subtree below it (run c13t: at the top, all leaves rose a stage a round).

The 32 SRAM clock gates are taken off the net before the builder runs and hung on a branch of their own afterwards
(``flow/engine/sram_clock.tcl``):

* every gate moves beside its SRAM clock pin, becomes an SLVT ICGx2 and drives the pin through a BUFx6f, because the
  pin loads the gate with about 26 fF, which gave an ICGx1 a 390 ps edge at SS;
* one buffer for each pin channel drives its eight gates, and a fork below the macro rows drives the four;
* a branch buffer beside the clock pin drives the fork, so that the fork's long wire stays off the root net, and a
  delay line grows ahead of it one stage at a time until the SRAM pins lead the mean flip-flop arrival at SS by 15 to
  35 ps. A stage is about 20 ps, as wide as the window, so the last stage tries other buffer sizes and keeps the one
  nearest the middle. Pins that lead by less with the branch buffer alone are left so, and hold repair takes the
  rest.

Scan chains are stitched one gated clock at a time, so that shift paths between neighbours do not cross between
gated trees. With chains stitched by location alone, 9,165 shift paths missed hold after the tree and repair ran out
of buffers. Clones of one gate carry the same gated clock, so chains pass between them freely.

Cluster trunk
-------------

The trunk (``flow/cluster/trunk.tcl``, before the tree builder runs) rises from the ``clk`` pin at mid-south up the
channel between the middle columns to the centre of the spine. There it forks into two balanced trees along the
spine, one for the engines and one for the top's own registers: a branch buffer halfway between the columns of each
half and a tap over every column. An engine tap drives the ``clk`` pins of its column's two engines. A register tap
drives the top's registers nearest its column. The input port's registers at the west end and the merger's at the
east end have register taps of their own, because they carry the stream budgets and must be clocked within 30 ps of
the mean. The stock builder grows a tree below each register tap and one for ``csr_clk``. The trunk and the upper
levels of every tree route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``), whose wires have 12 ohm/um against 19 to 20 on
M4 and M5, and their leaf nets on the signal layers. The lengths from the centre to the four engine taps are equal by
construction, and so are the stages: each half of each tree has a fork of its own at the centre and a repeater
halfway to its branch buffer. With one fork driving both halves, the tree builder's wire repair split the 343 um
fork net with one buffer more on the east, so the east engine taps came 21 ps late and the balance delayed the west
taps to match (run c14). The twelve nets along the spine, from each fork to its repeater, from the repeater to its
branch buffer and from the branch buffer to its taps, carry double spacing on M6 and M7. Without it, two signal
nets ran beside the east repeater's net on M6 in run c15 and coupled 16.9 fF to it, and the east engine taps came
15 to 21 ps after the west ones once routed, though level on global routes; with it the eight engine pins lay
within 1.7 ps after routing (run c16). The taps' own nets into the station fences keep the default rule, since the
global router gave the rule up on two of them and began its overflow iterations again each time, which made it ten
times slower (trials ctrial2 and ctrial3). The core reset synchronizer's first stage is placed beside its second stage before the
trunk is built, so that both hang on one leaf. Left where the placer pulls it, at the ``rst_n`` pin 150 um south of
the spine, it was given a copy of its register tap fed from the trunk past the tap's own tree, and was clocked 88 ps
ahead of its partner (run c14).

After the tree is built, far registers get repeaters as in the engine, and the engine's leaf balance evens out the
trees below the register taps. Every clock buffer whose loads all lie in one spine region joins that region, so that
legalization keeps it beside its registers. ``flow/cluster/balance.tcl`` then brings the four engine taps within 12 ps of the
latest and adds delay stages until the registers under every register tap are clocked the engine's internal
latency after the engine taps. That latency is the mean flip-flop arrival at SS of the engine whose views the top
is built on, which the slow view's session writes beside the views (``engine_clock.tcl``); the placed engine's views
of CI carry ``engine_insertion_target`` there. The stages go in behind the register fork while even the latest tap is
early, then ahead of each register tap that is still early, or behind the engine fork when a tap comes late. A stage
at a fork takes the master of the driver that it follows, since a weaker one drives the fork's long wires itself (a
BUFx4 there added 114 ps, run c13t). The same balance runs again on the global routes' parasitics after the repair
on global routes (``flow/cluster/grt_balance.tcl``), and flat timing reads it once more after detailed routing.
There the target lies 19 ps later, because the top's register trees come that much earlier once routed than their
global routes say (run c15: about 509 ps on global routes, 490.3 ps extracted, at SS midway between early and late
arrival). In run c16 the engine pins came 19 ps earlier than on global routes as well, and the top's registers lay
about 9 ps after the engines' flip-flops. The engine views add
the engine's own tree to the arrival at its ``clk`` pin, so the trunk's share is read at the engine taps.

Port budgets count from the mean clock arrival at the port registers, not from the ``clk`` port. The insertion delay
is common to the source and the cluster, so it does not eat into the budget. ``in_ready``, with 625 ps of output
delay and 40 ps of setup uncertainty, has 585 ps after the mean arrival for its clock-to-output, gate, buffer and
wire. The inputs, with a minimum delay of 0, need hold delay only for the spread of the port registers around their
mean, so we keep each port group's registers within 30 ps of it. The engine's clock latency and port budgets are
written in one budget file from which both levels' constraints are made, and flat timing on extracted parasitics
checks them.

The cluster alone takes the mean over its own registers, and flat timing over the registers of both levels. At FF
the two differ: flat timing of c13 with e13 took an engine register 71 ps ahead of the capture register of
``out_ready`` as its reference and missed hold by 9.8 ps where the cluster alone passed. The cluster's flow
constraints therefore give the ``clk`` input ports a minimum input delay 40 ps below the budget, so that hold repair
covers the difference; the sign-off constraints keep the budget itself.

The engine's timing views give setup and hold at its inputs as scalars, taken with ideal transitions, so a slow
transition at an engine pin is not seen at the top. In c13 the top reached one scan input over 240 um of wire
without a repeater (873.5 ps of transition), passed in its own timing and failed flat by 79.4 ps. Every data input
of the views carries a transition limit of 200 ps, which the top's repair and sign-off hold. It keeps the first
cell inside within the kit's 320 ps; what the transition adds inside the engine beyond the views' arcs, some
30 ps at the limit, is left to flat timing.

Resets
======

``rst_n`` resets the core (``clk``) and ``csr_rst_n`` the register port (``csr_clk``). Both edges of each reset are
synchronized by a two-flip-flop synchronizer, so that every flip-flop and ``in_ready`` change on one clock edge.
Every other flip-flop resets synchronously, because the ASAP7 scan flip-flops have no asynchronous reset. The core
reset passes a station register and then a register at each engine's ``rst_n`` pin, whose inverse is the engine's
internal reset. Every engine therefore leaves reset 2 edges after the cluster logic, all on the same edge. What each
reset does, its minimum length and the behavior of each port are given in *Dieppe-ICE interface*.

Scan
====

Every flip-flop except those of the reset synchronizers is a scan flip-flop, and chains never mix clocks. Each engine
has four chains. The cluster has 16 ``clk`` chains, each running through one engine of a column and then the other
(chain i uses column i / 4 and engine chain i mod 4) with the top's own ``clk`` flip-flops added by the flow, and a
17th chain for the ``csr_clk`` flip-flops. Shift runs at 100 MHz in mode ``shift``.

Power
=====

The engine has M1 and M2 rails, M5 and M6 straps and a grid to the SRAMs' M4 pins, with its supply pins on M6. The
cluster has an M8 and M9 mesh over the whole die that drops through M7 to the engines' M6 pins and to M5 and M6
straps over the spine.

The static drop limit of 3% a rail is shared between the levels, since their drops add: 0.5% in the engine and 2.5%
in the top. Each SRAM is taken at 1.5 mW, so an engine's 16 macros draw 24 mW, which is 1.05 W/mm2 over the
159.84 x 142.56 um engine and 2.3 W/mm2 over the macro bands (157.7 x 67.2 um). The top grid therefore has its M8 and M9
straps widened over the macro bands, and the drop is read over the bands rather than as a die average.

The package assumption is a VDD and a VSS bump every 50 um, each modeled as its pad footprint, with several source
points on the M9 straps under the pad. We do not model a bump as a single point, because that puts its whole
current into one via stack and overstates the drop next to it.

Utilization
===========

Partition utilization is the area of standard cells (taps included, fill and decap excluded) plus macros, over the
core area, measured on the final routed partition by ``scripts/shares.tcl``. The requirement gives it as a whole
percent, 54%, so the check passes when the figure rounds to 54: from 53.5% up to, but not including, 54.5%.

The engine outline must put the routed engine inside that band, and it must also stay inside the die-area goals of
the locked sign-off limits, which were fixed at RTL freeze: 22,600 to 23,700 um2 for the engine and 230,000 to
242,000 um2 for the cluster, whose die follows from the engine outline (Floorplan). We derive the outline as
follows:

#. Take the used area U of the last routed engine, that is the macros (4,494 um2) plus the standard cells after the
   tree and both repairs. In run e11 U is 4,494.3 + 7,652.9 = 12,147.2 um2.
#. The core must lie between U / 0.545 and U / 0.535, which for run e11 is 22,289 to 22,705 um2. 54% itself would
   need a core of U / 0.54 = 22,495 um2.
#. The die adds the 1.08 um core inset on every side, and it is about 16.5 um wider than tall for the cluster's 2:1
   die. The core is held to whole rows and sites and the width to the cluster's 0.432 um grid.
#. The die must lie inside 22,600 to 23,700 um2, and the cluster die derived from it inside 230,000 to 242,000 um2.
   For the core band of run e11 the engine die comes to about 22,940 to 23,360 um2 and the cluster die to about
   236,400 to 239,600 um2.
#. The hold and slew repair after the tree depends on the placement, so U moves with the outline. The new outline
   is routed and measured again, and the steps repeat until the routed engine is inside the band.

The routed engine of run e11 has a die of 159.84 x 142.56 um (22,787 um2) and a core of 157.68 x 140.4 um
(22,138 um2), below the smallest core of the band, so it reads 54.87%. This outline was set from an estimate
of the cells after the tree and its hold repair (Floorplan), before the repair on global routes added 224 slew
buffers and 2,285 hold buffers (Engine count and size).
In this core the macros take 20.3%, and the placed utilization is 51%.

Sizes and margins
=================

Cycle budget
------------

An engine must compress a tile in at most 2,300 cycles. We count two figures. The tile period runs from one buffer
swap to the next and sets the throughput. The tile time runs from the start of a tile's compression to its last code
word in the record buffer, and adds the pipeline fill to the coder and the packing of the last block.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Item
     - Period
     - Tile time
   * - 2,044 predicted points at one a cycle
     - 2,044
     - 2,044
   * - 4 anchors
     - 4
     - 4
   * - pass changes at up to 12 cycles
     - 108 (8 between passes, 1 before the swap)
     - 96 (8 between passes)
   * - pipeline fill and coder tail after the last issue
     -
     - 44
   * - budget without stalls
     - 2,156
     - 2,188
   * - requirement
     - 2,300
     - 2,300

The bank map leaves no read collision, so the 112 cycles left in the tile time are for write-backs that wait behind
fill writes and for coder back-pressure. The cycle model schedules every point of a tile against the bank map, the
write queue and a concurrent fill at every phase. The table below is the output of ``python3 model/cycle_model.py``
for a write queue of 4 entries and the worst fill phase (a continuous fill starting 14 cycles after the swap). The
issue column counts issue cycles, and the drain column the cycles from a pass's last issue to the next pass's first.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stride
     - Points
     - Issue
     - Stall
     - Drain
   * - anchors
     - 8
     - 4
     - 4
     - 0
     - 0
   * - 4x
     - 4
     - 4
     - 4
     - 0
     - 11
   * - 4y
     - 4
     - 8
     - 8
     - 0
     - 11
   * - 4z
     - 4
     - 16
     - 16
     - 0
     - 12
   * - 2x
     - 2
     - 32
     - 32
     - 0
     - 12
   * - 2y
     - 2
     - 64
     - 64
     - 0
     - 12
   * - 2z
     - 2
     - 128
     - 128
     - 0
     - 11
   * - 1x
     - 1
     - 256
     - 256
     - 0
     - 11
   * - 1y
     - 1
     - 512
     - 512
     - 0
     - 11
   * - 1z
     - 1
     - 1024
     - 1024
     - 0
     - 12
   * - sum
     -
     - 2048
     - 2048
     - 0
     - 103

The model gives a tile period of 2,151 cycles (2,148 with no fill) and a tile time of 2,183 (2,180), with a coder
tail of 44 cycles. The write queue holds at most 3 entries and never overflows, 57 write-backs lose their port to the
fill in the worst phase, and a queue of 8 entries gives the same figures. The built queue has 12 places.

The RTL is slower than the model by 13 cycles and stays within the requirement:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Cycles
     - Run
   * - tile period, swap to swap
     - 2,164
     - ``engine_tb +test=workload``
   * - compression start to the last payload word at the engine port
     - 2,199 to 2,238
     - ``engine_tb +test=workload``
   * - tile period, cycle model
     - 2,151
     - ``python3 model/cycle_model.py``

Latency
-------

A path's latency is the number of ``clk`` edges that capture its data, from the first register after its start to
the register at its end. Every engine's paths cross the same register stages, one station hop each way, so the
latencies are equal for every engine.

On the east side two ends are counted. A word reaches its lane of the output register first, but ``out_valid`` rises
only when the beat is full (4 words) or the record ends, so a header is seen at the port 3 edges after it reaches
lane 0.

.. list-table::
   :header-rows: 1
   :widths: 26 50 12 12

   * - Path
     - Capturing edges
     - To the lane
     - To ``out_valid``
   * - west port to buffer write
     - input register, conversion 1, conversion 2, column station, engine fill register, SRAM write
     - 6
     -
   * - engine to east port
     - column station, merger input, output register lane (from the engine's result register)
     - 3
     - 6
   * - record request to first word at the east port
     - merger request input, merger grant register, engine grant port register, engine result register (header),
       column station, merger input, output register lane 0 (from the engine's ``result_request`` register)
     - 7
     - 10
   * - loop, issue register to write-back
     - the twelve stages of the engine pipeline, without fill blocking
     - 12
     -

``tests/latency/run.sh`` measured every figure in the table, equal for all eight engines, and
``cluster_tb +test=latency`` passed. The limit of the specification is 7 edges a path. The west path and the engine
to east port path meet it also when counted to ``out_valid``. The record request path meets it only to the lane and
takes 10 edges to ``out_valid``, so it stays open. The latency check holds this path only to equality across the
engines. The request figure holds with the merger idle and ``out_ready`` high. While records flow, the next grant is
issued early and the request latency is hidden.

Throughput
----------

The cluster sustains 8 x 2,048 / T samples a cycle for a tile period of T cycles. At the required 2,300 cycles this
is 7.12, at the cycle model's 2,151 it is 7.62, and at the measured 2,164 it is 7.57. ``cluster_tb +test=workload``
measured 7.568 samples a cycle over 32 tiles at a compression ratio of 11.4 (2.8 bits a sample).

The output carries at most one 64-bit word a cycle, because the merger passes one record at a time over one column
link. At 7 samples a cycle a tile has 2,048 / 7 = 292.6 word cycles. We count every overhead at its worst, including
the padded lanes of each record's last beat:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Word cycles or bits
   * - word cycles a tile
     - 292.6
   * - padding of the last record's last beat, at most
     - -3 words
   * - headers, one per 31 payload words
     - x 31/32
   * - payload words
     - 280.5
   * - parameter word
     - -1 word
   * - bit stream
     - 17,888 bits
   * - padding of the bit stream, at most
     - -63 bits
   * - anchors, 4 x 32
     - -128 bits
   * - k fields, 64 x 4
     - -256 bits
   * - left for codes
     - 17,441 bits

This is 8.5 bits a sample (8.53 a coded point), the output-limited rate. A workload whose codes average more than
this runs at fewer than 7 samples a cycle, limited by the output. ``cluster_tb +test=lowratio`` measured 4.15 samples
a cycle at 15 bits a sample, with the link carrying 0.977 words a cycle.

Engine count and size
---------------------

The requirements estimated about 206,000 cells with eight engines, 24,000 in each engine and 14,000 in the top. The
routed design holds 402,774 cells flat: 46,707 in each engine (run e11) and 29,118 in the top (run c11), as
``scripts/shares.tcl`` counts them. Every count in this section is of standard cells without fill, decap and tap
cells. The SRAM macros (16 an engine) and the engine instances in the top are not counted.

The flow synthesizes each level flat, so its netlist does not name the modules. For the share of each module we
synthesized the RTL of both levels again with the flow's settings and the hierarchy kept (the ORFS synthesis with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, reading the RTL by read_slang with ``-D SYNTHESIS`` and
mapping to the ASAP7 slow-corner Liberty), and read ``stat -liberty`` for every module (runs e11h and c11h). Module
boundaries stop constant propagation and logic sharing between modules, so these runs map 2,518 more cells in the
engine and 3,084 more in the top than the flow. The last two rows of each table give that difference and the
flow's own count.

.. list-table:: Engine cells by module at synthesis
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Module
     - Cells
     - Flip-flops
     - Clock gates
     - Contents
   * - ``engine``
     - 1,128
     - 358
     - 1
     - port registers and the pipeline's clock gate
   * - ``fill_writer``
     - 739
     - 224
     - 2
     - fill register, bank map and buffer control
   * - ``tile_buffer``
     - 4,083
     - 0
     - 32
     - address and data selection of the 16 banks, and each bank's read and write clock gates
   * - ``pass_sequencer``
     - 240
     - 20
     - 0
     - pass and target order
   * - ``read_issue``
     - 1,590
     - 184
     - 0
     - issue stage with five bank maps, credits and stall checks
   * - ``read_crossbar``
     - 4,999
     - 179
     - 0
     - bank outputs to the five operands
   * - ``predictor``
     - 3,211
     - 202
     - 0
     - the two prediction stages
   * - ``quantizer``
     - 7,377
     - 547
     - 0
     - residual, the reciprocal and reconstruction multiplies, outlier decision
   * - ``write_queue``
     - 1,537
     - 576
     - 13
     - the 12 places of the write queue
   * - ``rice_coder``
     - 5,642
     - 2,493
     - 64
     - ring of 64 entries in flip-flops (2,176 of them), one clock gate an entry, block queue and choice of k
   * - ``bit_packer``
     - 3,938
     - 457
     - 0
     - bit stream packing into 64-bit words
   * - ``record_buffer``
     - 8,083
     - 4,058
     - 62
     - two record slots of 31 words of 64 bits in flip-flops (3,968 of them), one clock gate a word
   * - ``result_port``
     - 257
     - 74
     - 0
     - result register, grant and pause
   * - sum of the modules (run e11h)
     - 42,824
     - 9,372
     - 174
     -
   * - removed across module boundaries
     - -2,518
     - -10
     - 0
     -
   * - flow synthesis, flat (run e11)
     - 40,306
     - 9,362
     - 174
     -

The record slots and the coder's ring are flip-flops because the 16 banks hold exactly the two tile buffers and the
top has no SRAM (Open deviation). ``record_buffer`` and the coder's own logic around the ring take 13,725 cells and
6,551 flip-flops, which is 70% of the engine's flip-flops.

.. list-table:: Top cells by module at synthesis
   :header-rows: 1
   :widths: 22 10 10 58

   * - Module
     - Cells
     - Flip-flops
     - Contents
   * - ``input_port``
     - 870
     - 271
     - input register and ``in_ready``
   * - ``fp_converter``
     - 7,856
     - 544
     - eight ``fp_lane`` converters of two stages
   * - ``dealer``
     - 895
     - 237
     - framing, tile numbers and engine choice
   * - ``bound_setup``
     - 1,184
     - 208
     - shadow parameter set and the ``reciprocal_divider``
   * - ``bound_crossing``
     - 253
     - 49
     - bound transfer to ``clk`` with its synchronizers
   * - ``event_crossing``
     - 417
     - 82
     - status events and tile count to ``csr_clk``
   * - ``csr_port``
     - 836
     - 142
     - register port
   * - ``column_station`` (4)
     - 8,948
     - 1,684
     - fill registers, column links and reset registers of the four columns
   * - ``merger``
     - 5,458
     - 1,107
     - grants, pause buffer and output register
   * - ``reset_sync`` (2)
     - 6
     - 4
     - the two reset synchronizers
   * - ``cluster``
     - 2
     - 0
     - a tie cell and a buffer
   * - sum of the modules (run c11h)
     - 26,725
     - 4,328
     -
   * - removed across module boundaries
     - -3,084
     - 0
     -
   * - flow synthesis, flat (run c11)
     - 23,641
     - 4,328
     -

The flow then adds cells at each stage. The table counts instances by name and cell type in the databases of runs
e11 and c11 after each stage.

.. list-table:: Cells from synthesis to the routed level
   :header-rows: 1
   :widths: 26 10 10 54

   * - Step
     - Engine
     - Top
     - Reason
   * - flow synthesis
     - 40,306
     - 23,641
     - the tables above
   * - synthesis buffers removed
     - -3,421
     - -3,541
     - The timing repair of global placement removes them and buffers again from placed wire lengths.
   * - buffers of that repair
     - 2,909
     - 4,095
     - Slew, capacitance and long-wire repair of the placed nets (the engine had 779 slew and 140 capacitance
       violations before it).
   * - port buffers
     - 423
     - 591
     - a buffer at the signal pins, so that each pin has one known load and driver (the clock and scan chain pins
       have none)
   * - scan
     - 9
     - 5
     - The flip-flops are swapped for scan flip-flops one for one. The stitch adds a buffer at each chain end and an
       inverter where a chain or segment holds an odd count of flip-flops, because the flip-flops have only an
       inverted output. It also removes the tie cells of the scan outputs, which the RTL ties low.
   * - clock tree
     - 1,949
     - 222
     - Engine: 1,318 tree buffers (782 below the 62 record-word gates, 320 below the 64 ring-entry gates), 492 dummy
       loads that balance branches, 26 latency buffers, 73 leaf-balance stages and 40 buffers of the SRAM branch
       (Engine tree). Top: 19 trunk and tap buffers, 145 tree buffers, 33 dummy loads, 22 balance stages and 3
       far-sink repeaters (Cluster trunk).
   * - repair in the tree stage
     - 0
     - 20
     - setup and long-wire repair of the top with the tree in place
   * - hold buffers after the tree
     - 2,023
     - 1,973
     - Hold repair at FF with the clock tree in place. Many of these buffers sit on shift paths into SI pins
       (below).
   * - slew buffers on global routes
     - 224
     - 675
     - slew repair on the global routes' parasitics
   * - setup repair on global routes
     - 0
     - 14
     - rebuffering and cloning on the global routes' parasitics
   * - hold buffers on global routes
     - 2,285
     - 1,423
     - hold repair on the global routes' parasitics
   * - routed level
     - 46,707
     - 29,118
     - ``scripts/shares.tcl``
   * - not counted: tap cells
     - 3,365
     - 13,653
     - not logic
   * - not counted: fill and decap cells
     - 69,014
     - 163,825
     - not logic

Of the routed engine's 4,308 hold buffers, 2,560 drive the SI pin of a flip-flop, alone or in a chain, and 1,577
of the top's 3,396 do.
The engine's global-route repair reports 2,262 hold buffers inserted, 23 fewer than the database count, and the
difference has not been traced.

Against the estimate the engine is 16,306 cells over at synthesis and 22,707 over when routed. Synthesis is 72% of the
gap and the flow's additions are 28%, two thirds of them hold buffers. The top is 9,641 over at synthesis and 15,118
routed.

A smaller engine count would save area, but the rate of 7 samples a cycle is a requirement while the cell count was
only an estimate. With the measured tile period of 2,164 cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``ENGINES``
     - Samples a cycle
     - Against 7
   * - 6
     - 6 x 2,048 / 2,164 = 5.68
     - short
   * - 7
     - 7 x 2,048 / 2,164 = 6.62
     - short
   * - 8
     - 8 x 2,048 / 2,164 = 7.57
     - met

``ENGINES`` therefore stays 8, and the size above the estimate is listed as open.

Open deviation
==============

The requirements ask for a stream of contiguous length-headed tile records. No engine can hold a whole tile's output,
because the 16 banks hold exactly the two tile buffers and the top has no SRAM, and a tile's length is known only at
its end. A tile longer than one record therefore continues in further records, each length-headed and carrying its
tile number and record index, and records of different tiles interleave. The requirement's contiguous length-headed
tile record is not met as written, and this stays an open deviation.

Open items
==========

The following differ from the plan or from a limit and are not yet resolved. signoff/pending holds each with its
latest figure and run.

* Size: the cluster holds about 428,000 cells flat against the 206,000 of the requirements (section Engine count
  and size gives the cells by unit and their reasons).
* The engine's tree takes about 262 ps on average at SS in the flow (286.5 ps after the pin in flat timing, late
  arrivals), over the plan's 250 ps, and its latest flip-flop about 306 ps in the flow (331.9 ps flat) against 280
  (Clocking). Across both levels the limits hold: insertion 559.7 ps and skew 84.7 ps over every clock pin at SS
  (runs c17 with e16). The trunk meets its 230 ps: 226.0 to 227.8 ps to the engine pins once routed.
* Partition utilization lies about one point over the 53.5 to 54.5% band (55.39%, runs e15 and e16). The largest outline
  that the locked limits admit, an engine of 161.136 x 146.88 um (23,668 of at most 23,700 um2) in a cluster of
  241,714 um2, held the trial's routed cells at 54.51% (run e15u), since the repairs and the ECO add cells with
  the room they are given (12,147 um2 in e11, 12,541 um2 in e15u).
* The record request path takes 10 edges to ``out_valid`` at the east port (Latency).