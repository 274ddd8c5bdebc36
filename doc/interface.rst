====================
Dieppe-ICE interface
====================

The cluster takes FP32 tiles on a 256-bit input stream at its west edge and sends length-headed records on a 256-bit
output stream at its east edge. A register port on its own clock sets the error bound and reports status. This
document gives everything that can be seen at these ports and at the engine partition's ports, and is meant to be
complete enough to verify from. The algorithm behind the records is in *Dieppe-ICE specification*.

Cluster ports
=============

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 11 14 49

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - core reset, active low, synchronized inside
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west, at the spine
     - a beat is offered
   * - ``in_first``
     - in
     - 1
     - ``clk``
     - west, at the spine
     - the beat is the first of a tile
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - west
     - eight FP32 samples
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - the cluster takes a beat at the next edge
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east, at the spine
     - a beat is offered
   * - ``out_first``
     - out
     - 1
     - ``clk``
     - east, at the spine
     - the beat carries a record header in lane 0
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - east
     - four 64-bit record words
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - the receiver takes a beat at the next edge
   * - ``csr_clk``
     - in
     - 1
     -
     - south
     - register port clock
   * - ``csr_rst_n``
     - in
     - 1
     - none
     - south
     - register port reset, active low, synchronized inside
   * - ``csr_req``
     - in
     - 1
     - ``csr_clk``
     - south
     - access request
   * - ``csr_write``
     - in
     - 1
     - ``csr_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 4
     - ``csr_clk``
     - south
     - register address
   * - ``csr_wdata``
     - in
     - 32
     - ``csr_clk``
     - south
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``csr_clk``
     - south
     - access complete
   * - ``csr_rdata``
     - out
     - 32
     - ``csr_clk``
     - south
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan enable, also SE of every clock gate, low in mode ``func``
   * - ``scan_in``
     - in
     - 17
     - ``clk``, ``csr_clk``
     - south
     - chain inputs, 0 to 15 on ``clk``, 16 on ``csr_clk``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, ``csr_clk``
     - south
     - chain outputs, as ``scan_in``

The port budgets count from the mean clock arrival at the port registers of each group.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``in_*``
     - 625 ps
     - 625 ps
     - BUFx4
     - 5 fF
   * - ``out_*``
     - 500 ps
     - 500 ps
     - BUFx4
     - 5 fF
   * - ``csr_*``
     - 4.5 ns
     - 4.5 ns
     - BUFx2
     - 5 fF

The minimum delays are 0. The stream budgets apply in mode ``func``, the register port budget against ``csr_clk``.

Input stream
============

A beat transfers when ``in_valid`` and ``in_ready`` are both high at a rising ``clk`` edge. Sample i of a beat is in
bits 32i + 31 to 32i of ``in_data``. A tile is 256 beats, and beat k (0 to 255) holds the points with
x = 8 (k mod 2) + i, y = (k / 2) mod 16 and z = k / 32 (integer division).

``in_first`` is high on beat 0 of every tile and low on the others. ``in_ready`` is:

* high within a tile, on beats 1 to 255, because the fill path never stalls;
* after the edge that takes beat 255, still high if another engine is free, and otherwise low until 3 edges after
  some engine's ``fill_free`` rises;
* low from the 2nd ``clk`` edge after ``rst_n`` falls, since it is the AND of its register and the inverted
  synchronized reset;
* after a reset, low until 2 edges after the core's parameter set becomes valid. For a core reset alone, or both
  resets released together, this is 51 to 62 edges after ``rst_n`` rises. The count depends on the phase of
  ``csr_clk``, because the register port starts the reload.

``in_valid`` may fall, and ``in_first`` and ``in_data`` may change, before a beat transfers. Only beats that transfer
count, and a tile whose ``in_valid`` falls between beats resumes with the next beat that transfers.

Framing
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat that transfers
     - Outcome
   * - ``in_first`` high where a tile must start
     - a new tile, dealt to the next free engine
   * - ``in_first`` high on beat 1 to 255 of a tile
     - the interrupted tile is dropped and gives no records. The new tile restarts in the same engine with a new
       tile number and the current parameter set. STATUS bit 1 is set.
   * - ``in_first`` low where a tile must start
     - the beat is discarded and STATUS bit 1 is set. Beats are discarded until one with ``in_first``.

After a core reset a tile must start, so the beats before the first ``in_first`` are discarded as under the last
rule, but without setting STATUS bit 1.
The tile number is a 16-bit count of the first beats accepted since the core reset, wrapping, with the first tile
numbered 0, which goes to engine 0. An interrupted tile uses up its number, so the numbers in the output can have
gaps. Each tile takes the parameter set that is valid at its first beat and keeps it to the end. Only samples of
beats delivered to an engine can set the saturation bit.

Output stream
=============

A beat transfers when ``out_valid`` and ``out_ready`` are both high at a rising ``clk`` edge. Once ``out_valid`` is
high it stays high, with ``out_data`` and ``out_first`` stable, until the beat transfers. A core reset is the only
exception. Word i of a beat (lane i) is in bits 64i + 63 to 64i of ``out_data``. ``out_valid`` rises when the beat
holds 4 words or the last word of a record.

A record is its header word and 1 to 31 payload words. The header is in lane 0 of a new beat and the other words
follow in lane order, so a record of L payload words takes ceil((L + 1) / 4) beats. The lanes after the last word of
a record are zero. ``out_first`` is high exactly on the beats that carry a header.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - tile number
   * - 47:40
     - engine index (0 to 7), engine 2c is N_c and engine 2c + 1 is S_c
   * - 39:32
     - record index within the tile, from 0
   * - 31:25
     - zero
   * - 24
     - 1 on the last record of the tile
   * - 23:5
     - zero
   * - 4:0
     - payload length L (1 to 31)

A tile's payload is cut into records of 31 words in order, and the last record holds the rest. Payload word 0 of a
tile is the parameter word, and the others are the tile's bit stream.

.. list-table:: Parameter word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:32
     - bound B as FP32
   * - 31:24
     - step exponent s modulo 256. A reader maps 120 to 255 to s - 256, so s = -134 is sent as 122.
   * - 23:10
     - zero
   * - 9:0
     - bin width W

The bit stream is packed MSB first, so its first bit is bit 63 of payload word 1. It holds the anchors, the 64 blocks
and zero padding to a 64-bit boundary, as *Dieppe-ICE specification* gives them under Golomb-Rice code. A tile has
1 + ceil(bits / 64) payload words.

The records of one tile leave in order. Records of different tiles interleave in any order, and tiles need not leave
in the order of their numbers. A receiver that sees ``out_first`` while a record is unfinished drops the unfinished
record and starts the new one, which is how it finds the records again after a core reset.

Register port
=============

Handshake
---------

Every access is a four-phase handshake on ``csr_clk``. The port samples its inputs and changes its outputs at rising
``csr_clk`` edges.

#. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until
   ``csr_ack`` is high.
#. The port raises ``csr_ack`` when the access is complete. After a read, ``csr_rdata`` holds the read value from
   the acknowledge until the next access. After a write or a CSR reset it reads zero.
#. The host lowers ``csr_req``.
#. The port lowers ``csr_ack`` at the 2nd edge after ``csr_req`` falls. The host raises ``csr_req`` again only
   after ``csr_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - ``csr_ack`` rises
   * - read, write other than an accepted BOUND write, rejected BOUND write
     - at the 2nd ``csr_clk`` edge after ``csr_req`` rises
   * - accepted BOUND write while the core is in reset
     - at the 2nd edge, at once
   * - accepted BOUND write while the core runs
     - when its transfer to the core completes, about 10 cycles (``cluster_tb +test=csr``)

The limit for a BOUND write is 64 ``csr_clk`` cycles, which also covers a reload in progress. The core's parameter set
is updated 31 ``clk`` cycles after the core sees the synchronized request. ``csr_ack`` is its register ANDed with the
inverse of the register port's synchronized reset, so it is low while that reset is active.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 16 58

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0
     - ID
     - RO
     - 0x1CE0_0100 + ``ENGINES``
     - [31:16] design code 0x1CE0, [15:8] version 0x01, [7:0] engine count (0x1CE0_0108 for 8 engines)
   * - 0x1
     - BOUND
     - RW
     - 0x3F80_0000 (1.0)
     - error bound, FP32 positive normal
   * - 0x2
     - STATUS
     - RW1C
     - 0
     - bit 0 saturation, bit 1 framing, bit 2 bound rejected, all sticky. Bits 31:3 read 0.
   * - 0x3
     - TILES
     - RO
     - 0
     - tiles whose last record has left the output port, modulo 2^32. Each crossing adds at most 65,535.
   * - 0x4 to 0xF
     - none
     - RO
     - 0
     - read 0, writes ignored and acknowledged

A BOUND write is accepted when ``csr_wdata`` is a positive normal FP32 number (sign 0, biased exponent 1 to 254).
It then updates BOUND and starts a transfer to the core, even when the value is unchanged. Any other value leaves
BOUND unchanged, sets STATUS bit 2 and is acknowledged at once. Writing a 1 to a STATUS bit clears it. An event that
arrives in the cycle of a clearing write leaves its bit set. Writes to ID and TILES are ignored and acknowledged. The
saturation bit is set only by samples of beats delivered to an engine.

Bound transfer and status events
--------------------------------

The register port sends a held copy of BOUND to the core with a four-phase level handshake, a request in
``csr_clk`` and an acknowledge in ``clk``. Transfers run one at a time, and one starts:

* after every accepted BOUND write;
* after a CSR reset, once the acknowledge synchronizer reads low;
* after a core reset, when the core reports (through a synchronizer) that it has no valid parameter set.

The register port learns that the core is in reset from a registered copy of the synchronized core reset, which it
synchronizes into ``csr_clk``. The core keeps its old set until a new one replaces it in one cycle, so ``in_ready``
does not fall during the reload after a CSR reset. The core starts the divider when it is idle, its acknowledge is low
and the synchronized request is high. It raises the acknowledge and replaces its parameter set only if the request
has stayed high for the whole division. Otherwise it drops the result and starts again on the next high request.

Tiles whose first beat is accepted at a ``clk`` edge after a BOUND write's ``csr_ack`` rises use the new bound. A
tile whose first beat is accepted after the core's update and before the acknowledge may use either bound.

Saturation and framing events and the count of finished tiles cross from ``clk`` to ``csr_clk`` by four-phase
handshakes that carry a held value. Events and counts that arrive during a handshake join the next one, and the count
carried by one handshake saturates at 16 bits. An event shows in STATUS, and a tile in TILES, within 200 ns from the
``clk`` edge at which the beat that causes the event transfers at the input, or at which the tile's last beat
transfers at the output. TILES never counts a tile before its last beat has transferred.

Engine ports
============

Every engine port lies on the spine-facing edge (south in R0) and is registered inside the engine within 10 um of
its pin. All are on ``clk`` except the scan ports, which are used in mode ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the column station, active low, registered once at the pin
   * - ``fill_valid``
     - in
     - 1
     - a fill beat for this engine
   * - ``fill_first``
     - in
     - 1
     - first beat of a tile, with the tile fields below valid
   * - ``fill_data``
     - in
     - 256
     - eight converted int32 points, point i in bits 32i + 31 to 32i
   * - ``fill_tile``
     - in
     - 16
     - tile number
   * - ``fill_step``
     - in
     - 8
     - s modulo 256 (120 to 255 stand for s - 256)
   * - ``fill_bound``
     - in
     - 32
     - B as FP32
   * - ``fill_width``
     - in
     - 10
     - W
   * - ``fill_reciprocal``
     - in
     - 28
     - R
   * - ``fill_free``
     - out
     - 1
     - registered, the filling buffer is empty, so the engine can take a new tile
   * - ``result_valid``
     - out
     - 1
     - ``result_data`` holds a record word in this cycle
   * - ``result_data``
     - out
     - 64
     - record word
   * - ``result_request``
     - out
     - 1
     - the engine holds a complete record that has not been granted
   * - ``result_grant``
     - in
     - 1
     - one-cycle grant of one record
   * - ``result_pause``
     - in
     - 1
     - all engines hold back their record words
   * - ``scan_en``
     - in
     - 1
     - scan enable, also SE of every clock gate
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Fill
----

Edges below are counted at the engine's own port registers.

* A beat with ``fill_valid`` high writes its four words into the filling buffer, beat k holding points 8k to 8k + 7.
  A beat registered at edge A is written to the SRAM at edge A + 1.
* ``fill_first`` counts only with ``fill_valid``. It starts the fill at beat 0 and takes the tile number and
  parameters, which the engine holds until the tile is compressed. It does so also in the middle of a fill, which
  drops the partial tile. This is how the cluster restarts a tile after a framing error.
* A fill is complete after 256 beats.
* ``fill_free`` is a register that is high while the filling buffer is empty. It falls 2 edges after the edge that
  registers an accepted ``fill_first`` and rises 1 edge after the swap edge.
* The buffers swap in the cycle in which the loop is idle (last write-back of the compressing tile done) and the
  filling buffer is full. The first anchor of the new tile issues in the next cycle.
* Beats while no fill is open are ignored, and so is a ``fill_first`` while the filling buffer holds a complete
  tile. Both are protocol errors that the cluster never sends.

Result
------

``result_grant`` and ``result_pause`` are registered at the port.

* ``result_request`` rises at the edge where a record closes (31 payload words, or the last record of a tile) and
  stays high while a complete record waits that has not been granted. An engine holds two record slots of 31
  payload words, so the coder keeps running while one record waits.
* Let g be the edge at which the engine registers ``result_grant`` high. A send starts when the registered grant is
  high and the head slot holds a complete record. The header and then the payload words leave one at each edge
  after g at which the registered ``result_pause`` is low, the first at g + 1 at the earliest. ``result_valid`` is
  high in the cycle after each such edge.
* ``result_valid`` and ``result_data`` are zero while nothing is sent.
* ``result_request`` for the granted record falls at edge g + 1. It stays high if another complete record waits.
* A grant that finds no complete record, or arrives during a send, is ignored and flagged by an assertion.
* The engine writes zero into header bits 47:40. The merger writes the engine index there.
* The engine never requests again for a record already granted. The merger never grants an engine again before the
  last word of its current record has arrived, and it may grant another engine earlier.
* ``result_pause`` reaches every engine on the same edge, so a granted engine and the engine still sending count the
  same unpaused edges.

The merger issues the next grant once the current header has arrived and the current record's remaining words fit
the unpaused slots of the last four cycles. Records of at least 4 payload words then leave back to back, a record of
L < 4 payload words leaves a gap of 4 - L cycles, and a second grant to the same engine leaves 4. The merger raises
the pause when its buffer count, plus the word arriving, plus the unpaused slots of the last four cycles reaches 8.
Up to 4 words arrive after the pause rises, and the buffer holds 8. The gaps above are those at the merger input.
While the buffer still holds words after ``out_ready`` has been low, the output shortens each gap by up to that many
cycles.

Counted from the edge r at which an engine's ``result_request`` register rises, with the merger idle:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Register
     - Edge
   * - merger request input
     - r + 1
   * - merger grant
     - r + 2
   * - engine grant register
     - r + 3
   * - header in the engine result register
     - r + 4
   * - column station
     - r + 5
   * - merger input
     - r + 6
   * - output register, lane 0
     - r + 7
   * - ``out_valid`` at the port with the header
     - r + 10

The header is thus at the port 6 edges after the engine result register and 3 edges after it reaches lane 0, because
``out_valid`` waits for a full beat or the record end. ``tests/latency/run.sh`` measured these figures for every
engine. The limit of 7 edges is met to the lane and not to ``out_valid`` at the port, which is open.

Resets
======

Both resets are asynchronous at the port, and both of their edges are synchronized by two flip-flops in the domain
they reset. Every other flip-flop resets synchronously. Each reset must be held low for at least 40 ns, and at least
4 ``csr_clk`` cycles and 32 ``clk`` cycles, alone or together with the other.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the core: the input port, converter, dealer, shadow parameter set, stations and merger from the 2nd
       ``clk`` edge after ``rst_n`` falls. A waiting beat keeps ``out_valid``, ``out_data`` and ``out_first`` until
       the 3rd edge. The engines enter and leave reset 2 edges after the cluster logic (station register and engine
       pin register), all on the same edge. Tiles in flight and their records are dropped. The tile count restarts
       at 0, and beats are discarded until one with ``in_first``. Every CSR value is kept. The core has no valid
       parameter set until the reload after the reset.
   * - ``csr_rst_n``
     - Gates ``csr_ack`` low from the 2nd ``csr_clk`` edge after ``csr_rst_n`` falls and restores the register
       defaults (BOUND 1.0, STATUS 0, TILES 0), then reloads the core's shadow set with the default. Tiles whose
       first beat is accepted before the shadow set is updated use the old bound, and the update comes at most 8
       ``csr_clk`` cycles after ``csr_rst_n`` rises. The core keeps running.
   * - both
     - Both of the above. One reload with the default bound runs after both have ended.

Minimum length
--------------

The 4 ``csr_clk`` cycles and 32 ``clk`` cycles cover what each reset must clear:

* The ``clk`` synchronizer asserts its output at most 3 edges after ``rst_n`` falls and releases it at most 3 edges
  after ``rst_n`` rises, so the core is in reset for at least 29 cycles. The engines follow 2 edges later (station
  register and engine pin register), and every synchronous reset takes effect at its first edge.
* The register port sees the core reset through its own synchronizer of ``rst_n``. Four ``csr_clk`` edges give at
  least one clean sample and one cycle of synchronized reset, which acknowledges a pending BOUND write and makes the
  port wait for the core's report before the reload.
* The ``csr_clk`` synchronizer keeps the register port in reset for at least 2 cycles. The bound transfer request is
  therefore low for at least 20 ns, 16 ``clk`` cycles, and the core sees it low through its synchronizer and drops
  any division in progress.
* The receivers of the ``clk`` to ``csr_clk`` handshakes return to idle, and their senders see the acknowledge low.

Ports during and after a reset
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - During ``rst_n``
     - After ``rst_n``
   * - ``in_ready``
     - low from the 2nd edge after ``rst_n`` falls. Beats taken at the 1st and 2nd edges after ``rst_n`` falls are
       dropped.
     - as under Input stream. Beats are discarded until one with ``in_first``, without setting the framing bit.
   * - ``out_*``
     - ``out_valid`` low from the 3rd edge after ``rst_n`` falls, even on a beat not yet taken
     - records only of tiles accepted after the reset. The first beat carries a header and ``out_first``.
   * - ``csr_*``
     - accesses served. A BOUND write updates BOUND and is acknowledged at once, and the tiles after the reset use the
       written value. No bound transfer starts while the core is seen in reset, and one still waiting is withdrawn.
     - a BOUND write waits for the reload and then transfers as usual
   * - engine ports
     - the engine acts on its registered ``rst_n``: ``fill_free``, ``result_request`` and ``result_valid`` low,
       fill beats ignored
     - ``fill_free`` rises one edge after the engine's internal reset ends

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - During ``csr_rst_n``
     - After ``csr_rst_n``
   * - ``csr_*``
     - ``csr_ack`` low, nothing is accepted
     - accesses are served from the 3rd ``csr_clk`` edge after ``csr_rst_n`` rises. An access whose ``csr_req`` is
       high then is acknowledged at the 4th edge, and an accepted BOUND write as under Handshake. It is carried out
       even if it was acknowledged before the reset.
   * - ``in_*``, ``out_*``
     - unaffected, tiles use the old bound
     - unaffected. Tiles whose first beat is accepted after the reload use 1.0.

Events and tiles near a CSR reset are counted as follows. After the reset, TILES counts at least every tile whose last
record leaves more than 200 ns after ``csr_rst_n`` rises, and at most every tile whose last record leaves later than
200 ns before ``csr_rst_n`` falls, so TILES and STATUS can include events from just before the reset. STATUS
follows the same rule for its events. A core reset can lose events and tiles from the 200 ns before ``rst_n`` falls
(about 100 ns as built) until ``rst_n`` rises, and never counts one twice.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - fill write and write-back on one bank's write port in one cycle
     - The fill wins. The write-back waits in the write queue and retires at the first cycle the port is free. The
       target then takes 14 to 16 cycles from issue to write-back instead of 12.
   * - fill and loop on one SRAM word
     - Cannot happen. The fill writes only the filling buffer and the loop uses only the compressing one.
   * - loop read and write-back of one SRAM word in one cycle
     - The read returns the old contents. Only the written half of the word changes.
   * - read of a word still in the write queue
     - Cannot happen within a pass, because no target reads another target of its pass. The next pass starts only
       when every write-back of the pass is done. Pass 4x follows the anchors at once, because it reads only filled
       points.
   * - two or more engines ready for the merger
     - Round-robin, starting from the engine after the last one granted (engine 0 first after a core reset).
   * - two or more free engines at a tile start
     - Round-robin, starting from the engine after the last one dealt (engine 0 first after a core reset).
   * - early grant while the output is paused
     - The granted engine waits out the current record's remaining words, counted in unpaused cycles.
   * - BOUND write and a tile start
     - A tile whose first beat is accepted at a ``clk`` edge after the write's ``csr_ack`` rises uses the new bound.
       Between the core's update and the acknowledge the order is free.
   * - BOUND write during a reload
     - The write's transfer follows the reload, and the write is acknowledged when its own transfer completes.
   * - BOUND write during a core reset
     - BOUND is updated and the write is acknowledged at once. The reload starts only after the reset is seen to end,
       so it carries the new value.
   * - core reset during a bound transfer
     - The core drops the division. The pending write is acknowledged at once, and the reload after the reset carries
       the current BOUND.
   * - CSR reset during a bound transfer
     - The request falls and the core drops the division. After the reset the default bound is transferred, and tiles
       accepted before it completes keep the old bound.
   * - core reset during a CSR access
     - The access completes. Reads are unaffected, and a BOUND write is handled as a write during a core reset.
   * - clearing write and a new event on one STATUS bit
     - The bit stays set.
   * - ``in_first`` in the middle of a tile
     - The new tile restarts in the same engine, as under Framing.
