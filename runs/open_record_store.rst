Open record's store (runs 51 to 54)
===================================

A record longer than a word used to send the projected fields that end
before its decision through the crossbar at once, with a placeholder pass
bit and a take-back in the packer if it then failed. Such a record cost
crossbar cycles whether it passed or not (review case 44). The partition
now writes those lanes into the open record's store and sends them only
if the record passes (*Design plan*, Payload of a pass). Two review
readings came before the RTL (review cases 54 to 60). The bench runs
written for the change fail on the old RTL (commit ebb4f82) and pass on
the new one (commit 6b4e939):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - bound
   * - ``long_records``, failing records, ``LANES`` 8 and 14
     - rows freed 773 cycles apart
     - 263
     - 264
   * - ``long_records``, passing records, one-bit decision
     - 773
     - within the bound
     - twice the interface's count (601) and 8
   * - ``long_records``, fourteen projected columns
     - 1,156
     - within the bound
     - twice the interface's count (912) and 8
   * - ``filter_rate``, ``filter_lanes``
     - 263
     - 263
     - 264
   * - ``workload``, ``scan_select``
     - 252.6, 250.5 bits a cycle
     - 252.6, 250.5
     - at least 230

Payloads matched the reference in every run, before and after. The
top's new run ``constants`` fails with each of the top's mutant survivors
26 and 29 planted in a copy of the lane (4 to 6 errors over five seeds)
and passes without them.

Synthesis gives 59,526 cells and 13,446 registers against 58,021 and
12,707 before. The store adds 15 entries of 71 bits, and the take-back's
copy of the placeholder's word, its patch flags and the commit pointer
are gone. The review had estimated about 4,600 cells for the store alone.

Layout
------

- Partition run 51 on the frozen outline: the floorplan check passes
  again (placed 0.572 against 0.55 to 0.60). Sign-off passed 27 checks
  (setup +9.7 ps, hold +1.7 ps) and failed ``ir``:

  ::

     FAIL  ir           1 of 2 items passed, 1946 s
             fail drop/VDD: 0.56914 % (at most 0.5), 3.98 mV at clkbuf_leaf_1_clk (48.492, 81.27)

  The drop map is that of run 49 (1 to 2.5 mV) but for one spot. The
  leaf buffer draws 0.056 mW and stands on its row 2.6 um from the VDD
  strap on either side, and the rail falls by about 1.2 mV an um towards
  it. On run 49 the worst spot was also a BUFx16f leaf (0.037 mW, 2.37
  mV).

- Partition run 53: after the tree's repair the flow moves every BUFx12
  and BUFx16f clock buffer along its row to within 0.6 um of the nearest
  VDD strap on M5, and the legalizer then makes room (161 buffers
  moved). Setup in the flow's own timing at SS on extracted wires is
  +2.7 ps, hold +1.7 ps at FF, and the router leaves no violation.

- Top run 52 was built on run 51's views. Its sign-off, stopped before
  ``drc`` once run 53 was on the way, passed every other check it had
  reached, the mutant draw included (29 of 30 and 19 of 20, survivors 30
  and 99, the earlier 28 and 97 under new numbers).

- Partition run 53 gives SIGNOFF PASS (setup +6.6 ps, hold +1.7 ps, drop
  0.35% on each rail). Its clock skew in ``make targets`` is 17.0 ps, where
  run 49 had 33.7 ps against the plan's 30.

- Top run 54, on run 53's views: its sign-off passed every check but
  ``levels``, because it started before partition run 53's own run had
  ended. For the same reason it counted the partitions without power in
  its power and drop (122.9 mW in all). ``make part-budgets`` then found
  three partition budgets looser than this top asks, all at ``u_part1``:

  ::

     LOOSER func cfg_* -max: the partition is given 440.0 ps, the routed top needs 465.1 ps at u_part1/cfg_wdata[4] (-25.1 ps)
     LOOSER func rst_n -max: the partition is given 370.0 ps, the routed top needs 381.8 ps at u_part1/rst_n (-11.8 ps)
     LOOSER shift row_free* -min: the partition is given 10.0 ps, the routed top needs 7.0 ps at u_part1/row_free[1] (-3.0 ps)

- Partition run 55 closes on ``cfg_`` at -max 480 ps, ``rst_n`` at -max
  395 ps and ``row_free`` at -min 0 ps (commit 7c776e6). Sign-off gives
  SIGNOFF PASS with setup +9.3 ps and hold +2.6 ps, and drop 0.45% on VDD
  at a leaf clock buffer and 0.40% on VSS.

- Top run 56 is built on run 55's views, and its sign-off started after
  the partition's had ended. It gives SIGNOFF PASS (30 checks: setup
  +9.9 ps, hold +8.3 ps, 312.2 mW with the partitions, drop 1.20% on VDD
  and 1.09% on VSS). ``make targets`` fails the top's clock skew (57.1 ps
  against 35.7, 32.5 ps on run 54), and ``make part-budgets`` fails
  ``out_`` at -max by 26.5 ps (``part_budgets.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 49 / 50
     - run 55 / 56
   * - partition cells at synthesis
     - 58,021
     - 59,526
   * - partition utilization at the floorplan
     - 53.09%
     - 55.23%
   * - partition setup, hold (sign-off)
     - +8.3 ps, +4.9 ps
     - +9.3 ps, +2.6 ps
   * - partition drop VDD, VSS
     - 0.34%, 0.32%
     - 0.45%, 0.40%
   * - partition clock skew (``make targets``)
     - 33.7 ps
     - 20.7 ps
   * - flat timing setup at SS, hold at FF
     - +4.3 ps, +6.1 ps
     - +5.0 ps, +2.5 ps
   * - failing-record rate, ``long_records``
     - 773 cycles a row
     - 263
