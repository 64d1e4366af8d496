Partition pass split (runs 47a to 47)
=====================================

The partition used to bind into one pass only the fields whose pass bit
and projected width, counted as if every record passed, stayed within 128
bits. A word of records that fail therefore still took several cycles
when their projected columns were wide. The bench runs written for it
failed on that RTL (commit dce18f7):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after (commit 1a57ec8)
     - bound
   * - ``filter_rate``, LANES 8 and 14
     - rows freed 519 cycles apart
     - 263
     - 264
   * - ``filter_lanes``, LANES 8
     - 1,353
     - 263
     - 264
   * - ``filter_lanes``, LANES 14
     - 2,951
     - 263
     - 264
   * - ``scan_select``
     - 184.7 bits a cycle
     - 250.5
     - at least 230
   * - ``workload``
     - 252.6 bits a cycle
     - 252.6
     - at least 230

The scheduler now binds up to ``LANES`` fields a pass, S7 works out each
lane's kept length and offset and whether the pass keeps more than 128
bits, and S8 sends such a pass as sub-passes while S2 to S7 hold
(*Design plan*, Payload of a pass). The result queue's credits moved from
the scheduler to S8. Two review readings of the plan came before the RTL
(review cases 40 to 53). Synthesis gives 58,021 cells and 12,707 registers
against run 44's 60,809 and 13,458, because the tables that priced each
instance's bits are gone.

Layout
------

- Run 47a, the first RTL with the budgets of commit 5eaa902 (``out_`` at
  -max 575 ps, 25 ps tighter than run 44): global route ended at -28.8 ps,
  every failing endpoint an ``out_`` port. The routing gate's floor of
  -14.3 ps stopped it. On run 44 the same ports read -1.4 ps at global
  route and +34.7 ps in sign-off on 550 ps, so the floor was set to -30 ps
  with that reason in the partition's configuration.
- Run 47b, routed: sta at SS gave -2.9 ps from ``s8_group`` to
  ``s8_over``, the group sums, the sub-pass end and the remainder in one
  cycle (587 ps of logic).

  ::

    u_compact.s8_group[0]$_DFFE_PP_  ->  u_compact.s8_over$_DFFE_PP_
    927.50   data arrival time
    924.61   data required time
     -2.89   slack (VIOLATED)

- Run 47: S7 registers each lane's offset from the pass's first bit and
  the pass's total, so S8 starts from registers. The worst path moves to
  S7 (``u_terms.out_active`` to ``s8_over``).

.. list-table::
   :header-rows: 1

   * - run
     - cells (placed)
     - placement WNS
     - global route WNS
     - final (sta SS / FF hold)
     - router DRC
   * - 44 (before)
     - 65,438
     - +13.9
     - -1.4
     - +10.7 / +12.4
     - 0
   * - 47a
     - 62,599
     - +7.9
     - -28.8 (``out_``)
     - not routed
     -
   * - 47b
     -
     -
     - -28.8
     - -2.9 / +5.7
     - 0
   * - 47
     - 62,243
     - +11.9
     - -20.7 (``out_``)
     - +3.6 / +6.6
     - 0

Run 47 rebuilds byte for byte (the final DEF of two builds from the same
commit match). Its views went into ``views/`` with the view writer's
timer hook on, and the top was built again on them (run 48).
