Port-register skew at the top
=============================

Sign-off holds every register on a ``clk_core`` port path within 5% of the
period (35.7 ps) of the port registers' mean clock arrival. Runs 33 to 37
missed it on the result lanes' data registers, ``u_merge.u_laneN.lane_data``,
which drive ``res_data``. Run 40 meets it with 9.7 ps at SS.

Cause
-----

``res_ready`` arrives 355 ps into the cycle and drives, through its port
buffer and an OR gate, the enable of the clock gate in front of each
lane's 128 data flops. The tree builder clocks such a gate about 140 ps
before the flops behind it, so the enable misses the gate's setup (68 ps
at SS). The clock-tree step delays a gate whose enable comes late by
BUFx2 cells on its clock pin, and the flops move with it:

.. code-block:: text

   clock gate u_merge.u_lane1.u_output_gate.u_icg: registers now -52.6 ps after the mean, enable slack -26.5 ps
   clock gate u_merge.u_lane1.u_output_gate.u_icg: registers now -35.2 ps after the mean, enable slack -10.2 ps
   clock gate u_merge.u_lane1.u_output_gate.u_icg: registers now -17.7 ps after the mean, enable slack 6.0 ps

Until run 35 that step bounded the flops by the mean of every register,
57 ps later than the port registers' mean at the top. Run 36 bounds them
by the port registers' mean, as sign-off counts. The clock-tree step's
estimate and the routed layout still disagree by far: the step put the
lane 1 flops 17.7 ps before the mean, and sign-off found them 70.6 ps
after it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off's port skew at SS
   * - 34
     - (before)
     - 41.2 ps, 128 of 987 registers over
   * - 35
     - leaf buffers of late port registers moved one level up the tree
     - 72.7 ps, 223 over
   * - 36
     - gate buffers bounded by the port registers' mean
     - 70.6 ps, 135 over
   * - 37
     - lane data flops on enables in place of the clock gate (RTL trial)
     - not run: the flow's timing failed first
   * - 39
     - (M7 straps over the partitions only)
     - not run alone
   * - 40
     - ``res_ready`` at the west end of the notch's north edge
     - 9.7 ps, none of 987 registers over

Run 35's leaf moves loaded the nets they moved onto, and the registers on
them came later still, so the step was taken out.

Run 37 tried the change that removes the cause: ``res_ready`` drives the
enables of the 128 flops, which need 14 ps of setup against their own
clock instead of 68 ps against a clock 140 ps early. The clock tree built
on that netlist clocked a prefetch gate's branch of lane 1 100 ps before
the flops that launch into it, hold repair put five buffers on those
paths, and setup then failed by 36.8 ps (sta, SS):

.. code-block:: text

   u_merge.u_lane1.input_read[1]$_SDFFE_PP0P_/CLK   873.75
   u_merge.u_lane1.prefetch_data[17]$_DFF_P_/CLK   1486.91 (714 later)
   u_merge.u_lane1.prefetch_data[17]$_DFF_P_/D ... -36.79 (VIOLATED)

The RTL change was not kept, since the RTL is frozen and the trial did
not close. Both runs point at the same weakness: the tree step balances
gated branches on estimated clock wires, and after routing their
arrivals differ from the estimate by up to 100 ps.

Run 40
------

The enable path itself was long. The floorplan placed the ``res_`` ports
along the notch's north edge in name order, so ``res_ready`` stood at the
east end, at x = 351.6 um, while in run 39 the two lane gates sat at
x = 211 and 220 um, next to ``u_rbuf0`` and ``u_rbuf1``. Run 40 puts ``res_ready``
first, at the west end of the edge. The clock-tree step then found every
gate's enable in time and delayed none, and the lane registers stay on
the tree's own balance. No RTL changed.

.. code-block:: text

   run 39  clock gate u_merge.u_lane1.u_output_gate.u_icg: registers now -33.5 ps after the mean, enable slack 1.8 ps
   run 40  (no gate delayed)

   pass port_skew/func/SS/clk_core 0.0096834 ns (at most 0.0357), u_merge.u_lane0.lane_data[22]$_DFF_P_/CLK at 0.7822, mean 0.7725; 0 of 987 port registers over
   pass port_skew/func/TT/clk_core 0.0064707 ns (at most 0.0357)
   pass port_skew/func/FF/clk_core 0.0055522 ns (at most 0.0357)

The whole run on run 40 failed the clock item only on its pending row,
which the same run had made obsolete; the row is removed. The flow's own
timing of the routed top also improved, from +0.7 ps to +8.9 ps of setup
at SS (sta).
