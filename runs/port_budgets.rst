Partition port budgets from the placed top
==========================================

The partition's port budgets were estimates from the floorplan (160 ps
for inputs and 80 ps for outputs, -5 and -45 ps for hold). We measured
them on the placed top of run 17, one corner a session, with the
partition's views of the same corner: ``flow/scripts/port_budgets.tcl``
finds the path through each partition pin on ideal clocks and placement
wires. An input's figure is its arrival at the pin. An output's figure
is the output delay that the top's path behind the pin asks for (the
period less the required time at the pin for -max, the required time with
its sign turned for -min). SS gives the latest over the four instances and
FF the earliest.

.. list-table::
   :header-rows: 1

   * - ports
     - -max at SS (ps)
     - where
     - -min at FF (ps)
     - where
   * - ``row_`` inputs
     - 224.4
     - ``u_part0/row_last``
     - 43.2
     - ``u_part3/row_data[107]``
   * - ``cfg_`` inputs
     - 468.3
     - ``u_part2/cfg_wdata[24]``
     - 78.7
     - ``u_part1/cfg_wdata[29]``
   * - ``rst_n``
     - 246.2
     - ``u_part1/rst_n``
     - 69.4
     - ``u_part2/rst_n``
   * - ``out_ready``
     - 246.6
     - ``u_part2/out_ready``
     - 67.5
     - ``u_part0/out_ready``
   * - ``out_`` outputs
     - 551.4
     - ``u_part1/out_valid``
     - 9.0
     - ``u_part0/out_data[108]``
   * - ``row_free`` outputs
     - 418.8
     - ``u_part3/row_free[1]``
     - 66.6
     - ``u_part1/row_free[0]``

The figures, rounded outwards to the picosecond, replace the estimates in
the partition's constraints, one value a port group. The -max figures are
1.4 to 7 times the estimates, because the spine's registers are not
beside the pairs' pins in a spine this crowded (``spine_congestion.rst``).
The -min figures are all later than the estimates, so hold inside the
partition got easier.

Partition placed again (run 18)
-------------------------------

With the measured budgets the partition still meets setup at placement:

.. list-table::
   :header-rows: 1

   * - budgets
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - estimates (run 16)
     - +13.7
     - 0
     - -3.8
   * - measured (run 18)
     - +11.5
     - 0
     - +39.3

What is open
------------

- The figures leave out the 30 ps that the estimates held for the two
  levels' clock trees, since both levels have ideal clocks here.
- The top is timed against the partition's Liberty, whose setup arcs count
  only the partition's side, so nothing holds the top to these budgets.
  They describe this placement, not a limit.
- The sign-off configuration still carries the estimates
  (``input_ns = [-0.005, 0.160]``, ``output_ns = [-0.045, 0.080]``), so
  the partition's early sign-off reads different port delays until it
  takes the figures above.
