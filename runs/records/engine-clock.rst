========================================================
Engine outline, clock tree and global route (e04 to e06)
========================================================

The engine was reshaped to 159.84 x 142.56 um (core 157.68 x 140.4 um) so that the cluster die comes out twice as
wide as tall, and taken through the clock tree and global routing (``make engine-grt``, eight threads). The core
area is that of run e03, and placement gave the same 51% with a better slack, because the logic band below the macro
rows is shorter::

    Design area 11250 um^2 51% utilization.
    Setup at slow: WNS 177.7 ps, TNS 0.0 ps
    Hold WNS over both corners: -19.4 ps

Tree builder settings
=====================

The first tree, with the platform's LVT buffers and level balancing, clocked the flip-flops 334 to 408 ps after the
clock pin (mean 380 ps). The worst path showed four delay buffers at the root, added to match the deepest gated
branch, and three levels under each record word's gate. Four builds from the same placement, each read with the
same script at SS:

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - Flip-flop arrival (ps)
     - Clock buffers
   * - LVT BUFx12, level balancing (stock clusters)
     - 334 to 408, mean 380
     - 1,494
   * - LVT BUFx12, level balancing, clusters of 40 within 60 um
     - 287 to 399, mean 355
     - 1,269
   * - SLVT BUFx12, clusters of 40 within 60 um
     - 253 to 343, mean 303
     - 1,269
   * - SLVT BUFx12 and BUFx16f, clusters of 80 within 100 um
     - 249 to 325, mean 298
     - 1,246

The last is kept. The gated branches set the depth (174 clock gates, each with a tree of its own), so the
engine's insertion budget was re-derived at 300 ps mean and 330 ps to the latest flip-flop, and the trunk's at
250 ps.

SRAM branch
===========

The first SRAM branch put the pins 20 to 43 ps after the flip-flop mean instead of before it. The path showed the
cause::

     1   25.7  389.4  183.9 1637.5 ^ tile_buffer.bank[0].tile_bank.write_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
               292.2    3.7 1641.2 ^ tile_buffer.bank[0].tile_bank.memory/wclk (fakeregfile_128x64)

Each gate now drives its pin through a BUFx6f and stands beside the pin. The 32 pins then lay within 5.4 ps of each
other, and the delay line put them 37.7 to 43.0 ps ahead of the flip-flops (three stages, the last a BUFx3).

Hold after the tree
===================

With the chains stitched by location, 9,165 endpoints missed hold after the tree, nearly all of them scan inputs,
and repair stopped at its buffer limit::

    [INFO RSZ-0046] Found 9165 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9054 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Neighbours in a chain stood on different gated trees, up to 76 ps apart. Chains are now walked one gated clock at a
time, and the hold margin went from 20 to 10 ps::

    [INFO RSZ-0046] Found 1116 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2193 hold buffers.

Global route
============

Run e05 did not converge: 30 extra iterations left a horizontal overflow at x = 60 to 80 um, y = 18 to 36 um, above
the result ports, and the router began to drop the clock roots' double-spaced rule (``GRT-0273``). That area held
466 of the coder's ring and record flip-flops at 76% cell density, and 132 of the nets in its overflowing cells were
clock nets. The run was stopped.

.. list-table::
   :header-rows: 1

   * - e05 extra iteration
     - Overflowing cells
     - Overflow
   * - 5
     - 1,017
     - 102,848
   * - 10
     - 82
     - 7,632
   * - 20
     - 67
     - 855
   * - 25
     - 156
     - 1,155

Run e06 lowered the placement density target from 0.60 to 0.55 and built the tree without the double-spaced rule.
Global routing converged (5 extra iterations showed 62 overflowing cells along the fill pins, then none), at a
placed slack of +117.2 ps instead of +177.7 ps. After the tree the flip-flops were clocked at a mean of 303 ps, the
SRAM pins led by 39.0 to 44.3 ps, and hold repair inserted 3,107 buffers.
