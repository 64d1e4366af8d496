LANES from the first synthesis
==============================

The partition's size is set by ``LANES``. The plan asks for the value in
6 to 14 that brings one partition nearest 64,000 cells. We synthesized
``sfe_part`` at several values with the flow's own script, slow corner,
LVT, RVT and SLVT, registers kept as written, against the clock-only
constraints (714 ps) that stood in while the partition constraints were
written (``make part-lanes``).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, SRAMs included)
   * - 6
     - 48,986
     - 10,644
     - 11,484
   * - 8
     - 58,975
     - 11,898
     - 12,841
   * - 9
     - 65,035
     - 12,525
     - 13,674
   * - 10
     - 69,152
     - 13,152
     - 14,240
   * - 12
     - 80,218
     - 14,406
     - 15,781
   * - 14
     - 93,816
     - 15,660
     - 17,427

The first full synthesis at the RTL's default of 12 gave 81,753 cells and
14,406 registers (15,882 um2), a quarter over the estimate. Each lane adds
about 5,000 to 5,500 cells and 630 registers.

Decision
--------

We take ``LANES = 9``: 65,035 cells, 1,035 over the target, where 8 falls
5,025 short and 10 lands 5,152 over. The three SRAMs are 4,213 um2 of the
area, so the standard cells come to 9,461 um2 before the scan swap and
10,530 um2 after it, taps included. That sizes the partition outline at
56% (see the floorplan record).

What this leaves open
---------------------

- The partition keeps 12,525 registers at LANES 9, against the plan's
  estimate of about 8,000 scan flops. With the ten chains of the
  partition's ports a chain holds 1,253 flops, over the plan's limit of
  about 1,000. Thirteen chains would hold 964 each.
- The counts were taken on the RTL of the day. Later synthesis runs of the
  same LANES moved by under 0.2% as the units changed.

Second count and the change to 8
--------------------------------

Later timing work on the scheduler, lanes and compaction grew the
partition by about an eighth. The same synthesis settings on that RTL gave
these counts (commit e88d97e):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
   * - 8
     - 66,313
     - 13,458
   * - 9
     - 72,909
     - 14,217
   * - 12
     - 91,364
     - 16,502
   * - 14
     - 103,472
     - 18,020

We now take ``LANES = 8``, the value nearest 64,000 cells, and it moves
into the shared package so that the top instantiates the partition with
no override. At 8 the outline sized from the first synthesis holds the
partition at 55.6% at floorplan and 57.5% placed (run 19), where 9 would
have pushed it past 62%. The workload's program binds four fields a word,
so its throughput does not change; words with nine to sixteen fields take
two passes where they took one or two.
