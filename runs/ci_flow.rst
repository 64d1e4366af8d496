CI of the layout flow
=====================

``make ci-flow`` empties both levels' build folders (the kept trials
excepted) and runs, at full size, the partition through placement and
its views, then the top through placement with those views. It then holds
both placed levels to the checks below and prints a line for each, and
last ``N passed, M failed``. It exits 1 when any check fails.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - layout of each level
     - any step that stops
   * - setup slack at placement
     - an endpoint with negative slack that ``signoff/pending`` does not
       list as ``LEVEL:slack`` or ``LEVEL:slack:ENDPOINT``, and a missing
       or unread timing report
   * - supplies
     - ``check_power_grid`` not finding every shape of VDD and VSS
       connected, or any warning of it
   * - macros
     - a macro not fixed, outside the die, off the manufacturing grid, over
       a row or over another macro
   * - unconstrained endpoints
     - an endpoint that ``check_setup`` lists in both modes (scan inputs
       are timed in shift only), other than the clock outputs that the
       flow's settings name (``ctrl_clk``)
   * - constraints that match nothing
     - a warning of the constraint reader that an object was not found or
       a command does nothing, in the floorplan or placement log
   * - early sign-off of each level
     - an exit code other than 0, or a last line other than
       ``SIGNOFF PARTIAL`` (``--out build/so/early_part`` and
       ``build/so/early_top``)
   * - floorplan and scan targets
     - ``make check-floorplan`` failing at either level
   * - equivalence of each level
     - the equivalence target of either level ending with any exit
       code but 0

Seen to fail
------------

``CI_CHECKS_ONLY=1`` runs the placed-level checks alone on a copy. On a
copy of the placed partition with a planted fault in each input (a
violating endpoint in the timing report, the VSS straps on M5 removed
before ``check_power_grid``, ``u_result`` moved over the rows and onto
``u_stage1``, and a constraint file with a port and a pin that do not
exist and no port delays), every check fails:

.. code-block:: text

   FAIL  sfe_part setup slack at placement
   FAIL  sfe_part supplies connected (check_power_grid)
     u_result.u_mem over a row
     u_result.u_mem overlaps u_stage1.u_mem
   FAIL  sfe_part macros legal
         sfe_part: 14553 unconstrained in function mode, 14553 in both modes
   FAIL  sfe_part no unconstrained endpoint (check_setup)
         [WARNING STA-0366] port 'nosuch_port' not found.
   FAIL  sfe_part every constraint matches
   0 passed, 5 failed

With a pending file that lists ``sfe_part:slack:u_sched.gen_col*``, the
slack check passes on the same copy. The supply fault is real: the
grid check reports ``PSM-0038`` for every rail left without its straps.

Run 19
------

From a clean build the whole target took 762 s (12.7 minutes), on 8
threads for layout and 4 for synthesis and equivalence, beside other jobs
on the machine. The two early sign-off runs took 6.5 and 3.3 minutes of
it, and each equivalence check about half a minute.

.. code-block:: text

   pass  partition flow through placement and views
   pass  top flow through placement with the partition views
         sfe_part: WNS 15.4 ps
   pass  sfe_part setup slack at placement
   ...
         sfe_top: 67 unconstrained in function mode, 0 in both modes
   pass  sfe_top no unconstrained endpoint (check_setup)
   pass  sfe_top every constraint matches
         sfe_part: exit 1, SIGNOFF FAIL sfe_part
   FAIL  sfe_part early sign-off
         sfe_top: exit 2, SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one
   FAIL  sfe_top early sign-off
         check_floorplan sfe_part: 0 failed
         check_floorplan sfe_top: 0 failed
   pass  floorplan and scan targets
   pass  partition netlist equal to its RTL
   pass  top netlist equal to its RTL
   15 passed, 2 failed

- The partition's early sign-off fails its sdc check alone: the port
  delays now written in the constraints (``port_budgets.rst``) are not
  those of the sign-off configuration, which still holds the estimates.
- The top's early sign-off stopped because the project now holds two
  lists of open items. The run just before, on the same layout, read
  ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and
  sdc passed.
