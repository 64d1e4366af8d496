Sign-off excerpts
=================

Short excerpts of the sign-off command's reports behind the figures in the
README. The partition's whole run is in ``part_signoff.rst``.

CI at commit 5f428e5
--------------------

``bash .ci/run`` on a clean clone with an empty HOME and an empty build
folder took 30 minutes (about 1,770 s), beside the top's sign-off run.
The flow rebuilt partition run 62 and top run 63 with the same final DEF
hashes as the main build. Later commits change documents and run records
only.

.. code-block:: text

   == sim-part: pass in 353 s
   == ci-signoff-top: pass in 884 s
         check_floorplan sfe_part: 0 failed
         check_floorplan sfe_top: 0 failed
   pass  floorplan and scan targets
   ci-flow took 1175 s
   19 passed, 0 failed
   7 passed, 0 failed

Commit 5f428e5
--------------

Commit 5f428e5 corrects two comments in the partition's RTL and changes
no logic. In the main build, synthesis gives the same netlist and the
flow rebuilds partition run 62 and top run 63 byte for byte (final DEF
MD5 ``3d044e40dc0d...`` and ``e31d0604fcca...``). The sign-off command
ran on each level with ``--record``, the top after the partition's run
had ended. Both give the figures of the runs at commit 8669563 below,
the same mutant survivors included, and ``runs/signoff.csv`` came out
unchanged.

.. code-block:: text

   signoff run signoff/sfe_part.toml -j 7 --record --out build/so/part62c
   PASS  slack        36 of 36 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 1939 s
   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/sfe_top.toml -j 8 --record --out build/so/top63c
   PASS  slack        39 of 39 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 2469 s
   PASS  drc          3 of 3 items passed, 2855 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sfe_top: 30 passed; not applicable: frozen, antenna, faults, record

Our own checks then ran one by one in the same build, with the same
results as on commit 8669563: flat timing, scan shift, both four-state
checks and the port budgets pass, ``make targets`` fails 3 of 9
(utilization, clock_part, clock_top), ``make check-handoff`` fails 3 of
18 (the partition's Liberty at SS, TT and FF), and every one of the 16
planted hand-off faults fails as it should.

.. code-block:: text

   flat timing: PASS
   scan-shift: PASS
   sfe_top      3.2 s  XCHECK NETLIST PASS: 22 control outputs known from 13.400 ns to 368.282 ns
   port budgets: PASS
   targets: 3 of 9 failed, logs in build/targets
   check-handoff: 3 of 18 checks failed, logs in build/handoff/check
   check-handoff-fails: 0 of 16 cases not as expected, logs in build/handoff/bad

CI at commit 8669563
--------------------

``bash .ci/run`` on a clean clone with an empty HOME and an empty build
folder took 30 minutes (1,819 s), beside the partition's sign-off run. The
flow rebuilt partition run 62 and top run 63 with the same final DEF
hashes as the main build (``3d044e40dc0d...`` and ``e31d0604fcca...``).

.. code-block:: text

   == sim-part: pass in 296 s
   == ci-signoff-top: pass in 925 s
         check_floorplan sfe_part: 0 failed
         check_floorplan sfe_top: 0 failed
   pass  floorplan and scan targets
   ci-flow took 1221 s
   19 passed, 0 failed
   7 passed, 0 failed

Partition run 62 and top run 63
-------------------------------

The sign-off command ran once on each level in the main build of commit
8669563, with ``--record``, which wrote ``runs/signoff.csv``: the
partition with 7 jobs in about 35 minutes, then the top with 8 jobs.

.. code-block:: text

   signoff run signoff/sfe_part.toml -j 7 --record --out build/so/part62
   PASS  slack        36 of 36 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 1966 s
   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS 0.007392 ns (at least 0), u_terms.out_done[6]$_SDFFE_PP0P_/QN to u_compact.s8_over$_DFFE_PP_/D
     hold/func/FF 0.003959 ns (at least 0), u_compact.g_output[0].u_entry.q[107]$_DFF_P_/QN to u_compact.g_output[2].u_entry.q[97]$_DFF_P_/SI
     drop/VDD 0.32457 % (at most 0.5), 2.27 mV at clkbuf_leaf_246_clk (109.89, 87.75)
     drop/VSS 0.28586 % (at most 0.5), 2 mV at clkbuf_leaf_7_clk (12.366, 106.92)

.. code-block:: text

   signoff run signoff/sfe_top.toml -j 8 --record --out build/so/top63b
   PASS  slack        39 of 39 items passed, 575 s
   PASS  ir           2 of 2 items passed, 1623 s
   PASS  mutants      2 of 2 items passed, 3009 s
   PASS  drc          3 of 3 items passed, 3856 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sfe_top: 30 passed; not applicable: frozen, antenna, faults, record
     setup/func/SS 0.018854 ns (at least 0), u_merge.u_lane0.input_read[0]$_SDFFE_PP0P_/QN to u_merge.u_lane0.buffer_count[7]$_SDFF_PP0_/D
     min_period/func/SS 0.002461 ns (at least 0), u_part0/clk
     hold/shift/FF 0.011229 ns (at least 0), res_ready to u_merge.u_lane1.skid_valid$_SDFF_PP0_/D
     drop/VDD 1.2119 % (at most 1.5), 8.48 mV at u_part1 (265.836, 264.837)
     drop/VSS 0.97171 % (at most 1.5), 6.8 mV at u_phy (127.952, 27.298)

A first top run on the same layout (``build/so/top63``) passed 29 checks
and failed ``levels`` alone, since two RTL comments had been edited after
the partition's run:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sfe_part: /var/cache/tombua-sfe/build/so/part62/report.json says PASS, but changed since: rtl/sfe_compact.sv, rtl/sfe_part.sv

The comments were restored byte for byte and the top was run again.

On the partition of commit db53743 (run 60, before the flop at the end
of S7's sums took its SLVT flavour) the partition's sign-off also gave
SIGNOFF PASS (setup +3.0 ps), but top run 61 failed the top's slack
check at the partition view's clock pin, and was stopped there
(``open_record_prefix.rst``).

CI at commit 7c776e6
--------------------

``bash .ci/run`` on a clean clone with an empty HOME and an empty build
folder took 28 minutes (1,664 s), beside the top's sign-off run. The flow
rebuilt partition run 55 and top run 56 with the same final DEF hashes as
the main build (``0581e922c8b1...`` and ``dee14c197417...``). A second
run on a clean clone of 0f25fa9, on an idle machine, passed in 25
minutes (1,490 s) with the same hashes. Later commits change documents
and run records only.

.. code-block:: text

   == sim-part: pass in 174 s
   == ci-signoff-top: pass in 994 s
         check_floorplan sfe_part: 0 failed
         check_floorplan sfe_top: 0 failed
   pass  floorplan and scan targets
   ci-flow took 1333 s
   19 passed, 0 failed
   7 passed, 0 failed

Partition run 55 and top run 56
-------------------------------

The sign-off command ran once on each level in the main build of commit
7c776e6, with ``--record``, which wrote ``runs/signoff.csv``: the
partition with 7 jobs in about 31 minutes, then the top with 8 jobs. A
top run started before the partition's own run has ended fails
``levels`` and counts the partitions without power, as top run 54 did
(``open_record_store.rst``).

.. code-block:: text

   signoff run signoff/sfe_part.toml -j 7 --record --out build/so/part55
   PASS  slack        36 of 36 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 1834 s
   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS 0.009291 ns (at least 0), u_columns.stride_len[1]$_DFFE_PP_/QN to u_sched.gen_start[15]$_DFFE_PP_/D
     hold/func/FF 0.002605 ns (at least 0), u_compact.g_output[0].u_entry.q[22]$_DFF_P_/QN to u_compact.g_output[2].u_entry.q[69]$_DFF_P_/SI
     drop/VDD 0.44843 % (at most 0.5), 3.14 mV at clkbuf_leaf_6_clk (68.526, 117.45)
     drop/VSS 0.40157 % (at most 0.5), 2.81 mV at _070328_ (68.607, 117.18)

.. code-block:: text

   signoff run signoff/sfe_top.toml -j 8 --record --out build/so/top56
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 2313 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sfe_top: 30 passed; not applicable: frozen, antenna, faults, record
     setup/func/SS 0.009908 ns (at least 0), u_part3/out_valid to u_spine.u_pair1.out_data[226]$_DFFE_PP_/D
     hold/shift/FF 0.008284 ns (at least 0), res_ready to u_merge.res_valid$_SDFF_PP0_/D
     drop/VDD 1.1984 % (at most 1.5), 8.39 mV at u_part1 (265.836, 264.837)
     drop/VSS 1.0887 % (at most 1.5), 7.62 mV at clkbuf_12_12__f_ctrl_clk (175.716, 191.7)

Our own checks ran one by one on the same build: ``make flat-timing``
passes (setup +5.0 ps at SS, hold +2.5 ps at FF), ``make scan-shift``,
``make xcheck``, ``make xcheck-netlist`` and ``make check-handoff`` (18
of 18, and the 16 planted faults fail) pass, ``make targets`` fails two of
nine and ``make part-budgets`` fails one group:

.. code-block:: text

   target utilization: FAIL, partition utilization 55.23% at the floorplan (56 +/- 0.5%), 57.14% placed, 62.75% final
   target clock_part: PASS, sfe_part clk_core at SS: skew 20.7 ps (at most 30), insertion 266.4 ps, mean 256.5 (at most 300), over 13446 sinks
   target clock_top: FAIL, sfe_top clk_core at SS: skew 57.1 ps (at most 35.7), insertion 466.3 ps, mean 428.2 (at most 500), over 8049 sinks with 4 partitions
   target phy_pins: PASS, PHY pins: setup inputs SS 133.5, setup outputs SS 25.5, hold inputs SS 124.1, hold outputs SS 108.4, setup inputs FF 353.7, setup outputs FF 177.6, hold inputs FF 44.1, hold outputs FF 38.4, VDD drop 0.59%, VSS drop 0.97% (slack ps at least 0, drop at most 1.5%)
   target ir_split: PASS, IR drop over both levels VDD 1.65% at u_part1, VSS 1.15% at u_part3 (at most 2% per rail)
   targets: 2 of 9 failed, logs in build/targets
   LOOSER func out_* -max: the partition is given 575.0 ps, the routed top needs 601.5 ps at u_part3/out_valid (-26.5 ps)
   port budgets: FAIL

``make signoff`` from a clean clone was not run on these layouts, so no
single run has rebuilt them and judged them with every check.

CI at commit 96ce4d6
--------------------

``bash .ci/run`` on a clean clone with an empty HOME and an empty build
folder took 21 minutes (1,255 s). The flow rebuilt partition run 49 and
top run 50 with the same final DEF hashes as the main build
(``b9c546c9c71d...`` and ``f52f3daf8f10...``). The partition's placed
utilization fails the floorplan check and passes the step as pending.
Later commits change documents only.

.. code-block:: text

   == sim-part: pass in 115 s
   == ci-signoff-top: pass in 780 s
   == ci-signoff-part: pass in 348 s
         check_floorplan sfe_part: 1 failed
         sfe_part: utilization fails and is pending
   pass  floorplan and scan targets
   ci-flow took 901 s
   19 passed, 0 failed
   7 passed, 0 failed

Partition run 49 and top run 50
-------------------------------

The sign-off command ran once on each level in the main build of commit
0423a6f, with ``--record``, which wrote ``runs/signoff.csv``: the
partition with 7 jobs in about 23 minutes, the top with 8 jobs in about
34 minutes.

.. code-block:: text

   signoff run signoff/sfe_part.toml -j 7 --record --out build/so/part49
   PASS  slack        36 of 36 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 1354 s
   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS 0.008293 ns, u_columns.stride_len_wrap[0]$_DFFE_PP_/QN to u_sched.gen_start[118]$_DFFE_PP_/D
     hold/func/FF 0.004855 ns, u_staging.u_row_port.q[93]$_DFF_P_/QN to u_stage0.u_mem/wd_in[93]
     drop/VDD 0.33829 %, drop/VSS 0.31586 %; power 48.24 mW on the run test=workload

   signoff run signoff/sfe_top.toml -j 8 --record --out build/so/top50
   PASS  slack        39 of 39 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 2011 s
   SIGNOFF PASS sfe_top: 30 passed; not applicable: frozen, antenna, faults, record
     setup/func/SS 0.012605 ns, mc_rst_n to u_dfi_mux.wrdata_en_q[1]$_SDFF_PP0_/D
     hold/shift/FF 0.016402 ns, res_ready to u_merge.u_lane0.lane_last$_SDFFE_PP0P_/D
     drop/VDD 1.2234 % at u_part1, drop/VSS 0.97214 % at u_phy; power 316.11 mW

Our own checks ran one by one on the same build: ``make flat-timing``
passes (setup +4.3 ps at SS, hold +6.1 ps at FF, 17 minutes), ``make
scan-shift``, ``make xcheck`` and ``make xcheck-netlist`` pass, and
``make targets`` fails two of nine:

.. code-block:: text

   target utilization: FAIL, partition utilization 53.09% at the floorplan (56 +/- 0.5%), 54.88% placed, 59.22% final
   target clock_part: FAIL, sfe_part clk_core at SS: skew 33.7 ps (at most 30), insertion 253.8 ps, mean 239.5 (at most 300), over 12707 sinks
   target clock_top: PASS, sfe_top clk_core at SS: skew 31.6 ps (at most 35.7), insertion 436.2 ps, mean 412.2 (at most 500), over 8049 sinks with 4 partitions
   target phy_pins: PASS, PHY pins: setup inputs SS 142.9, setup outputs SS 24.3, hold inputs SS 124.6, hold outputs SS 125.2, setup inputs FF 364.3, setup outputs FF 179.4, hold inputs FF 42.6, hold outputs FF 43.1, VDD drop 0.59%, VSS drop 0.97% (slack ps at least 0, drop at most 1.5%)
   target ir_split: PASS, IR drop over both levels VDD 1.56% at u_part1, VSS 1.08% at u_part3 (at most 2% per rail)
   targets: 2 of 9 failed, logs in build/targets

``make signoff`` from a clean clone was not run on these layouts, so no
single run has rebuilt them and judged them with every check.

CI at commit 0f9a33c
--------------------

``bash .ci/run`` on a clean clone with an empty HOME and an empty build
folder, on an otherwise idle machine, took 36 minutes (2,156 s). The flow
rebuilt partition run 44 and top run 45 through detailed routing with the
committed partition abstract. Later commits change documents only.

.. code-block:: text

   == ci-signoff-top: pass in 914 s
   == ci-signoff-part: pass in 762 s
   ci-flow took 2151 s
   19 passed, 0 failed
   6 passed, 0 failed

CI at commit 4ae80eb
--------------------

``bash .ci/run`` on a clean clone with an empty HOME, beside the
builds and the partition's sign-off of the release run, took 30 minutes
(1,795 s). The flow rebuilt both levels through detailed routing with the
committed partition abstract. Later commits change documents, run
records and ``signoff/pending`` only.

.. code-block:: text

   == ci-signoff-top: pass in 892 s
   == ci-signoff-part: pass in 708 s
   ci-flow took 1790 s
   19 passed, 0 failed
   6 passed, 0 failed

Top, run 43, drop and timing
----------------------------

Run 42 dropped 1.54% on VSS at one BUFx16f clock buffer at the east end
of a row in the pin channel between ``u_rbuf0`` and ``u_rbuf1``. The
channel's rows run from x = 146.56 to 152.50 um, and the core grid's M5
pairs stand at 147.18 and 152.58 um, so the second pair missed every row
by 0.08 um and the rows' east ends hung on 4.6 um of M2 rail. Along that
row the drop rose from 3.5 mV at the strap to 10.8 mV at the buffer. A
third pair now stands in the middle of the channel (x = 149.38 um).

``signoff run signoff/sfe_top.toml --only placement,routing,power,ir,slack,rebuilt --record -j 8``
on run 43 (the flow of commit fc4f8fc) took 25 minutes, the checks side
by side:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        39 of 39 items passed, 592 s
   PASS  power        4 of 4 items passed, 766 s
   PASS  routing      6 of 6 items passed, 1345 s
   FAIL  ir           2 of 3 items passed, 1496 s
         fail pending/drop/VSS: nothing fails under the pending row sfe_top:ir:drop/VSS: remove the row
   drop/VDD   1.2746 % (at most 1.5), 8.92 mV at u_part1 (265.836, 264.837)
   drop/VSS   1.0921 % (at most 1.5), 7.64 mV at clkbuf_12_28__f_ctrl_clk (209.898, 132.3)
   setup/func/SS 0.008163 ns, u_part3/out_valid to u_spine.u_pair1.out_data[232]$_DFFE_PP_/D
   hold/func/FF 0.006452 ns, u_spine.u_pair1.row_data[213]$_DFFE_PP_/QN to u_part3/row_data[85]
   power total 324.2 mW on the run test=workload, mode func, corner TT

The row was removed. Setup and hold came 4.1 ps and 3.0 ps closer to
zero than on run 42, since the placement moved with the grid. ``make
targets`` on this folder: the top's tree has 59.0 ps of skew and 461.7 ps
of insertion, IR over both levels 1.63% on VDD and 1.16% on VSS, PHY pins
pass. The other checks were not run here; ``make signoff`` runs them all.

Top, run 42
-----------

``signoff run signoff/sfe_top.toml --record -j 8`` on run 42 took 83
minutes beside the flat timing sessions and the CI script, and failed on
the static drop alone:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 922 s
   PASS  clocks       13 of 13 items passed, 1846 s
   FAIL  ir           1 of 2 items passed, 1941 s
         fail drop/VSS: 1.5403 % (at most 1.5), 10.8 mV at clkbuf_8_1_0_ctrl_clk (151.794, 159.3)
   PASS  drc          3 of 3 items passed, 4940 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... die_area_um2=1.8091e+05 ... power_mw=323.51 period_ns=0.357 setup_slack_ns=0.012332 hold_slack_ns=0.009479 ...
   SIGNOFF FAIL sfe_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

VDD passes at 1.419%, at the same buffer. Port-register skew at SS is
17.3 ps (0 of 987 over 35.7), and the mutant draw catches 29 of 30 and
19 of 20. The drop stands at one BUFx16f SLVT clock buffer at the end of
a row in the 6 um of rows between ``u_rbuf0``'s and ``u_rbuf1``'s halos,
about 5 um from the nearest M5 strap pair; ten nodes there read over
1.4%, and every other node of the die less (``signoff/pending``).

CI at commit 7af3753
--------------------

``bash .ci/run`` on a clean clone of 7af3753 (after the bench's merge),
with an empty HOME, passed in 25 minutes on a quiet machine. The flow
step rebuilt run 42 exactly again:

.. code-block:: text

         sfe_top: WNS 10.9 ps, hold 20.5 ps
   == ci-signoff-top: pass in 815 s
   == ci-signoff-part: pass in 651 s
   19 passed, 0 failed
   6 passed, 0 failed

CI at commit 63135e7
--------------------

``bash .ci/run`` on a clean clone of 63135e7, with an empty HOME, passed
in 36 minutes beside the top's sign-off. The flow step rebuilt run 42's
top exactly:

.. code-block:: text

         sfe_top: WNS 10.9 ps, hold 20.5 ps
   pass  sfe_top setup and hold slack after routing
   pass  partition netlist equal to its RTL (build/ci/...)
   pass  top netlist equal to its RTL (build/ci/...)
   19 passed, 0 failed
   == ci-signoff-top: pass in 1203 s
   == ci-signoff-part: pass in 819 s
   6 passed, 0 failed

Flat timing of run 42
---------------------

``make flat-timing`` on run 42's top and run 41's partition, in sta, two
sessions at a time beside the top's sign-off, 44 minutes in all:

.. code-block:: text

   level          mode   corner   setup WNS   hold WNS  crossing setup WNS  crossing hold WNS
   flat-6_final   func   ss            10.9       20.0                16.8               69.8
   flat-6_final   func   ff               -       12.4                   -               20.5
   flat-6_final   shift  ss          5053.8       20.0              5053.8               69.8
   flat-6_final   shift  ff               -       12.4                   -               20.5
   flat timing: PASS

The port budgets count from the top's own registers there:

.. code-block:: text

   reference_clk_core u_dfi_mux.mc_rddata[285]$_DFF_P_/CLK 545.1 ps, mean 545.1 ps over 8047 registers

Each session's ``report.txt`` gives the worst path across each partition
(setup at SS from +16.8 ps into ``u_part3`` to +71.9 ps into
``u_part1``), the port paths and every violating endpoint (none).

With the reference moved late by hand (``FLAT_REFERENCE_OFFSET``, the
register nearest the mean plus the offset), the function-mode SS session
followed it but did not fail: the top's registers span only 28 ps after
the mean, and the worst input port path (``res_ready``) had 30.7 ps.

.. code-block:: text

   offset   reference register          worst input port slack   verdict
   0        mean + 0.0 ps               +30.7 ps                 pass
   20 ps    mean + 16.3 ps              +12.7 ps                 pass
   40 ps    mean + 27.9 ps (the latest)  +1.7 ps                 pass

So on run 42 no late reference makes this check fail. It is seen to fail
on the other planted faults of ``make flat-timing-fails`` (run 40).

Partition, signed off on run 41
-------------------------------

``signoff run signoff/sfe_part.toml --record -j 6`` on run 41 (the
SLVT tree, and hold kept from ``scan_in``) took 66 minutes beside the
top's flow and flat timing, and gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1174 s
   PASS  power        3 of 3 items passed, 3129 s
   PASS  ir           2 of 2 items passed, 3358 s
   PASS  mutants      2 of 2 items passed, 3937 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=24538 ... power_mw=50.25 period_ns=0.714 setup_slack_ns=0.012549 hold_slack_ns=0.010181 ...
   SIGNOFF PASS sfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is 0.360% on VDD and 0.365% on VSS (at most 0.5), and the
mutant draw catches 29 of 30 and 16 of 20.

Top, run 41c (not kept)
-----------------------

The whole run on run 41c was stopped after its slack check had failed,
with DRC, IR, mutants and levels still to come:

.. code-block:: text

   FAIL  slack        35 of 39 items passed, 979 s
         fail hold/func/FF: -0.008311 ns (at least 0), u_spine.u_pair1.row_data[95]$_DFFE_PP_/QN to u_part2/row_data[95]; 32 of 17673 endpoints miss, by 0.1357 ns in all
         fail hold/shift/SS: -0.039884 ns (at least 0), u_apb.held_wdata[0]$_DFFE_PP_/QN to u_apb.access_wdata[0]$_DFFE_PP_/D; 3 of 17732 endpoints miss, by 0.1117 ns in all
         fail hold/shift/TT: -0.05076 ns (at least 0), ...; 3 of 17732 endpoints miss, by 0.1474 ns in all
         fail hold/shift/FF: -0.062913 ns (at least 0), ...; 35 of 17732 endpoints miss, by 0.3205 ns in all

Every other check that ran passed (lock, size, structure, design,
crossings, equiv, rtl, bench, grid, parasitics, electrical, placement,
corners, coverage, gatesim, lvs, macros, routing, clocks, exceptions,
constrained, sdc, power). The flow's own timing of the same layout read
function-mode hold at FF at +2.2 ps, 10.5 ps better than sign-off, and
never times shift after routing. Flat timing of run 41c (``make
flat-timing``) gave the same shift misses (-34.4 ps at SS, -58.3 ps at
FF, three endpoints from ``u_apb.held_wdata`` to ``u_apb.access_wdata``)
and passed in function mode: setup +15.3 ps at SS, hold +2.2 ps at FF,
crossings +34.2 ps and +2.2 ps. Run 42 repairs hold after detailed
routing in both modes with margins for that gap, and gives the APB
tree's delay cells the core tree's SLVT flavour.

CI at commit 32d65cb
--------------------

``bash .ci/run`` on a clean clone of 32d65cb, with an empty HOME, passed
in 31.6 minutes beside the top's ``--only clocks`` run. The flow step
rebuilt run 40's top exactly (the same slack as the run itself):

.. code-block:: text

         sfe_top: WNS 8.9 ps, hold 5.9 ps
   pass  sfe_top setup and hold slack after routing
         sfe_top: 0 router violations
   pass  sfe_top router violations
   pass  top netlist equal to its RTL (log path left out)
   19 passed, 0 failed
   == ci-signoff-top: pass in 926 s
   == ci-signoff-part: pass in 793 s
   6 passed, 0 failed

CI at commits 1460677 and fb90cff
---------------------------------

``bash .ci/run`` on a clean clone of 1460677, with an empty HOME, beside
two sign-off runs: the view checks, the model's self-test, and both
levels' ``--only lock,design,bench,coverage,mutants`` passed; the flow
step failed on the partition's slack check, whose one-corner reports
``make part-views`` did not build. Commit fb90cff builds them, and
``make ci-flow`` on a clean clone of it passed in 1,989 s:

.. code-block:: text

   pass  sfe_part setup and hold slack after routing
   pass  sfe_top setup and hold slack after routing
         sfe_top: WNS -4.2 ps, hold 7.6 ps, 0 failing endpoints not pending
   pass  partition netlist equal to its RTL (log path left out)
   pass  top netlist equal to its RTL (log path left out)
   19 passed, 0 failed

The partition's bench note read "the runs took 41 s in all" there, with
the machine under load. The whole ``bash .ci/run`` then passed on a clean
clone of 5ed1a6c with an empty HOME, in 31 minutes on a quiet machine
(``6 passed, 0 failed``; the flow step ``19 passed, 0 failed``).

CI at commit e0c059a
--------------------

``bash .ci/run`` on a clean clone, with an empty HOME, beside the top's
sign-off: the view checks, the model's self-test, the top's and the
partition's ``--only lock,design,bench,coverage,mutants`` and, beside
them, the flow through detailed routing at both levels (partition WNS
14.8 ps and hold 3.6 ps, top 0.6 ps and 1.5 ps, no router violation),
the early sign-off, the floorplan check and equivalence of both routed
netlists. The partition's step stopped at once on a file that a killed
earlier try had left in its output folder, and passed when run again
alone in the same clone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1078 s      (top)
   PASS  mutants      2 of 2 items passed, 775 s       (partition)
   figures: bench_scan_bits_per_cycle=252.6

Top, signed off on run 40
-------------------------

``signoff run signoff/sfe_top.toml --record -j 8`` on the same routed top
of run 40, with the configuration of commit 9b4c486, which holds the
partitions' scan inputs at 0 in the comparisons beside scan_en, and
without the three pending rows that the run below had left. It took 83
minutes beside the whole CI script and gave SIGNOFF PASS:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 241 s
         note: compared only with scan_en = 0, u_part*/scan_in* = 0
   PASS  bench        17 of 17 items passed, 664 s
   PASS  rtl          6 of 6 items passed, 1026 s
   PASS  slack        39 of 39 items passed, 1306 s
   PASS  gatesim      24 of 24 items passed, 1368 s
   PASS  lvs          7 of 7 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 2220 s
   PASS  clocks       13 of 13 items passed, 2509 s
   PASS  mutants      2 of 2 items passed, 3423 s
   PASS  drc          3 of 3 items passed, 4963 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the run below. The partitions' scan inputs are held
because the layout links the partitions' chains into the top's, so those
pins are driven from other nets than in the RTL, and nothing reads them
while scan_en is 0. With them free, the two comparisons below counted 56
differing macro inputs and left 279 ECC registers undecided; an ``--only
equiv,rtl`` run with the hold passed both before this whole run.

Top, whole run on run 40
------------------------

``signoff run signoff/sfe_top.toml --record -j 8`` on the routed top of
run 40 (commit bb77c6d), with the partition's signed-off run 35 and the
bench of commit d4cee65. It took 92 minutes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 464 s
   OPEN  equiv        5 of 6 items passed, 698 s
         fail macros: 56 of 1469 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ... [open: tool: ...]
   PASS  slack        39 of 39 items passed, 1378 s
   PASS  gatesim      24 of 24 items passed, 1515 s
   PASS  power        5 of 5 items passed, 1692 s
         note: each sfe_part counts with the 49.87 mW of its own run
   OPEN  rtl          4 of 6 items passed, 1966 s
         error registers: 279 of 8143 registers' next states are undecided, with differences elsewhere: data_a[0], ... [open: ...]
         fail macros: 56 of 1469 macro inputs differ from the RTL: u_part3/scan_in[0], ... [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 2024 s
   PASS  ir           2 of 2 items passed, 2527 s
   FAIL  clocks       13 of 14 items passed, 2614 s
         fail pending/*: nothing fails under the pending row sfe_top:clocks: remove the row
   PASS  routing      6 of 6 items passed, 2920 s
   PASS  mutants      2 of 2 items passed, 3310 s
   PASS  drc          3 of 3 items passed, 5500 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_scan_bits_per_cycle=252.6 synth_cells=29079 power_mw=321.73 setup_slack_ns=0.007115 hold_slack_ns=0.009829
   SIGNOFF FAIL sfe_top (not signed off): 26 passed; failed: clocks; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

With the obsolete row removed, ``signoff run signoff/sfe_top.toml --only
clocks -j 8`` on the same layout passes the item (a run with ``--only`` is
no sign-off):

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 1699 s

Its drop is 1.26% on VDD and 0.97% on VSS (``ir/VDD.log`` and
``ir/VSS.log``), and its port-register skew 9.7 ps at SS
(``port_skew.rst``). The two ``tool:`` rows failed again with version
1.6d; the run above then held the partitions' scan inputs in the
comparisons, which closed them without a fault of the command. The mutant survivors are the same two as before
(``mutants.rst``).

Flat timing of run 40
---------------------

``make flat-timing`` in sta on the final netlists and the flow's
parasitics of run 35's partition (four copies) and run 40's top, one mode
and corner a session:

.. code-block:: text

   level          mode   corner   setup WNS   hold WNS  crossing setup WNS  crossing hold WNS
   flat-6_final   func   ss            -2.8       18.2                20.8               34.9
   flat-6_final   func   ff               -       -1.9                   -               -1.9
   flat-6_final   shift  ss          5045.0       18.2              5045.0               34.9
   flat-6_final   shift  ff               -       -1.9                   -               -1.9

   run time: func_ss 1671 s, func_ff 1459 s, shift_ss 1114 s, shift_ff 1096 s

The setup miss runs from ``mc_rst_n`` to ``u_dfi_mux.raw_valid[0]``
through a hold buffer (40 ps), a path that the flow's timing and
sign-off's both pass. Timed alone in sta on the flow's parasitics, the
top reads the same path at +8.9 ps with the same required time
(1413.6 ps); the data only starts 11.7 ps later in the flat session:

.. code-block:: text

   top alone   hold22490/Y  1187.4   data arrival 1404.7   required 1413.6   slack  8.9
   flat        hold22490/Y  1199.1   data arrival 1416.4   required 1413.6   slack -2.8

The port budgets count from the registers' mean clock arrival, which the
constraints take from the sign-off helper at the time they are read. At
the top the partitions are blocks and their registers do not count; in
the flat session every register of the four partitions counts too, and
the reference comes 11.7 ps later. The budgets and ``ctrl_clk`` stand
on the top's mean, so the flat session moves the reference, not the
layout. The flat script keeps the helper's choice for now. The hold miss is a scan path from the spine's
``u_pair1.row_data[30]`` into ``u_part2``'s scan input, which ends at its
row port register ``q[103]``. The flat script now also lists every
violating endpoint, and a second function-mode FF session with it gave
both:

.. code-block:: text

   u_part2/u_staging.u_row_port.q[103]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  501.86  499.97   -1.90 (VIOLATED)
   u_part2/u_staging.u_row_port.q[56]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  502.10  501.75   -0.35 (VIOLATED)

Sign-off times the same paths against the partition's FF view and passes
them.
Both are listed in ``signoff/pending``.

Partition, signed off on run 35
-------------------------------

``signoff run signoff/sfe_part.toml --record -j 8`` on the routed
partition of run 35 again, with the bench of commit d4cee65 and without
the pending row that the run before had failed on. It ran in 58 minutes
beside the top's layout runs and gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 725 s
   PASS  clocks       10 of 10 items passed, 2029 s
   PASS  coverage     3 of 3 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 3068 s
   PASS  gatesim      24 of 24 items passed, 3215 s
   PASS  ir           2 of 2 items passed, 3468 s
   PASS  mutants      2 of 2 items passed, 3496 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_scan_bits_per_cycle=252.6 synth_cells=60881 power_mw=49.875 setup_slack_ns=0.023484 hold_slack_ns=0.003832
   SIGNOFF PASS sfe_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal the run before, so ``runs/signoff.csv`` did not change.
The same five mutants survive (below).

Partition, whole run on run 35
------------------------------

``signoff run signoff/sfe_part.toml --record -j 4`` on the routed
partition of run 35, with the bench of commit d4cee65. Every check
passes but the record item, which read the pending row ``sfe_part:record``
at the run's start and failed on it once the run had written the row.
The pending row is removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2090 s
   PASS  ir           2 of 2 items passed, 3596 s
   PASS  clocks       10 of 10 items passed, 3606 s
   PASS  gatesim      24 of 24 items passed, 4962 s
   PASS  drc          3 of 3 items passed, 5043 s
   PASS  mutants      2 of 2 items passed, 5696 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row sfe_part:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   figures: bench_scan_bits_per_cycle=252.6 synth_cells=60881 power_mw=49.875 setup_slack_ns=0.023484 hold_slack_ns=0.003832
   SIGNOFF FAIL sfe_part (not signed off): 27 passed; failed: record

The partition's mutant survivors: 17 (``sfe_compact.sv`` line 544), and in
control 90, 101, 105 and 109.

Top, bench checks with the final bench
--------------------------------------

``signoff run signoff/sfe_top.toml --only bench,coverage,mutants,gatesim,goals
--record -j 4`` with the bench of commit d4cee65, on the netlists of run
36. The gate-level runs pass from every start on both netlists, and the
item failed only on the pending row ``sfe_top:gatesim``, which is removed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 578 s
   PASS  coverage     3 of 3 items passed, 690 s
   FAIL  gatesim      24 of 25 items passed, 937 s
         fail pending/*: nothing fails under the pending row sfe_top:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 1786 s
   PASS  goals        1 of 1 items passed, 0 s

Top survivors: 28 (``sfe_columns.sv`` line 131) and, in control, 97.

Top, layout checks on run 36
----------------------------

``signoff run signoff/sfe_top.toml --only`` every check but bench,
coverage, mutants and gatesim, ``--record -j 8``, on the routed top of
run 36 (rebuilt as run 38 from commit d20806e, with the same DEF). The
partitions' power was not in its power and drop figures, because no run
of the partition had yet judged run 35's layout (the levels item).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 974 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  lvs          7 of 7 items passed, 1618 s
   PASS  routing      6 of 6 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 4477 s
         note: the deck ran on 368 of the die's 1836 windows; --seed draws others
         note: 243973 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  clocks       10 of 13 items passed, 2006 s
         fail port_skew/func/SS/clk_core: 0.070576 ns (at most 0.0357), u_merge.u_lane1.lane_data[119]$_DFF_P_/CLK at 0.8487, mean 0.7781; 135 of 987 port registers over
   OPEN  equiv        5 of 6 items passed, 392 s
   OPEN  rtl          4 of 6 items passed, 1539 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail sfe_part: no run of its own has judged this GDS; see 'signoff help levels'
   drop/VDD pass 0.87271 % (at most 1.5), 6.11 mV at clkbuf_9_0_0_ctrl_clk (151.956, 114.75)
   drop/VSS pass 1.0069 % (at most 1.5), 7.05 mV at clkbuf_leaf_126_ctrl_clk (209.898, 143.64)
   setup/func/SS pass 0.00173 ns (at least 0), u_merge.u_lane0.input_read[1]$_SDFFE_PP0P_/QN to u_merge.u_rbuf0.u_mem/wd_in[44]
   figures: synth_cells=29079 die_area_um2=1.8091e+05 core_area_um2=1.2357e+05 setup_slack_ns=0.00173 hold_slack_ns=0.01014

Flat timing of run 36
---------------------

``make flat-timing`` on the routed netlists and extracted wires of run 35's
partition (four copies) and run 36's top. The function-mode sessions ran
in sta (``build/timing_sta``); the shift sessions are from the run just
before, in the router's timer, which removes no reconvergence pessimism
at the ports and read the function-mode pass-through inputs 10.5 ps short. The
shift sessions were not run again in sta.

.. code-block:: text

   level          mode   corner   setup WNS   hold WNS  crossing setup WNS  crossing hold WNS
   flat-6_final   func   ss            -4.2       18.2                20.2               42.4   (sta)
   flat-6_final   func   ff               -        5.7                   -                5.7   (sta)
   flat-6_final   shift  ss          5037.6       18.0              5037.6               42.5   (router's timer)
   flat-6_final   shift  ff               -        5.7                   -                5.7   (router's timer)

The one setup miss is ``u_merge.u_rbuf0.u_mem/wd_in[44]``, which the
flow's routed timing also reads at -4.2 ps and sign-off at +1.7 ps.

Top, power and drop with the partitions' power
----------------------------------------------

``signoff run signoff/sfe_top.toml --only power,ir,levels --record`` on
run 36 after the partition's whole run:

.. code-block:: text

   PASS  power        5 of 5 items passed, 514 s
         note: each sfe_part counts with the 49.87 mW of its own run
   FAIL  ir           0 of 2 items passed, 1303 s
         fail drop/VDD: 1.6774 % (at most 1.5), 11.7 mV at u_part1 (265.836, 264.837)
         fail drop/VSS: 1.6721 % (at most 1.5), 11.7 mV at u_part2 (90.636, 425.653)
   FAIL  levels       0 of 1 items passed, 0 s
         fail sfe_part: build/signoff/sfe_part/report.json says FAIL
   figures: power_mw=321.41

Top, DRC of run 33
------------------

The DRC item of run 33's whole run ended after the excerpt below was
taken, and failed on the grid's via stacks, which run 35 rebuilt:

.. code-block:: text

   FAIL  drc          5825.6 s
         rule/M7.W.2 fail 555 of 'Max. horizontal width of M7 : 640nm' at (185.08, 179.79) in sfe_top
         rule/V6.S.1-2-3 fail 5560 of 'Min. spacing between V6 : 45nm' at (187.80, 180.18) in sfe_top

Top, whole run on run 33
------------------------

``signoff run signoff/sfe_top.toml -j 6`` on the routed top of run 33, at
commit 7afb57f. Its bench, coverage and mutant items ran an unfinished
bench whose ``reset_mc`` was being extended (a watchdog of 60,000 cycles),
so those three and the gate-level ``reset_mc`` items say nothing of the
committed bench, which CI judges. The DRC item had not ended when these
lines were taken, after 75 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  crossings    5 of 5 items passed, 213 s
   ERROR coverage     1 of 2 items passed, 861 s
   FAIL  bench        16 of 17 items passed, 975 s
           fail run/test=reset_mc: %Error: tb_ref_pkg.sv:41: Assertion failed in tb_ref_pkg.fail: bench: watchdog after 60000 cycles of run reset_mc; see /var/cache/tombua-sfe/build/signoff/sfe_top/bench/run.test=reset_mc.log
   PASS  parasitics   3 of 3 items passed, 1030 s
   PASS  electrical   13 of 13 items passed, 1034 s
   FAIL  slack        36 of 39 items passed, 1042 s
           fail hold/shift/SS: -0.026344 ns (at least 0), apb_paddr[11] to u_apb.held_addr[11]$_DFFE_PP_/D; 23 of 17676 endpoints miss, by 0.3133 ns in all
           fail hold/shift/TT: -0.031808 ns (at least 0), apb_paddr[11] to u_apb.held_addr[11]$_DFFE_PP_/D; 37 of 17676 endpoints miss, by 0.6429 ns in all
           fail hold/shift/FF: -0.035667 ns (at least 0), apb_paddr[11] to u_apb.held_addr[11]$_DFFE_PP_/D; 42 of 17676 endpoints miss, by 0.9747 ns in all
   PASS  placement    4 of 4 items passed, 1047 s
   PASS  corners      11 of 11 items passed, 1049 s
   OPEN  equiv        5 of 6 items passed, 1056 s
           fail macros: 56 of 1469 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], u_part3/scan_in[1], u_part3/scan_in[2], u_part3/scan_in[3], u_part3/scan_in[4] and 51 more [open: tool: [[inserted]] names only ports, so the 56 scan_in pins 
   PASS  grid         7 of 7 items passed, 1070 s
   ERROR mutants      0 of 1 items passed, 1398 s
   OPEN  gatesim      22 of 24 items passed, 1402 s
           fail synth/test=reset_mc: fails from seed1, seed2, seed3, ones: %Error: tb_ref_pkg.sv:41: Assertion failed in tb_ref_pkg.fail: bench: watchdog after 60000 cycles of run reset_mc; see /var/cache/tombua-sfe/build/signoff/sfe_top/gatesim/synth/run.test=re
           fail final/test=reset_mc: fails from seed1, seed2, seed3, ones: %Error: tb_ref_pkg.sv:41: Assertion failed in tb_ref_pkg.fail: bench: watchdog after 60000 cycles of run reset_mc; see /var/cache/tombua-sfe/build/signoff/sfe_top/gatesim/final/run.test=re
   PASS  power        5 of 5 items passed, 1453 s
   ERROR rtl          4 of 6 items passed, 1604 s
           fail macros: 56 of 1469 macro inputs differ from the RTL: u_part3/scan_in[0], u_part3/scan_in[1], u_part3/scan_in[2], u_part3/scan_in[3], u_part3/scan_in[4] and 51 more [open: tool: as for equiv, the partitions' 56 scan_in pins rewired by the layout ca
   PASS  lvs          7 of 7 items passed, 1629 s
   PASS  macros       15 of 15 items passed, 1910 s
   OPEN  ir           1 of 2 items passed, 2067 s
           fail drop/VSS: 2.4141 % (at most 1.5), 16.9 mV at u_phy (127.952, 27.298) [open: static drop 2.42% on VSS at the PHY's supply pins (u_phy, 127.95 / 27.30 um) against the top's 1.5% share (run 29); VDD passes; the PHY's VSS stripes meet too few M8 strap
   PASS  exceptions   3 of 3 items passed, 2537 s
   FAIL  clocks       12 of 13 items passed, 2537 s
           fail port_skew/func/SS/clk_core: 0.040591 ns (at most 0.0357), u_merge.u_lane1.lane_data[21]$_DFF_P_/CLK at 0.8087, mean 0.7681; 128 of 987 port registers over
   PASS  constrained  19 of 19 items passed, 2538 s
   PASS  sdc          22 of 22 items passed, 2540 s
   PASS  routing      6 of 6 items passed, 2550 s

Top, timing of run 34
---------------------

``signoff run --only parasitics,slack,clocks,electrical`` on run 34 (commit
9f0f7f9), from a copy of the top's configuration that names run 34's
files:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 644 s
   PASS  parasitics   3 of 3 items passed, 650 s
   OPEN  slack        38 of 39 items passed, 651 s
           fail hold/shift/FF: -0.002492 ns (at least 0), scan_in[65] to u_apb.held_wdata[23]$_DFFE_PP_/SI; 1 of 17676 endpoints miss, by 0.002492 ns in all [open: shift-mode hold missed by up to 35.7 ps on 23 to 42 endpoints from apb_ inputs into the APB registe
   FAIL  clocks       12 of 13 items passed, 1697 s
           fail port_skew/func/SS/clk_core: 0.041154 ns (at most 0.0357), u_merge.u_lane1.lane_data[2]$_DFF_P_/CLK at 0.8073, mean 0.7662; 128 of 987 port registers over

Partition, whole run on run 24
------------------------------

``signoff run signoff/sfe_part.toml -j 4`` on the routed partition of run
24 (pins on the south edge), from the tree at commit 95455a2 with the
bench's changes that commit b4b9718 lands, in 88 minutes. The four
``pending/*`` failures are rows that the run made obsolete, which are
removed since. Static drop is the one real miss (``signoff/pending``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    6 of 6 items passed, 100 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    2 of 2 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  macros       7 of 7 items passed, 806 s
   PASS  equiv        6 of 6 items passed, 1232 s
   PASS  parasitics   3 of 3 items passed, 2296 s
   PASS  electrical   13 of 13 items passed, 2296 s
   PASS  slack        36 of 36 items passed, 2300 s
   PASS  corners      11 of 11 items passed, 2300 s
   PASS  rtl          6 of 6 items passed, 2375 s
   PASS  power        3 of 3 items passed, 2869 s
   PASS  bench        15 of 15 items passed, 2903 s
   PASS  routing      6 of 6 items passed, 3197 s
   PASS  coverage     3 of 3 items passed, 3708 s
   PASS  exceptions   3 of 3 items passed, 3989 s
   FAIL  clocks       10 of 11 items passed, 3990 s
           fail pending/*: nothing fails under the pending row sfe_part:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 3990 s
   PASS  sdc          20 of 20 items passed, 3991 s
   FAIL  ir           0 of 2 items passed, 4316 s
           fail drop/VDD: 0.82029 % (at most 0.5), 5.74 mV at _069955_ (121.419, 5.13)
           fail drop/VSS: 0.577 % (at most 0.5), 4.04 mV at _067424_ (121.419, 5.4)
   FAIL  gatesim      24 of 25 items passed, 4513 s
           fail pending/*: nothing fails under the pending row sfe_part:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 4676 s
   FAIL  mutants      2 of 3 items passed, 5268 s
           fail pending/*: nothing fails under the pending row sfe_part:mutants: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_scan_bits_per_cycle=250.9 synth_cells=60881 die_area_um2=24538 core_area_um2=23865 cell_area_um2=11311 wire_length_um=5.4634e+05 power_mw=49.749 period_ns=0.714 setup_slack_ns=0.018274 hold_slack_ns=0.00154 timed_endpoints=55261 exceptions=5 excepted_endpoints=42 max_delays_ns=5
   SIGNOFF FAIL sfe_part (not signed off): 23 passed; failed: mutants, gatesim, ir, clocks; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

CI at commit 9c4ef75
--------------------

``bash .ci/run`` on a clean clone, with an empty HOME, took 27 minutes on
the shared machine.

Top, ``--only lock,design,bench,mutants``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        17 of 17 items passed, 150 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 808 s
   figures: bench_scan_bits_per_cycle=250.9
   SIGNOFF PARTIAL sfe_top (not signed off): 4 passed

The draw caught 28 of 30 mutants over all modules and 18 of 20 in control
logic (``mutants.csv`` of the run). The survivors:

.. code-block:: text

   survivor 4 (all): rtl/sfe_terms.sv:104: u_part1.u_terms.scan_head[18] stuck at 0
   survivor 28 (all): rtl/sfe_columns.sv:133: u_part2.u_columns.cfg_valid_q inverted
   survivor 93 (control): rtl/sfe_seq_channel.sv:794: abort marks a reserved buffer
   survivor 97 (control): rtl/sfe_stage.sv:95: '!read_addr[8]' stuck at 1

Partition, ``--only lock,design,bench`` (the top's bench, through
``sfe_tb.dut.u_part0`` to ``u_part3``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 97 s
   SIGNOFF PARTIAL sfe_part (not signed off): 3 passed

Flow through placement at both levels (``make ci-flow``, 608 s):

.. code-block:: text

         sfe_part: WNS 15.4 ps
   pass  sfe_part setup slack at placement
         sfe_top: WNS 30.9 ps
   pass  sfe_top setup slack at placement
         sfe_part: exit 0, SIGNOFF PARTIAL sfe_part
   pass  sfe_part early sign-off
         sfe_top: exit 0, SIGNOFF PARTIAL sfe_top
   pass  sfe_top early sign-off
   pass  floorplan and scan targets
   pass  partition netlist equal to its RTL
   pass  top netlist equal to its RTL
   17 passed, 0 failed

CI at commit 7a490aa
--------------------

The same script on the commit with the partition's routing stages passed
every step but one. The top's equivalence check failed before it began:

.. code-block:: text

   mv: cannot stat 'build/sfe_part/2_floorplan.sha256.new': No such file or directory
   rm: cannot remove 'build/sfe_part/4_place.sha256.new': No such file or directory
   FAIL  top netlist equal to its RTL (log path left out)
   16 passed, 1 failed

The two equivalence checks ran at the same time, and both makes rechecked
the partition's stage stamps, racing on their temporary files. They now
run one after the other, and ``make ci-flow`` on a clean clone of
4f07fcf passed all 17 of its checks in 686 s. The bench's runs took 48 s
together on the idle machine of that run.

What these runs leave out
-------------------------

- The bench's runs take 49 s together on the shared machine, over the
  40 s the specification asks for. The ``fields`` run is the longest.
- The top's placement is judged with ideal clocks. It has no clock tree
  and no hold repair yet, and it does not route.
- Coverage last ran at commit 19d4123 (pass), before the bench's second
  round. It joins CI at RTL freeze.
