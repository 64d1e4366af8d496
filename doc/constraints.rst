Timing constraints
==================

The block is timed at two levels, each from one constraint file.
``constraints/sfe_top.sdc`` times ``sfe_top`` with the PHY, the SRAMs and
the four partitions as macros, and ``constraints/sfe_part.sdc`` times the
hardened partition on its own. Each file holds both modes, ``func`` and
``shift``, and reads the mode from ``SIGNOFF_MODE``, which sign-off sets as
a Tcl and an environment variable. Synthesis and the layout flow read the
files without it and get ``func``.

Times are in ps and loads in fF, as in the kit's cell libraries. The files
set these command units themselves, so a session that happens to read the
SRAM's library (in ns) first still reads them right.

Every port budget is set through ``at_mean_arrival``, a procedure that
sign-off supplies for constraint files. Before the clock tree it gives the
bare clock. Once ``clock_tree_built`` is set it adds, as reference pin, the
register nearest the mean clock arrival, so that each budget counts from
the mean arrival at the registers. The layout flow sources the file again
after clock tree synthesis with ``clock_tree_built`` set. OpenSTA cannot
replace an input delay that has a reference pin, so a session sources the
file at most once with the tree built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period
     - modes
   * - ``ck_ref``
     - port ``ck_ref``
     - 357 ps
     - func, shift
   * - ``clk_core``
     - PHY pin ``u_phy/clk_core``, ``ck_ref`` divided by 2
     - 714 ps
     - func
   * - ``pclk``
     - port ``pclk``
     - 5000 ps
     - func
   * - ``scan_clk``
     - port ``scan_clk``
     - 10000 ps
     - shift
   * - ``ctrl_clk``
     - port ``ctrl_clk``, ``clk_core`` (func) or ``scan_clk`` (shift)
       divided by 1
     - as its master
     - func, shift

In the partition the one clock sits on port ``clk``: ``clk_core`` at
714 ps in ``func`` and ``scan_clk`` at 10000 ps in ``shift``.

``ck_ref`` reaches only the PHY's ``ck_ref`` pin. It is defined in
``shift`` too, since that pin is a clock pin and would otherwise count as an
unclocked register. ``clk_core`` is left out of ``shift``, where
``test_mode`` stops it at ``u_core_clock_mux`` and it would reach nothing.
The PHY's Liberty carries the arc from ``ck_ref`` to ``clk_core`` (150 ps
at SS), so the core tree's latency starts at ``ck_ref``.

``ctrl_clk`` is the forwarded ``clk_core``, a leaf of the core tree
balanced to the mean register arrival (*Integration notes*, Clock for the
controller). No data is timed against it. The ``mc_`` and ``res_`` budgets
count from the mean arrival of ``clk_core``, which the tree puts at the
``ctrl_clk`` pin.

Modes
-----

The modes are set by case analysis on the two static mode pins, at both
levels.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - held low
     - core tree
     - APB tree
   * - ``func``
     - 0
     - 0
     - ``scan_clk``
     - ``clk_core``
     - ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``pclk``
     - ``scan_clk``
     - ``scan_clk``

Synthesis maps each clock mux (``sfe_clock_mux``) to an OA222 gate with a
consensus term, so ``test_mode`` alone does not stop the idle clock in
OpenSTA, and it would reach the tree as data. The idle clock port is
therefore held low as well, at the top only.

In ``shift`` both trees carry ``scan_clk``, so the APB and core registers
form one clock domain and the paths between them are timed as ordinary
paths at 10 ns.

Uncertainty, derates, drivers and loads
---------------------------------------

- Every clock has 21 ps of setup and 8 ps of hold uncertainty, the
  specification's figures.
- Cell and net delays are derated by 5% early and late everywhere.
- ``fakeram_256x128`` has a typical view only, so its cell delays take
  10% each way, set on its library cell. Every figure that rests on an SRAM
  is an estimate.
- The PHY's views differ between corners (its ``clk_core`` arc is 150 ps at
  SS and 106 ps at TT), so it takes the common 5%.
- Every input is driven by ``BUFx2_ASAP7_75t_R``, the clock ports
  included, and every output drives 5 fF. In a partition, 5 fF is one spine
  register's D pin (0.53 fF) and 25 um of signal wire at 0.173 fF/um. At the
  top we take the same figure for the controller's pin and the wire beyond
  the notch edge.
- The drivers stand in a block of their own, which ``port_drivers`` set to
  0 leaves out. The partition's timing views are written that way, because
  a view would otherwise count the driver's delay into every arc.
- The files set no transition, capacitance or fan-out limit of their own,
  so Liberty's limits apply, and the clock paths carry no extra slew limit.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input -max / -min
     - output -max / -min
     - from
   * - ``mc_``, ``mc_rst_n`` included
     - ``clk_core``
     - 320 / 0 ps
     - 320 / 0 ps
     - the specification
   * - ``res_ready``
     - ``clk_core``
     - 355 / 0 ps
     -
     - the specification
   * - ``res_`` outputs
     - ``clk_core``
     -
     - 285 / 0 ps
     - the specification
   * - ``apb_``
     - ``pclk``
     - 2500 / 0 ps
     - 2500 / 0 ps
     - the specification
   * - ``rst_n``, ``presetn``
     - none
     - bound of 714 ps
     -
     - Exceptions below
   * - ``scan_in``, ``scan_out``
     - none
     - bound of 5000 ps
     - bound of 5000 ps
     - Exceptions below

The specification gives the -max figures. Every -min is 0, so our outputs
never change before the edge and our inputs accept data that changes right
after it, which is what the controller's share in *Integration notes*
assumes.

In ``shift`` the tester drives and samples every data port on
``scan_clk``, the resets included, with 4000 ps of the 10000 ps period on
its side and -min 0 at every port. That leaves 6 ns for every path from or
to a port.

Exceptions
----------

Each exception has its reason in a comment right above it in the file.
There is no multicycle path, no false path inside one clock and no clock
group, so none needs a proof of its own. Each asynchronous path keeps a
``set_max_delay -ignore_clock_latency`` bound, and only its hold check is
cut.

.. list-table::
   :header-rows: 1

   * - exception
     - level, mode
     - reason
     - covered by
   * - case analysis on ``test_mode`` and ``scan_en``
     - both, both
     - static mode pins
     - each mode is signed off on its own
   * - ``scan_clk`` held low in ``func``, ``pclk`` in ``shift``
     - top, both
     - the idle clock would pass the clock mux's consensus term
     - each clock is timed in the mode that uses it
   * - ``clk_core`` created on ``u_phy/clk_core``
     - top, func
     - the PLL output roots the core tree
     - the PHY's ``ck_ref`` arc
   * - 714 ps from ``rst_n`` and ``presetn``, no hold
     - top, func
     - asserted at any time, released through ``u_core_reset_sync`` and
       ``u_apb_reset_sync``
     - the crossings check (reset scheme), and the bench runs
       ``reset_engine``, ``reset_apb`` and ``reset_random``
   * - 714 ps between ``pclk`` and ``clk_core`` both ways, no hold
     - top, func
     - request and acknowledge handshake of ``u_apb``
     - the crossings check (synchronizer and qualified schemes), and the
       bench runs ``apb``, ``reset_apb`` and ``reset_random``
   * - 5000 ps from ``scan_in`` and to ``scan_out``, no hold from
       ``scan_in``
     - both, func
     - ``scan_en`` is 0, so no chain samples ``scan_in`` and ``scan_out``
       carries nothing
     - the shift mode, which times the same paths with budgets

Reset bound
    A reset is asserted asynchronously and its release is synchronized in
    its own domain. The bound only keeps the wire to the two synchronizer
    stages short. One ``clk_core`` period is the shortest period of any
    domain that the resets reach.

APB crossing bound
    ``u_apb`` holds address and write data in ``pclk`` registers while the
    request is high. The core side copies them one ``clk_core`` edge after
    ``u_request_sync`` has passed the request, so they are sampled no
    earlier than two ``clk_core`` periods (1428 ps) after the request
    leaves its register. Read data and the error flag wait the same way for
    ``u_ack_sync``, two ``pclk`` periods. One ``clk_core`` period bounds
    every path in both directions and leaves at least one period of margin
    for the synchronizer.

Scan port bound
    With budgets of half a period at both ends, the first top placement
    missed ``scan_in`` to the partitions and the partitions to ``scan_out``
    by 136 to 285 ps. The wire from the west edge to the spine is over
    400 um. In ``func`` these paths carry nothing, so they keep only the
    bound that ``shift`` leaves them (half the ``scan_clk`` period), and
    ``shift`` times them with hold.

Partition port budgets
----------------------

Every ``row_``, ``cfg_`` and ``out_`` port of ``sfe_part``, and its
``rst_n``, meets a register of the top at the pair's pins (*Design plan*,
Floorplan). The budgets below are estimates from that floorplan. We take
the farthest instance for -max and the nearest for -min, from these terms.

- The top's register is at most 25 um of wire and one buffer from the
  partition's pin, and at least 5 um.
- Its clock-to-output is 107 ps at SS (DFFHQNx1, RVT, 5 fF) and 27 ps at FF
  (SLVT, 2 fF), before the 5% derate.
- Its setup is 37 ps at SS (RVT), and its hold at most 12.5 ps (SLVT, SS).
- The clocks of the two levels may lie 30 ps apart, about what a
  partition's abstract and its routed tree differ by on this kit, and what
  sign-off lets a port register stray from the mean.

.. list-table::
   :header-rows: 1

   * - ports (measured on the top's run 17)
     - -max (SS)
     - -min (FF)
   * - ``row_`` inputs
     - **225**
     - **43**
   * - ``cfg_`` inputs
     - **469**
     - **78**
   * - ``rst_n``
     - **247**
     - **69**
   * - ``out_ready``
     - **247**
     - **67**
   * - ``out_`` outputs
     - **552**
     - **9**
   * - ``row_free`` outputs
     - **419**
     - **66**

The scan ports keep the same bound as at the top in ``func`` (5000 ps).
In ``shift`` every partition port gets 5000 ps on its far side, the
tester's 4 ns at the top's port and up to 1 ns of wire across the die. Hold
does not depend on the period, so ``shift`` keeps the -min figures of
``func``.

These figures are to be replaced by measured ones once the top is placed
as the floorplan plans it. We measure them one corner a session, with the
partition's timing views, through each partition pin. An input's figure is
its data arrival at the pin less the mean clock arrival at the
partition's registers, which is the top's latency to the partition's
``clk`` pin plus the view's own. The latest over the four instances at SS
gives -max and the earliest at FF gives -min. An output's figure is the
period less the required time at the pin (-max, SS), or the hold time
required at the pin with its sign turned (-min, FF). The measured figures
go into the file's ``input_latest``, ``input_earliest``,
``output_required`` and ``output_hold``, and into the partition's
``[[timing.port]]`` entries.

First placement of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placed top (before the clock tree, wires estimated from
placement, clocks ideal) gives these figures, without the 30 ps for the
clocks of the two levels.

.. list-table::
   :header-rows: 1

   * - ports
     - lower pair, -max (SS)
     - upper pair, -max (SS)
     - all, -min (FF)
   * - ``row_`` inputs
     - 211 ps
     - 436 ps
     - 60 ps
   * - ``cfg_`` inputs
     - 381 ps
     - 475 ps
     - 66 ps
   * - ``rst_n``
     - 253 ps
     - 329 ps
     - 106 ps
   * - ``out_ready``
     - 213 ps
     - 195 ps
     - 90 ps
   * - ``row_free`` outputs
     - 261 ps
     - 411 ps
     - 58 ps
   * - ``out_`` outputs
     - 407 ps
     - 419 ps
     - 9 ps

The -min figures leave ample room against the estimates. The -max figures
are two to five times the estimates, because the placer put the spine's
registers at the foot of the spine rather than at each pair's pins. The
worst ``row_`` path, to ``u_part2``, starts at ``u_spine.row_data[351]`` at
(181, 175.5) um, below the lower pair, and crosses the lower pair through
four buffers and an inverter. The top's ``part_rst_n`` is also a single
register for all four partitions. We keep the estimates until the spine's
registers (R3, the pair's ``cfg_`` copies, ``out_ready``, ``row_free``,
``out_`` capture and the partitions' reset) are placed at each pair's pins,
and measure again on that placement.

The partition's own view shows where its side of the budget goes. Its
setup at ``row_data`` is 44 ps, as planned for an input registered at the
pins, but 234 ps at ``cfg_wdata``, 198 ps at ``rst_n`` and 397 ps at
``out_ready``, which ``sfe_compact`` uses before any register.

What was run
------------

- ``sfe_part``, synthesized netlist (LANES = 12, 81,753 cells) and first
  placement with its scan chains: sign-off's early run passes lock, sdc,
  constrained, exceptions and the taps in both modes, and each scan port
  bound matches paths. In OpenROAD, ``check_setup -verbose`` is clean in
  ``func``. In ``shift`` it lists 3,027 unconstrained endpoints, all
  registers behind clock gates: an ICG whose SE pin is held at 1 passes no
  rising edge in OpenSTA. Sign-off times these registers, and its
  constrained check passes.
- ``sfe_top``, synthesized netlist: sign-off's early run passes lock, sdc,
  constrained and exceptions in both modes, with the partition as an
  unbuilt macro and again with its SS view (which then fails only the
  typical-view derate, since that view stood in for all three corners).
  OpenROAD's ``check_setup`` lists ``rst_n``, ``presetn`` and ``scan_in``
  (bounded, with no input delay), ``scan_out``, the partitions'
  ``scan_in`` pins and ``ctrl_clk`` in ``func``, and in ``shift`` 373
  registers behind clock gates of ``u_seq`` and ``ctrl_clk``. Sign-off
  exempts or times all of these.
- A constraint file with a cut ``mc_`` budget and a lowered hold
  uncertainty fails sign-off's sdc check, so the early runs do read the
  committed figures.
- The sign-off configurations did not exist yet, so these runs used the
  entries of the appendix in a scratch configuration.
- Not run yet: a whole sign-off run at either level, and the partition
  budgets measured on a placement that follows the floorplan.

Appendix: sign-off configuration entries
----------------------------------------

These entries follow from the constraints and go into the sign-off
configurations of the two levels.

``sfe_top``::

    [[mode]]
    name = "func"
    sdc = ["constraints/sfe_top.sdc"]

    [[mode]]
    name = "shift"
    sdc = ["constraints/sfe_top.sdc"]

    [[timing.clock]]
    name = "ck_ref"
    period_ns = 0.357
    uncertainty_ns = [0.008, 0.021]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]

    [[timing.port]]
    name = "*"
    driver = "BUFx2_ASAP7_75t_R"
    load_ff = 5

    [[crossing]]
    scheme = "reset"
    from = ["rst_n", "presetn"]
    modes = ["func"]
    reason = "asserted at any time, released through u_core_reset_sync and u_apb_reset_sync"

    [[crossing]]
    scheme = "synchroniser"
    from = ["u_apb.request", "u_apb.acknowledge", "u_apb.armed", "u_core_reset_sync.rst_n"]
    reason = "request and acknowledge toggles, core ready and core reset, each into an sfe_sync"

    [[crossing]]
    scheme = "qualified"
    from = ["u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_write", "u_apb.core_rdata", "u_apb.core_error"]
    reason = "held until the far side's synchronizer has passed the request or the acknowledge"

    [[crossing]]
    scheme = "static"
    from = ["scan_in"]
    modes = ["func"]
    reason = "scan_en is 0 in function mode, so no chain samples it"

    [[inserted]]
    hold = { scan_en = 0 }
    ports = ["scan_in*", "scan_out*"]
    stage = "layout"
    reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"

``sfe_part``::

    [[mode]]
    name = "func"
    sdc = ["constraints/sfe_part.sdc"]

    [[mode]]
    name = "shift"
    sdc = ["constraints/sfe_part.sdc"]

    [[timing.port]]
    name = "*"
    modes = ["func"]
    input_ns = [-0.005, 0.160]
    output_ns = [-0.045, 0.080]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [-0.005, 5.0]
    output_ns = [-0.045, 5.0]

    [[timing.port]]
    name = "*"
    driver = "BUFx2_ASAP7_75t_R"
    load_ff = 5

    [[crossing]]
    scheme = "static"
    from = ["scan_in"]
    modes = ["func"]
    reason = "scan_en is 0 in function mode, so no chain samples it"

    [[inserted]]
    hold = { scan_en = 0 }
    ports = ["scan_in*", "scan_out*"]
    stage = "layout"
    reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"

The register names of the crossings are those of the synthesized netlist,
and sign-off's draft of unlisted crossings confirms them on the first
whole run.
