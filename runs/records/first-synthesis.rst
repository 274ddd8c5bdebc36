==========================================
First synthesis and the choice of ENGINES
==========================================

Both levels were synthesized at full size as soon as their RTL was complete. The engine was mapped with the
flow's script at the slow corner (``make engine-synth``) and on its own with an area-oriented mapping; the top was
synthesized with the engine as a black box (``make cluster-synth``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Area mapping (cells)
     - Flow synthesis (cells)
     - Placed with scan (cells)
     - Flip-flops
   * - engine
     - 24,000
     - 34,824
     - 40,322
     - 44,485
     - 9,358
   * - cluster top
     - 14,000
     - 16,816
     - 23,555
     - 23,419
     - 4,328

The engine is about 45% over its estimate. Flip-flops are 57% of its standard-cell area: the two record slots
(2 x 31 words of 64 bits, 4,058 flip-flops in ``record_buffer``) and the two block buffers of the coder are
flip-flops, because the 16 banks hold exactly the two tile buffers. The top is over its estimate mainly because every
data register has a synchronous reset (about 4,000 gates) and the merger has an 8-word pause buffer.

With eight engines the cluster has about 8 x 44,500 + 23,400 = 379,000 placed cells, against 206,000 planned.
Six engines would come nearest the planned total, but the rate would fall under the requirement:

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Samples a cycle at 2,164 cycles a tile
     - Requirement
   * - 6
     - 5.68
     - at least 7, not met
   * - 7
     - 6.62
     - at least 7, not met
   * - 8
     - 7.57
     - met

The tile period is the engine workload's figure (``engine_tb +test=workload``), and the cluster workload measures
7.568 samples a cycle with eight engines (``cluster_tb +test=workload``). The size is an estimate and the rate is a
requirement, so ``ENGINES`` stays 8. The cell count stays listed as open, and the engine's record storage is the first
place to look for a smaller design.
