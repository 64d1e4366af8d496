Partition placement
===================

Floorplan
---------

The outline comes from the synthesized netlist at ``LANES = 9``: the
standard cells are counted at the area of their scan twins, taps are
added, and the core is sized so that they fill 56% of the core less the
three SRAMs and their 2 um halos.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 166.86 x 150.12 um
   * - core
     - 164.70 x 147.96 um
   * - standard cells with taps, after the scan swap
     - 10,530 um2
   * - SRAMs with halos
     - 5,470 um2
   * - utilization at the floorplan, the plan's definition
     - 55.7%
   * - utilization after placement and repair
     - 58.0%
   * - sign-off's figure (SRAMs counted)
     - 62%

The staging pair stands on the south edge, back to back, with u_stage0
facing the 27 um band of port registers along the spine edge and u_stage1
facing the unpack logic. u_result holds the north-east corner and faces
the compaction logic. All 341 signal pins lie on the spine edge between
3 and 62 um, below u_result: ``row_`` lowest, then ``cfg_``, the clock and mode
pins, ``scan_``, row_free and ``out_`` highest. They alternate between M4 and M6,
and the M6 pins keep off the rows of the M6 supply straps.

First placement (run 3)
-----------------------

12,525 flops became scan flops, and ten chains of 1,248 to 1,253 flops
were stitched by place after a first global placement. scan_en reaches
them through a tree of 556 buffers, none driving more than 24 loads.

Setup missed by 40.9 ps (TNS -10.3 ns over 1,385 endpoints). The worst
paths are logic, not wire (``reports/place_failing.tsv``):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
     - gates
     - logic (ps)
   * - u_sched.gen_col
     - u_sched.gen_start, cur_shift, word_cur, word_prev, gen_bits,
       u_staging.fetch_count
     - -40.9
     - 19 to 22
     - 460 to 564
   * - u_columns.trail_col, lead_col
     - u_columns.trail_bits, lead_bits
     - -40.0
     - 18 to 21
     - 603 to 619
   * - u_lane[i].u_lane.s4_col
     - u_lane[i].u_lane.s5_a_less, s5_a_equal, s5_b_greater, s5_b_equal
     - -35.3
     - 9 to 14
     - 380 to 524, with 60 to 120 ps of wire
   * - u_compact.s8_length
     - u_compact.s9_open_offset, s9_offset, s9_total, u_chunk
     - -34.8
     - 11 to 17
     - 540 to 606

The scheduler's binding step (S2) and the column seed logic need about 20
gates in one cycle. The lane compares (S5) fetch the bound column's
constants from u_columns by s4_col, so their paths also cross 60 to 120 um
of the partition. The prefix sum of widths in u_compact (S8 to S9) is the
fourth group.

Later runs
----------

The RTL of the scheduler changed between runs 3 and 4, and setup went to
+13.8 ps with no failing endpoint. Run 5, on the latest RTL with the pins
spread over M4 and M6, reads +3.6 ps. The nearest paths are still
u_sched.gen_col into word_cur, word_prev and u_staging.fetch_count, so the
scheduler stays the partition's longest logic.

- Hold at placement reads -2.1 ps on ideal clocks. It is left to the clock
  tree step.
- SLVT is 14.4% of the cells, under the 32% bound.
- The global router expects the partition to route: its fullest spot
  (147, 65 um, at the mouth of u_result's pin channel) asks for 117%, and
  2% of the die asks for more than 100%.

Fourteen chains and measured budgets
------------------------------------

The RTL now has 14 scan ports, and the chains hold 952 to 962 flops
(``scan_chains.rst``). The timing views are written one corner a session
(SS with the LEF, then TT and FF), from the constraints without the port
drivers. With the port budgets measured on the placed top
(``port_budgets.rst``) the partition met setup at placement by 11.5 ps in
run 18 and by 15.4 ps in run 19, on the latest RTL (60,715 cells, 13,458
registers). The global router expects it to route (119% at the fullest
spot, 48 tracks over 115%). We also tried the pins over the whole spine
edge, with the pins beside ``u_result`` on M6 alone, which the partition
reaches over the SRAM. That placement met setup as well, but the top
routed worse with it (``spine_congestion.rst``), so the pins stay on the
southern half.

What failed or went unchecked
-----------------------------

- Nothing has been routed, and hold has not been judged after a clock
  tree.
