Sign-off from a clean checkout
==============================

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
---------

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
---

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
----------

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
-------

Both levels give SIGNOFF PASS with the release bars. The design is not
signed off, because ``make targets`` fails on the top's clock skew, and
``make signoff`` fails with it. The release goes on from these
databases, as the README states.
