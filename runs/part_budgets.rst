Partition port budgets on the routed top
========================================

The partition's port budgets in its constraints were measured on the
placed top of run 24, with ideal clocks and wires estimated from
placement. We measured them again on the routed top of run 42, with the
built clock trees propagated and sign-off's extracted parasitics of both
levels, against the partition of run 41 as the top places it.

``make part-budgets`` runs two timer sessions for each mode at SS (-max)
and FF (-min):

- The partition alone, on its own constraints as sign-off reads them,
  gives the budget of every port and the register that the budgets count
  from (the register nearest the mean clock arrival). The register's
  latency is taken from the partition's clock input buffer, so the port
  driver of the constraints stays out.
- The top, with the partition's views of the same corner, gives the figure
  at every pin of ``u_part0`` to ``u_part3``, counted from the clock edge
  at the instance's ``clk`` pin. An input's figure is its data arrival less
  the capture edge (with the top's pessimism removal). An output's figure
  is the output delay that the top's path behind the pin asks for.
  Uncertainty is set to 0 there, because the partition's constraints add
  their own.

Each pin's figure less (input) or plus (output) the reference register's
latency, late for -max and early for -min as the timer takes it, is then
the figure that the partition's constraint would have to state for its own
check to match the top's. The worst over
the four instances is compared with the budget of each port. A negative
margin means the partition's constraint is looser than the routed top
needs.

.. list-table:: Clock arrivals (ps, late / early)
   :header-rows: 1

   * - corner
     - ``clk`` of ``u_part0``, ``u_part1``
     - ``clk`` of ``u_part2``, ``u_part3``
     - reference register from the clock input buffer
   * - SS
     - 358.3 / 312.9
     - 382.1 / 334.1
     - 240.6 / 204.0 (``u_staging.g_fetch[2].u_entry.q[117]``)
   * - FF
     - 212.7 / 186.2
     - 242.1 / 212.2
     - 158.2 / 135.4 (``u_compact.patch_pos[13]``)

Results
-------

Function mode, -max at SS and -min at FF (ps):

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - budget
     - measured
     - margin
     - set by
   * - ``row_`` inputs
     - -max
     - 269
     - 279.5
     - **-10.5**
     - ``u_part0/row_data[21]`` from ``u_spine.u_pair0.row_data[21]``
   * -
     - -min
     - 37
     - 17.2
     - **-19.8**
     - ``u_part3/row_data[94]`` from ``u_spine.u_pair1.row_data[222]``
   * - ``cfg_`` inputs
     - -max
     - 529
     - 417.4
     - +111.6
     - ``u_part3/cfg_wdata[6]`` from ``u_spine.u_pair1.pair_cfg_wdata[6]``
   * -
     - -min
     - 50
     - 39.3
     - **-10.7**
     - ``u_part0/cfg_wdata[27]`` from ``u_spine.u_pair0.pair_cfg_wdata[27]``
   * - ``rst_n``
     - -max
     - 253
     - 248.2
     - +4.8
     - ``u_part3/rst_n`` from ``u_spine.u_pair1.part_rst_n``
   * -
     - -min
     - 53
     - 39.0
     - **-14.0**
     - ``u_part0/rst_n`` from ``u_spine.u_pair0.part_rst_n``
   * - ``out_ready``
     - -max
     - 255
     - 155.1
     - +99.9
     - ``u_part2/out_ready`` from ``u_spine.u_pair1.part_out_ready[0]``
   * -
     - -min
     - 40
     - 14.8
     - **-25.2**
     - ``u_part3/out_ready`` from ``u_spine.u_pair1.part_out_ready[1]``
   * - ``row_free`` outputs
     - -max
     - 350
     - 487.2
     - **-137.2**
     - ``u_part3/row_free[0]`` to ``u_spine.u_pair1.row_free[2]``
   * -
     - -min
     - 52
     - 33.1
     - **-18.9**
     - ``u_part0/row_free[0]`` to ``u_spine.u_pair0.row_free[0]``
   * - ``out_`` outputs
     - -max
     - 489
     - 545.1
     - **-56.1**
     - ``u_part3/out_valid`` to ``u_spine.u_pair1.out_data[252]``
   * -
     - -min
     - 4
     - 9.1
     - +5.1
     - ``u_part0/out_last`` to ``u_spine.u_pair0.part_out_ready[0]``

Shift mode gives every port 5000 ps at -max, and the smallest -max margin
is 476.9 ps (``u_part3/scan_out[3]`` to the top's ``scan_out[45]``). The
-min budgets are those of the function mode, and the scan ports take the
smallest of them:

.. list-table::
   :header-rows: 1

   * - ports
     - -min budget
     - measured at FF
     - margin
     - set by
   * - ``row_`` inputs
     - 37
     - 17.2
     - **-19.8**
     - ``u_part3/row_data[94]``
   * - ``cfg_`` inputs
     - 50
     - 39.4
     - **-10.6**
     - ``u_part0/cfg_wdata[27]``
   * - ``rst_n``
     - 53
     - 39.1
     - **-13.9**
     - ``u_part0/rst_n``
   * - ``out_ready``
     - 40
     - 14.7
     - **-25.3**
     - ``u_part3/out_ready``
   * - ``scan_in``
     - 37
     - -3.1
     - **-40.1**
     - ``u_part2/scan_in[4]`` from ``u_spine.u_pair1.row_data[96]``
   * - ``row_free`` outputs
     - 52
     - 13.2
     - **-38.8**
     - ``u_part0/row_free[0]``
   * - ``out_`` outputs
     - 4
     - -10.7
     - **-14.7**
     - ``u_part0/out_last``
   * - ``scan_out``
     - 4
     - 97.5
     - +93.5
     - ``u_part0/scan_out[0]`` to the top's ``scan_out[0]``

The partition's constraints are therefore looser than the routed top needs
at -max for ``row_``, ``row_free`` and ``out_``, and at -min for every
input group and for ``row_free``, and in shift also for ``out_`` and
``scan_in``. In function mode only ``cfg_``, ``out_ready`` and ``rst_n``
(by 4.8 ps) at -max and ``out_`` at -min have room. The constraints were
left as they are.

.. code-block:: text

   func   row_free*  -max   350.0     487.2     246.6   -137.2  u_part3/row_free[0], u_part3/row_free[0] -> u_spine.u_pair1.row_free[2]$_SDFF_PP0_/D
   func   out_*      -max   489.0     545.1     304.5    -56.1  u_part3/out_valid, u_part3/out_valid -> u_spine.u_pair1.out_data[252]$_DFFE_PP_/D
   func   out_ready  -min    40.0      14.8     150.2    -25.2  u_part3/out_ready, u_spine.u_pair1.part_out_ready[1]$_SDFF_PP0_/QN -> u_part3/out_ready
   port budgets: FAIL

Cause
-----

Run 24 had ideal clocks at both levels, so a budget measured there counts
from the same edge on both sides of the pin. On the routed top the
partitions' registers are clocked after the spine registers that face
them. The reference register of ``u_part3`` sees its edge at about
623 ps at SS (382.1 + 240.6), while ``u_spine.u_pair1.pair_cfg_valid``
launches at 582 ps. An input therefore leaves its spine register early
against the partition's edge, which eats into hold inside the partition
(the -min figures fall by 10 to 40 ps), and an output is launched late
against the spine register that captures it, which asks for more at -max.

The upper pair's ``clk`` pins see their late edge 23.8 ps (SS) and
29.4 ps (FF) after the lower pair's. The upper pair, mostly ``u_part3``, therefore sets the output -max
figures and the ``row_`` and ``out_ready`` -min figures, and ``u_part0``
sets ``row_`` -max and the other -min figures. The figure at each instance
stands in the table that the target writes.

The largest shortfall, ``row_free`` at -max, is a placement. The upper
pair's spine register ``u_spine.u_pair1.row_free[2]`` is placed at
(132.1, 189.3) um, below the lower pair, while the pins of ``u_part3``
stand at y = 351 um. The wire runs 157 um down the spine through a BUFx10
and a BUFx2 of 153.7 ps, and the path from the pin to the register's D
takes 374.5 ps at SS:

.. code-block:: text

     2   13.4   22.2   65.7  378.6 ^ clock_trunk_upper8167/Y (BUFx16f_ASAP7_75t_SL)
                24.2    3.5  382.1 ^ u_part3/clk (sfe_part)
     1    2.8   49.5  347.7  729.8 ^ u_part3/row_free[0] (sfe_part)
     1   34.5   60.9   67.7  890.9 ^ rebuffer1758/Y (BUFx10_ASAP7_75t_R)
     1    7.9   68.4  153.7 1044.6 ^ load_slew5745/Y (BUFx2_ASAP7_75t_R)
                32.9    0.9 1104.3 ^ u_spine.u_pair1.row_free[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              98.7   slack (MET)

The top still closes. Flat timing of run 42 passes in both modes, and the
partition's own paths keep more slack than the budgets take away. Two
pins compare the partition's own slack, the margin and the top's own
timing with the partition's views:

.. list-table::
   :header-rows: 1

   * - pin
     - partition's own slack at its budget
     - margin
     - sum
     - top with the views
     - flat timing of run 42
   * - ``u_part3/row_data[96]``, hold at FF
     - 25.5
     - -14.7
     - 10.8
     - 10.8
     - 21.4 (flow's parasitics)
   * - ``u_part3/out_valid``, setup at SS
     - 55.7
     - -56.1
     - -0.4
     - +12.3
     - +16.8 (flow's parasitics)

The hold case agrees to the tenth. In the setup case the view's
``clk`` to ``out_valid`` arc (376.2 ps at the top's clock slew) is 12.6 ps
shorter than the partition's own path from its clock input buffer
(388.8 ps) on sign-off's parasitics, so the top sees 12.7 ps more slack
than the partition would leave it. Had the partition used all of its
``out_`` budget, the top would miss by about 43 ps there. At
``u_part3/row_free[0]`` the view's arc is 29.1 ps shorter than the
partition's own path (347.7 against 376.8 ps). The partition's
constraints load every output with 5 fF, where the top's net there has
2.8 fF, which accounts for part of it.

Failing on a bad input
----------------------

``make part-budgets-fails`` moves one budget in a copy of the partition's
constraints, runs that session of the partition on it and compares with
the top's sessions above. It passes only where the comparison fails on
the moved group. Both cases failed as intended (5 min 8 s):

.. code-block:: text

   cfg_* -max moved to 400 ps in func_ss
     failed: LOOSER func cfg_* -max: the partition is given 400.0 ps, the routed top needs 417.4 ps at u_part3/cfg_wdata[6] (-17.4 ps)
   out_* -min moved to 20 ps in func_ff
     failed: LOOSER func out_* -min: the partition is given 20.0 ps, the routed top needs 9.1 ps at u_part0/out_last (-10.9 ps)

A session also stops on a missing input, on a driver that has a load and
no parasitics, and on a budget without a reference register. The table
fails on a session that did not finish, and on a budgeted port with no
timed path at any instance. The target refuses sign-off's output when its
layout is not the build's final DEF of the same level.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - result
   * - ``make part-budgets`` on run 42 and run 41
     - 11 min 25 s (sessions of 154 to 189 s, two at a time, beside a
       whole sign-off run)
     - FAIL, 15 groups looser than the top needs
   * - the same again after the table's last change
     - 10 min 39 s
     - the same figures
   * - ``make part-budgets-fails``
     - 5 min 8 s
     - both moved budgets caught

What was not checked
--------------------

- TT was not measured, nor -max at FF or -min at SS.
- The scan ports have no budget in function mode, only their bound, so
  the table lists them and compares nothing there. In that mode the
  partitions' ``scan_out`` pins reach only the top's ports, on no clock.
- The figures rest on the partition's views at its pins and on its own
  session for the reference register. The two drivers that the
  partition's constraints model (``BUFx2`` on ``clk`` and on each input)
  are not in the top, and together they move a figure by up to about 3 ps.
- Flat timing on sign-off's parasitics was not run. The flow's and
  sign-off's extraction differ, and flat timing of run 42 gives the hold
  path above 10.6 ps more slack than the top with the views.
- At FF our session picks ``u_compact.patch_pos[13]`` as the reference
  register, and sign-off's ``u_sched.gen_stride[26]``. Their latencies
  differ by 0.6 ps.
- Every figure rests on the SRAM's typical-only view inside the partition
  and is an estimate in that respect.

Release 1.0 (run 43)
--------------------

``make part-budgets`` ran again in the clean clone of release 1.0 on its
routed top (run 43) and partition (run 41), beside the flat timing step
of ``make signoff``, in 9.7 minutes. It fails on 15 groups, as on run 42,
with other figures, since the top's placement and its clock arrivals
moved with the grid change:

.. code-block:: text

   LOOSER func row_* -max: the partition is given 269.0 ps, the routed top needs 304.4 ps at u_part1/row_buf (-35.4 ps)
   LOOSER func row_* -min: the partition is given 37.0 ps, the routed top needs 15.2 ps at u_part3/row_data[85] (-21.8 ps)
   LOOSER func cfg_* -min: the partition is given 50.0 ps, the routed top needs 41.8 ps at u_part2/cfg_wdata[21] (-8.2 ps)
   LOOSER func rst_n -max: the partition is given 253.0 ps, the routed top needs 342.1 ps at u_part1/rst_n (-89.1 ps)
   LOOSER func rst_n -min: the partition is given 53.0 ps, the routed top needs 44.4 ps at u_part2/rst_n (-8.6 ps)
   LOOSER func out_ready -min: the partition is given 40.0 ps, the routed top needs 6.3 ps at u_part2/out_ready (-33.7 ps)
   LOOSER func row_free* -max: the partition is given 350.0 ps, the routed top needs 414.1 ps at u_part3/row_free[1] (-64.1 ps)
   LOOSER func row_free* -min: the partition is given 52.0 ps, the routed top needs 44.4 ps at u_part1/row_free[1] (-7.6 ps)
   LOOSER func out_* -max: the partition is given 489.0 ps, the routed top needs 541.9 ps at u_part3/out_valid (-52.9 ps)
   LOOSER shift row_* -min: the partition is given 37.0 ps, the routed top needs 15.2 ps at u_part3/row_data[85] (-21.8 ps)
   LOOSER shift cfg_* -min: the partition is given 50.0 ps, the routed top needs 41.8 ps at u_part2/cfg_wdata[21] (-8.2 ps)
   LOOSER shift rst_n -min: the partition is given 53.0 ps, the routed top needs 44.3 ps at u_part2/rst_n (-8.7 ps)
   LOOSER shift out_ready -min: the partition is given 40.0 ps, the routed top needs 6.3 ps at u_part2/out_ready (-33.7 ps)
   LOOSER shift scan_in* -min: the partition is given 37.0 ps, the routed top needs 8.2 ps at u_part2/scan_in[8] (-28.8 ps)
   LOOSER shift row_free* -min: the partition is given 52.0 ps, the routed top needs 24.7 ps at u_part1/row_free[1] (-27.3 ps)
   port budgets: FAIL

Between the two runs ``rst_n`` at -max went from 4.8 ps of margin to
-89.1 ps and ``row_free`` from -137.2 ps to -64.1 ps. A small change of
the top's grid thus moves these figures by tens of picoseconds, and the
partition's budgets must be set with margin against the routed top, not
at its figures. The tables above stay those of run 42.

Budgets from the routed tops (partition run 44)
-----------------------------------------------

The partition's constraints now take the worse of the two routed tops
above (runs 42 and 43) with margin, in place of run 24's figures. Each
-max figure is rounded up and each -min figure down, by about 20 ps where
the partition can carry it:

.. list-table::
   :header-rows: 1

   * - ports
     - -max before
     - -max now
     - worst routed top
     - -min before
     - -min now
     - worst routed top
   * - ``row_`` inputs
     - 269
     - 330
     - 304.4 (43)
     - 37
     - 0
     - 15.2 (43)
   * - ``cfg_`` inputs
     - 529
     - 440
     - 417.4 (42)
     - 50
     - 25
     - 39.3 (42)
   * - ``rst_n``
     - 253
     - 370
     - 342.1 (43)
     - 53
     - 25
     - 39.0 (42)
   * - ``out_ready``
     - 255
     - 200
     - 155.1 (42)
     - 40
     - -10
     - 6.3 (43)
   * - ``row_free`` outputs
     - 350
     - 500
     - 487.2 (42)
     - 52
     - 10
     - 13.2 (42, shift)
   * - ``out_`` outputs
     - 489
     - 550
     - 545.1 (42)
     - 4
     - -10
     - -10.7 (42, shift)
   * - ``scan_in``
     - 5000
     - 5000
     -
     - 37
     - -20
     - -3.1 (42, shift)

``out_`` at -max keeps only 5 ps. Its registers stand behind a clock gate
and launch about 40 ps after the partition's mean edge, so a larger
figure would close only by moving the gate. ``cfg_`` at -max and
``out_ready`` at -max are tighter than before, and the first try of this
run with ``out_`` at 560 ps, ``cfg_`` at 529 ps and ``out_ready`` at
255 ps stopped at the global route, 20.6 ps short on the wire from the
``cfg_wdata[12]`` port buffer and 7 ps on ``out_data``.

``out_`` at -min is 0.7 ps looser than run 42's figure in shift, and
run 43 needed no less than the former 4 ps there. We kept -10 ps, the
figure of the clock gate's launch, and left the measurement on the new top
to decide.

``scan_in`` now takes its -min figure in both modes. The layout flow
repairs hold in ``func`` only, and with the hold check in ``func`` the
repair also covers the chains' first flops, which the top drives from its
row registers in ``shift``.

Sign-off's early run on run 44's placement then failed one item of
``sdc``, which the flow does not check:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 11 more: set_input_delay lacks -max -fall and -max -rise

In ``func`` the ports had a -min input delay and only the 5000 ps bound
for setup. They now take the ``row_`` figure at -max as well, and the
bound still decides their setup. The placement came out byte for byte as
before. We took the ``row_`` figure on the belief that the chains enter
the partitions from the top's row registers, which is true of the
earliest one only (*Measured on runs 44 and 45* below).

The partition closed again as run 44 (+3.7 ps setup on the flow's
extraction, +10.7 ps at SS by the timer on the same wires, +12.4 ps hold
at FF), and ``make part-abstract`` wrote its views, with which the top was
built again as run 45.

Measured on runs 62 and 63
--------------------------

``out_`` at -min went to 0 ps (commit abeddeb), which the routed top of
run 56 allowed with 22.3 ps to spare, so that hold repair no longer
buffers the ``out_data`` pins. ``make part-budgets`` on partition run 62
and top run 63, with the sign-off runs of both in the main build of
commit 8669563, finds every group covered. ``out_`` at -max, which failed
on run 56, has 17.9 ps to spare:

.. code-block:: text

   func   cfg_*      -max   480.0     440.4     683.9    +39.6  u_part2/cfg_addr[2], u_spine.u_pair1.pair_cfg_addr[2]$_DFFE_PP_/QN -> u_part2/cfg_addr[2]
   func   cfg_*      -min    25.0      35.7     172.2    +10.7  u_part3/cfg_valid, u_spine.u_pair1.pair_cfg_valid$_SDFF_PP0_/QN -> u_part3/cfg_valid
   func   out_*      -max   575.0     557.1     313.6    +17.9  u_part0/out_valid, u_part0/out_valid -> u_spine.u_pair0.out_data[86]$_DFFE_PP_/D
   func   out_*      -min     0.0      40.9     -95.6    +40.9  u_part2/out_data[127], u_part2/out_data[127] -> u_spine.u_pair1.out_data[127]$_DFFE_PP_/D
   shift  out_*      -min     0.0      21.4    -115.1    +21.4  u_part2/out_data[127], u_part2/out_data[127] -> u_spine.u_pair1.out_data[127]$_DFFE_PP_/D
   port budgets: PASS

The top's side of the partition pins is still not held to the budgets in
the top's flow, so ``out_`` at -max may move again with the next top
(569.1, 547.9, 601.5 and 557.1 ps on runs 45, 50, 56 and 63).

Measured on runs 54 and 56
--------------------------

On partition run 53 and top run 54 (commit 4514e8c) three groups proved
looser than the top asked, all at ``u_part1``:

.. code-block:: text

   LOOSER func cfg_* -max: the partition is given 440.0 ps, the routed top needs 465.1 ps at u_part1/cfg_wdata[4] (-25.1 ps)
   LOOSER func rst_n -max: the partition is given 370.0 ps, the routed top needs 381.8 ps at u_part1/rst_n (-11.8 ps)
   LOOSER shift row_free* -min: the partition is given 10.0 ps, the routed top needs 7.0 ps at u_part1/row_free[1] (-3.0 ps)

Partition run 55 closes on ``cfg_`` at -max 480 ps, ``rst_n`` at -max
395 ps and ``row_free`` at -min 0 ps (commit 7c776e6). On it and top run
56 those three groups are covered, and ``out_`` at -max, which had 27.1
ps to spare on run 50, is now the one group that fails:

.. code-block:: text

   func   cfg_*      -max   480.0     418.8     689.5    +61.2  u_part1/cfg_addr[8], u_spine.u_pair0.pair_cfg_addr[8]$_DFFE_PP_/QN -> u_part1/cfg_addr[8]
   func   rst_n      -max   395.0     384.6     655.3    +10.4  u_part1/rst_n, u_spine.u_pair0.part_rst_n$_DFF_P_/QN -> u_part1/rst_n
   shift  row_free*  -min     0.0      18.4    -133.1    +18.4  u_part1/row_free[1], u_part1/row_free[1] -> u_spine.u_pair0.row_free[3]$_SDFF_PP0_/D
   func   out_*      -max   575.0     601.5     330.8    -26.5  u_part3/out_valid, u_part3/out_valid -> u_spine.u_pair1.out_data[226]$_DFFE_PP_/D
   LOOSER func out_* -max: the partition is given 575.0 ps, the routed top needs 601.5 ps at u_part3/out_valid (-26.5 ps)
   port budgets: FAIL

Each new top moves these figures by up to about 50 ps (``out_`` asked
569.1, 547.9 and 601.5 ps on runs 45, 50 and 56), because the top is
timed against the partition's Liberty and nothing in its flow holds the
spine's capture registers to the budgets. ``out_`` keeps only about 5
ps inside the partition, so moving its budget again would not close
the partition. We have not yet traced which change of run 56 moved it;
holding the top's side of each partition pin to its budget in the top's
flow is the next step.

Measured on runs 49 and 50
--------------------------

``out_`` at -max went to 575 ps and ``scan_in`` at -max in function mode
to 370 ps (commit 5eaa902), the figures that runs 44 and 45 asked with
margin. ``make part-budgets`` on partition run 49 and top run 50, with the
sign-off runs of both in the main build of commit 0423a6f, finds every
group covered:

.. code-block:: text

   func   out_*      -max   575.0     547.9     296.9    +27.1  u_part1/out_valid, u_part1/out_valid -> u_spine.u_pair0.out_data[251]$_DFFE_PP_/D
   func   scan_in*   -max   370.0     340.7     591.7    +29.3  u_part1/scan_in[3], u_spine.u_pair1.row_free[2]$_SDFF_PP0_/QN -> u_part1/scan_in[3]
   func   row_*      -max   330.0     319.6     570.6    +10.4  u_part1/row_addr[2], u_spine.u_pair0.row_addr[10]$_DFFE_PP_/QN -> u_part1/row_addr[2]
   shift  row_free*  -min    10.0      13.5    -128.0     +3.5  u_part0/row_free[0], u_part0/row_free[0] -> u_spine.u_pair0.row_free[0]$_SDFF_PP0_/D
   port budgets: PASS

``out_`` needs 547.9 ps on run 50, where run 45 needed 569.1 ps. We have
not traced which of the top's changes moved it. The smallest margin is
``row_free`` at -min in shift, +3.5 ps.

Measured on runs 44 and 45
--------------------------

``make part-budgets`` ran in the clean clone of commit a50d0d4, after
both sign-off runs of its ``make signoff`` and beside its flat timing
step, in 9.4 minutes. Of the 15 groups that were looser than the top
needed on release 1.0, none is now. Two groups fail, one of them new:

.. code-block:: text

   LOOSER func scan_in* -max: the partition is given 330.0 ps, the routed top needs 348.7 ps at u_part1/scan_in[3] (-18.7 ps)
   LOOSER func out_* -max: the partition is given 550.0 ps, the routed top needs 569.1 ps at u_part2/out_valid (-19.1 ps)
   port budgets: FAIL

.. list-table:: Function mode (ps)
   :header-rows: 1

   * - ports
     - -max budget
     - measured
     - margin
     - -min budget
     - measured
     - margin
   * - ``row_`` inputs
     - 330
     - 306.3 (``u_part0``)
     - +23.7
     - 0
     - 2.8 (``u_part3``)
     - +2.8
   * - ``cfg_`` inputs
     - 440
     - 410.1 (``u_part2``)
     - +29.9
     - 25
     - 36.8 (``u_part3``)
     - +11.8
   * - ``rst_n``
     - 370
     - 324.6 (``u_part1``)
     - +45.4
     - 25
     - 43.7 (``u_part2``)
     - +18.7
   * - ``out_ready``
     - 200
     - 148.1 (``u_part1``)
     - +51.9
     - -10
     - 4.4 (``u_part2``)
     - +14.4
   * - ``scan_in``
     - 330
     - 348.7 (``u_part1``)
     - **-18.7**
     - -20
     - -2.3 (``u_part2``)
     - +17.7
   * - ``row_free`` outputs
     - 500
     - 415.5 (``u_part3``)
     - +84.5
     - 10
     - 51.3 (``u_part1``)
     - +41.3
   * - ``out_`` outputs
     - 550
     - 569.1 (``u_part2``)
     - **-19.1**
     - -10
     - 35.9 (``u_part0``)
     - +45.9

In shift the -min margins are within 0.1 ps of these for the inputs, and
the outputs have less, ``row_free`` +21.7 ps and ``out_`` +26.3 ps.
Every -max margin in shift is 415.8 ps or more.

``out_`` at -max moved with the top. Runs 42 and 43 asked for 545.1 and
541.9 ps, and run 45, built on the new views, asks for 569.1 ps at
``u_part2/out_valid`` into ``u_spine.u_pair1.out_data[103]``. The
partition keeps 34.7 ps of output setup slack at SS against its 550 ps
(sign-off of run 44), so it would meet about 575 ps, but the budget has
to be moved and the partition closed again to show it.

``scan_in`` at -max is new with commit a50d0d4, and its figure rests on
a wrong premise. The chains enter the partitions from whichever top flop
the stitcher put last, here ``u_dfi_mux.mc_rddata[85]`` for
``u_part1/scan_in[3]``, not from the row registers. In ``func`` the 5000
ps bound decides the setup of these paths in the partition, so the
figure changes no timing there, but it understates what the top gives.

Both stay open in ``signoff/pending``. The next closure run of the
partition takes ``out_`` at 575 ps and ``scan_in`` at 370 ps at -max, and
the top is then built and measured again.
