Partition sign-off
==================

The first whole sign-off of the routed partition (run 21,
``part_route.rst``) read the final DEF, the GDS streamed from it and the
synthesized netlist, with 6 jobs.

Sign-off configuration as committed
-----------------------------------

``signoff run signoff/sfe_part.toml -j 6 --out build/so/part_full`` took
9.5 minutes and stopped every check that reads the layout or the netlist,
because the configuration lists the PHY as a macro (the bench runs the
partition inside the top) with a model but no LEF:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 0 s
           error run: macro ddr5_phy: there is no file (no lef given)
   ...
   SIGNOFF FAIL sfe_part (not signed off): 3 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, rebuilt, levels, goals, faults

Lock, size and design passed. The bench checks ran (see below).

With the PHY's views
--------------------

To judge the layout, the same configuration was run again from a copy
under ``build/`` whose ``ddr5_phy`` entry also names the PHY's LEF and
its three Liberty views, as the top's configuration does. Nothing else
differs. That run read the GDS of the final layout, after two faults
that the first runs showed had been mended in the flow (net names of the
scan enable tree, input ports without a buffer, ``part_route.rst``).

It took 57 minutes and ended:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 610 s
   FAIL  clocks       8 of 10 items passed, 2497 s
   FAIL  gatesim      22 of 24 items passed, 2965 s
   FAIL  mutants      1 of 2 items passed, 3416 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sfe_part (not signed off): 23 passed; failed: mutants, gatesim, crossings, clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every layout check passed: placement, macros, grid, routing (no router
violation, opens or shorts), drc (no marker outside the rules that stock
blocks break), lvs, parasitics, electrical, ir and power, and slack at
every mode and corner. Equivalence, rtl, structure, bench and coverage
passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +10.6 / +65.6 / +81.4 ps
   * - hold slack, func SS / TT / FF
     - +19.5 / +12.0 / +5.8 ps
   * - clock latency at SS (mean), skew
     - 277.6 ps, 65.4 ps
   * - port skew (port registers from the mean)
     - 18.1 ps
   * - clock slew at TT
     - 74.2 ps
   * - die, core
     - 165.24 x 148.50 um, 163.08 x 146.34 um
   * - cells, cell area, utilization
     - 72,158, 11,154 um2, 64.7%
   * - wire, vias
     - 553,720 um, 854,036
   * - power, of it the SRAMs
     - 49.6 mW, 29.8 mW
   * - IR drop
     - 0.45% (3.1 mV), limit 0.5%
   * - drc markers, stock markers not judged
     - 0, 27,116

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``clocks`` ``slew/func/TT``, ``slew/shift/TT``
     - 74.2 ps (at most 60), 13 of 13,458 clock pins
     - the 13 registers on ``clknet_leaf_338_clk`` share its ``BUFx4``
       with ``u_result``'s clock pin, hung there after the tree. The clock
       tree stage now upsizes such leaves (``part_route.rst``); the layout
       was not made again
   * - ``crossings`` ``static/scan_in``
     - matches no crossing
     - the configuration's ``[[crossing]]`` for ``scan_in`` finds no
       crossing, since the constraints time ``scan_in`` with a delay bound
       in function mode
   * - ``gatesim`` ``synth/test=reset_random``, ``final/test=reset_random``
     - fails from seed 3: the PHY model sees ``wrdata_en`` with no write
       expected, cycle 1579
     - the synthesized netlist fails alike, so the layout is not the
       cause; the RTL ran clean, and the bench was being changed during
       the run
   * - ``mutants`` ``all``
     - 80% caught (24 of 30), at least 85%
     - survivors in single lanes, the column registers and the compaction
       trailer, as listed in the run's ``mutants.csv``
   * - ``record``
     - no row for ``sfe_part`` in ``runs/signoff.csv``
     - the run was not made with ``--record``

The first configuration run also failed ``bench`` and ``coverage`` on
``+test=reset_engine`` ("no refresh while rst_n was held low") and on the
clock that the bench applied (1.428 ns against 0.714). Both passed in the
later run, after the bench had changed.

What was not run
----------------

- No run of the committed configuration has the PHY's views, so the
  figures above come from the copy.
- The layout with the upsized SRAM leaves was not made nor signed off.
