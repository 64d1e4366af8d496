Partition clock tree (trial)
============================

A first clock tree of the partition, on the placement of run 19, with
``flow/scripts/cts.tcl`` (not yet a stage of the make flow). The SRAMs'
clock pins leave the clock net while the tree is built and are then hung
on the leaf of the ungated tree nearest each (5 to 19 um from its
buffer), so that they are clocked with the registers and not on a tree of
their own. The constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival, and setup and
hold are repaired (hold with a 5 ps margin).

The tree reaches the 13,458 registers through 1,207 leaf buffers, seven
levels deep everywhere, with a latency of 291.5 to 314.3 ps, 22.9 ps of
skew and at most 37.6 ps of slew at a register.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement (run 19)
     - after the tree and repair
     - at global route
   * - WNS (ps)
     - +15.4
     - -18.9
     - -24.9
   * - TNS (ps)
     - 0
     - -25.6
     - -363.8
   * - hold WNS (ps)
     - +39.2 (ideal clocks)
     - +11.2
     - +9.1
   * - hold buffers
     -
     - 1,459
     -
   * - router overflow
     - 119% at the fullest spot (forecast)
     -
     - none; 113% at the fullest spot, 0.7% of the die over 100%

The tree is balanced within the 30 ps bound (``-max_skew 30``) at the
registers, but the clock gates sit 140 ps earlier, at the top of their
branches. The worst path runs from ``cfg_valid`` (budget 469 ps after the
mean arrival of 315 ps) into the enable of the clock gate of
``u_columns.u_cfg_port``, whose clock arrives at 174 ps. The next ones are
``out_last`` and ``out_valid`` against their output budget (-3.4 ps).

The global route after the tree (``flow/scripts/global_route.tcl`` with
``ROUTE_FROM=5_cts``, propagated clocks) ends without overflow on any
layer, M3 and M4 the fullest at 30% of their tracks.

What was not run
----------------

- No detailed route, and no repair on global-route wires.
- The early clock-gate arrival needs either a later budget for ``cfg_``
  or the gate's enable registered inside the partition; neither was tried.
