Sign-off from a clean checkout
==============================

Commit a50d0d4: partition run 44, top run 45
--------------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran in a fresh clone of
commit a50d0d4 with an empty build folder under ``/var/cache``. It
rebuilt both levels to GDS byte for byte as the main build had them
(``6_final.def`` sha256 ``9c2f51161b7a...`` and ``ff6c61ad8f73...``),
ran the sign-off command on each, which wrote its figures into
``runs/signoff.csv``, and then the ECO stages and our own checks.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - builds, partition (synthesis to views)
     - pass
     - 10.0 min
   * - builds, top (synthesis to GDS, bump check)
     - pass
     - 7.0 min
   * - ``signoff run signoff/sfe_part.toml --record``
     - SIGNOFF PASS, 28 checks, figures recorded
     - 46 min
   * - ``signoff run signoff/sfe_top.toml --record``
     - SIGNOFF PASS, 30 checks, figures recorded
     - 77 min
   * - ECO stages, both levels
     - nothing repaired
     - 22 s
   * - ``make targets``
     - **fail**, ``clock_top`` fails, ``clock_slew`` has nothing to
       judge, 7 pass
     - 6.3 min
   * - ``make flat-timing``
     - pass
     - 45 min
   * - ``make scan-shift``
     - pass
     - 34 s
   * - ``make xcheck``, ``make xcheck-netlist``
     - pass
     - 6 s

The whole run took 3 hours 12 minutes (11,526 s), with the hand-off
views and their checks beside the top's sign-off and the budget check
beside the flat timing step, in the same clone. The top's run is the
longest step, and flat timing took 45 minutes, its shift session at SS
alone 27 minutes.

Two earlier starts on this work did not get this far. The first, on
commit aa93c9c with ``--release --record``, built both levels and then
stopped at both sign-off runs, because the command takes no record in a
release run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second, with ``--record`` alone, was stopped during the partition's
sign-off, after sign-off's early run on the same placement failed the
partition's constraints on ``scan_in`` in function mode
(*Partition port budgets on the routed top*, Budgets from the routed
tops). Commit a50d0d4 fixed that and left both layouts byte for byte as
they were.

The release bars were therefore not applied to these layouts. At a
release the partition's own bench does not count for its mutants and
coverage, and the control draw then read 16 of 20 on release 1.0 against
a bar of 14.

Partition
~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.015495 ns, u_terms.out_active[6]$_SDFF_PP0_/QN to u_compact.s8_group[7]$_DFFE_PP_/D
   slack hold/func/FF 0.012259 ns, u_compact.s8_local[54]$_DFFE_PP_/QN to u_compact.g_s9_fine[5].u_fine.q[7]$_DFF_P_/SI
   ir drop/VDD 0.34314 % (at most 0.5), 2.4 mV at clkbuf_leaf_19_clk (74.304, 11.61)
   ir drop/VSS 0.41771 % (at most 0.5), 2.92 mV at clkbuf_leaf_17_clk (123.876, 81.54)
   power total 50.45 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core 0.012079 ns (at most 0.0357), 0 of 575 port registers over
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.854 %, branches 99.671 %
   record 15 figures were written to runs/signoff.csv, not compared

The partition's mutant survivors are 17 and 90, as on release 1.0.

Top
~~~

.. code-block:: text

   SIGNOFF PASS sfe_top: 30 passed; not applicable: frozen, antenna, faults, record
   slack setup/func/SS 0.023881 ns, u_merge.u_lane0.input_read[0]$_SDFFE_PP0P_/QN to u_merge.u_lane0.buffer_count[8]$_SDFF_PP0_/D
   slack hold/func/FF 0.027773 ns, res_ready to u_merge.res_valid$_SDFF_PP0_/D
   slack hold/shift/FF 0.012406 ns, res_ready to u_merge.res_valid$_SDFF_PP0_/D
   ir drop/VDD 1.2796 % (at most 1.5), 8.96 mV at u_part1 (265.836, 264.837)
   ir drop/VSS 0.98029 % (at most 1.5), 6.86 mV at clkbuf_leaf_118_ctrl_clk (209.925, 132.3)
   power total 325 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core 0.0081012 ns (at most 0.0357), 0 of 987 port registers over
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.533 %, branches 99.156 %
   levels sfe_part: build/signoff/sfe_part/report.json says PASS
   rebuilt 4 of 4 items passed

The committed partition abstract equals the views written from the
routed partition. The top's mutant survivors are 28 and 97, as before.

Own checks
~~~~~~~~~~

.. code-block:: text

   target clock_top: FAIL, sfe_top clk_core at SS: skew 56.6 ps (at most 35.7), insertion 456.9 ps, mean 410.0 (at most 500), over 8049 sinks with 4 partitions
   target clock_part: PASS, sfe_part clk_core at SS: skew 27.4 ps (at most 30), insertion 262.4 ps, mean 249.6 (at most 300), over 13458 sinks
   target phy_pins: PASS, PHY pins: setup inputs SS 59.4, setup outputs SS 34.5, ... hold inputs FF 42.3, hold outputs FF 45.8, VDD drop 0.59%, VSS drop 0.97%
   target ir_split: PASS, IR drop over both levels VDD 1.62% at u_part1, VSS 1.21% at u_part3 (at most 2% per rail)
   target clock_slew: SKIP, not required: no set_max_transition -clock_path in constraints/sfe_part.sdc, constraints/sfe_top.sdc
   level          mode   corner   setup WNS   hold WNS  crossing setup WNS  crossing hold WNS
   flat-6_final   func   ss            10.7       33.2                42.7              114.5
   flat-6_final   func   ff               -       12.4                   -               33.1
   flat-6_final   shift  ss          5145.7       33.2              5145.7              114.5
   flat-6_final   shift  ff               -       12.3                   -               33.1
   flat timing: PASS
   SCAN SHIFT sfe_part PASS: 14 chains, 1218 shifts, 3608 bits compared
   SCAN SHIFT sfe_top PASS: 66 chains, 1256 shifts, 21005 bits compared
   xcheck: PASS, and the run without resets fails as it must
   XCHECK NETLIST PASS: 22 control outputs known from 13.400 ns to 368.282 ns
   signoff: 1 of 23 steps failed, logs in build/signoff_steps

Against release 1.0 the partition has 3.0 ps more setup slack and the
same hold, and the top 15.7 ps more setup and 5.9 ps more hold. The top's
skew fell from 59.0 to 56.6 ps and the partition's rose from 24.4 to
27.4 ps, still within its 30 ps. Power rose by 0.8 mW at the top.

Not steps of ``make signoff``, but run in the same clone beside it:
``make part-budgets`` fails on two groups, ``out_`` and ``scan_in`` at
-max by 19.1 and 18.7 ps (*Partition port budgets on the routed top*), and ``make handoff`` with its read-back checks fails one of 18, the
partition's SS Liberty (*Hand-off views*, Views of runs 44 and 45).

Verdict
~~~~~~~

Both levels give SIGNOFF PASS. The design is not signed off, because
``make targets`` fails on the top's clock skew, and ``make signoff``
fails with it.

Release 1.0 (b04ed65)
---------------------

Release 1.0 is commit b04ed65. ``make signoff SIGNOFF_RUN_FLAGS=--release``
ran in a fresh clone of it, with an empty build folder under
``/var/cache``, so that both sign-off runs also held the release bars. It
rebuilt both levels to GDS, ran the sign-off command on each, then the
ECO stages and our own checks. Both levels came out byte for byte equal
to the partition's run 41 and the top's run 43 of the main build
(``6_final.def`` sha256 ``e65259598d58...`` and ``a038b4345fb3...``).

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - builds, partition (synthesis to views)
     - pass
     - 7.5 min
   * - builds, top (synthesis to GDS, bump check)
     - pass
     - 8.2 min
   * - ``signoff run signoff/sfe_part.toml --release``
     - SIGNOFF PASS, 29 checks
     - 49 min
   * - ``signoff run signoff/sfe_top.toml --release``
     - SIGNOFF PASS, 31 checks
     - 73 min
   * - ECO stages, both levels
     - nothing repaired
     - 25 s
   * - ``make targets``
     - **fail**, ``clock_top`` fails, ``clock_slew`` has nothing to
       judge, 7 pass
     - 6.4 min
   * - ``make flat-timing``
     - pass
     - 44 min
   * - ``make scan-shift``
     - pass
     - 44 s
   * - ``make xcheck``, ``make xcheck-netlist``
     - pass
     - 8 s

The whole run took 3 hours 10 minutes (11,404 s), with the hand-off
views, the budget check and, during the partition's sign-off, CI on a
second clone beside it. The partition's run is the longest step for its
mutants (47 min of the 49), the top's for DRC (73 min).

An earlier attempt, on commit fc4f8fc, stopped after the partition's
sign-off. That run gave SIGNOFF FAIL on one item of ``record``: the
bench's result rate per lane (``bench_result_bits_per_lane_cycle``), which
the bench reports since its last change, was not in ``runs/signoff.csv``.
Every other check passed. The figure was recorded for both levels with
``--only bench --record`` (commit b04ed65), and the run was started again
from a new clone. The top's sign-off would have failed the same way.

Partition
~~~~~~~~~

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2798 s
   PASS  gatesim      24 of 24 items passed, 2545 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sfe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slack setup/func/SS 0.012549 ns, cfg_wdata[25] to u_columns.cfg_wdata_q[25]$_DFF_P_/D
   slack hold/func/FF 0.012283 ns, u_staging.read_pending$_SDFF_PP0_/QN to u_staging.g_fetch[1].u_entry.q[1]$_DFF_P_/SI
   ir drop/VDD 0.35971 % (at most 0.5), 2.52 mV at clkbuf_2_3__f_clk (28.08, 92.61)
   ir drop/VSS 0.36529 % (at most 0.5), 2.56 mV at clkbuf_1_0__f_clk (79.002, 54.54)
   power total 50.25 mW on the run test=workload, mode func, corner TT
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 80 % (at least 70), 16 of 20 caught
   coverage lines 99.854 %, branches 99.671 %

At a release the partition's own bench does not count, so its control
draw reads 16 of 20 (survivors 90, 101, 105 and 109), against 19 of 20
with it (*Mutant survivors*). The bar is 14 of 20. The bench passed on
the synthesized and the final netlists from three random starts and from
all ones (gatesim), the first such run with the current bench.

Top
~~~

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4365 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sfe_top: 31 passed; not applicable: frozen, antenna, faults
   slack setup/func/SS 0.008163 ns, u_part3/out_valid to u_spine.u_pair1.out_data[232]$_DFFE_PP_/D
   slack hold/func/FF 0.006452 ns, u_spine.u_pair1.row_data[213]$_DFFE_PP_/QN to u_part3/row_data[85]
   clocks port_skew/func/SS/clk_core 0.0072324 ns (at most 0.0357); 0 of 987 port registers over
   ir drop/VDD 1.2746 % (at most 1.5), 8.92 mV at u_part1 (265.836, 264.837)
   ir drop/VSS 1.0921 % (at most 1.5), 7.64 mV at clkbuf_12_28__f_ctrl_clk (209.898, 132.3)
   power total 324.2 mW on the run test=workload, mode func, corner TT
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.533 %, branches 99.156 %
   rebuilt views/sfe_part_ss.lib 0 entries differ from build/sfe_part/views/sfe_part_ss.lib

The committed partition abstract equals the views written from the
routed partition, and ``levels`` found the partition's own run of this
build at SIGNOFF PASS. The top's mutant survivors are 28 and 97, as
before.

Own checks
~~~~~~~~~~

.. code-block:: text

   target clock_top: FAIL, sfe_top clk_core at SS: skew 59.0 ps (at most 35.7), insertion 461.7 ps, mean 411.4 (at most 500), over 8049 sinks with 4 partitions
   target clock_part: PASS, sfe_part clk_core at SS: skew 24.4 ps (at most 30), insertion 243.6 ps, mean 230.6 (at most 300), over 13458 sinks
   target phy_pins: PASS, PHY pins: ... hold inputs FF 43.7, hold outputs FF 34.1, VDD drop 0.59%, VSS drop 0.97%
   target ir_split: PASS, IR drop over both levels VDD 1.63% at u_part1, VSS 1.16% at u_part3 (at most 2% per rail)
   target clock_slew: SKIP, not required: no set_max_transition -clock_path in constraints/sfe_part.sdc, constraints/sfe_top.sdc
   level          mode   corner   setup WNS   hold WNS  crossing setup WNS  crossing hold WNS
   flat-6_final   func   ss            12.0       20.0                20.2              100.8
   flat-6_final   func   ff               -       12.4                   -               22.1
   flat-6_final   shift  ss          5075.5       20.0              5075.5              100.8
   flat-6_final   shift  ff               -       12.4                   -               22.1
   flat timing: PASS
   SCAN SHIFT sfe_part PASS: 14 chains, 1218 shifts, 3608 bits compared
   SCAN SHIFT sfe_top PASS: 66 chains, 1256 shifts, 21005 bits compared
   xcheck: PASS, and the run without resets fails as it must
   XCHECK NETLIST PASS: 22 control outputs known from 13.400 ns to 368.282 ns
   signoff: 1 of 23 steps failed, logs in build/signoff_steps

``clock_top`` is the plan's own skew target for the top, which six
attempts at the tree step have missed (*Clock structure (run 41)*, Run
43: the span to the upper pair). ``clock_slew`` has nothing to judge,
because neither level's constraints limit the slew on clock paths;
sign-off's own clock slew check passes at both levels (28.1 ps and
27.9 ps against 60).

Not steps of ``make signoff``, but run in the same clone beside it:
``make part-budgets`` fails with 15 budgets looser than the routed top
needs (*Partition port budgets on the routed top*, Release 1.0), and
``make handoff`` with its read-back checks passes (*Hand-off views*).

Verdict
~~~~~~~

Both levels give SIGNOFF PASS with the release bars. The design is not
signed off, because ``make targets`` fails on the top's clock skew, and
``make signoff`` fails with it. The release goes on from these
databases, as the README states.
