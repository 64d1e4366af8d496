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

The top's file goes through its own ``port_edge``, which calls
``at_mean_arrival`` unless ``port_reference_skip`` is set. The flat timing
session of both levels sets it to the four partition instances. There
every partition register is a register of the design, and the mean over
all of them came 11.7 ps later than the top's own on run 40, which moved
every port budget of the top by that much. With the variable set,
``port_edge`` takes the register nearest the mean of the top's registers
alone, the mean at which ``ctrl_clk`` is balanced and which the top's own
session, where the partitions are macros, takes too.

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
       ``scan_in`` at the top (the partition keeps it, *Partition port
       budgets*)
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

Every ``row_``, ``cfg_`` and ``out_`` port of ``sfe_part``, its
``out_ready`` and its ``rst_n`` meet a register of the pair's spine
registers at the top (*Design plan*, Spine). The budgets come from the
routed tops of runs 42 to 45, with propagated clocks and sign-off's
extracted parasitics of both levels (run record *Partition port budgets
on the routed top*). An input's figure is its data arrival at the pin,
and an output's figure is the output delay that the top's path behind the
pin asks for, both counted from the partition's reference register. The
latest over the four instances at SS gives -max and the earliest at FF
gives -min. We took the worse of runs 42 and 43 and added about 20 ps
where the partition can carry it. ``out_`` at -max and ``scan_in`` at -max
in ``func`` come from runs 44 and 45, which asked 569.1 and 348.7 ps.
``cfg_`` and ``rst_n`` at -max and ``row_free`` at -min come from the
routed top of run 54, which asked 465.1, 381.8 and 7.0 ps (the last in
``shift``), all at ``u_part1``. ``out_`` at -min comes from the routed top
of run 56, which asked 22.3 ps in ``shift`` and 40.1 ps in ``func`` at
``u_part0``.

.. list-table::
   :header-rows: 1

   * - ports
     - -max (SS)
     - -min (FF)
   * - ``row_`` inputs
     - **330**
     - **0**
   * - ``cfg_`` inputs
     - **480**
     - **25**
   * - ``rst_n``
     - **395**
     - **25**
   * - ``out_ready``
     - **200**
     - **-10**
   * - ``out_`` outputs
     - **575**
     - **0**
   * - ``row_free`` outputs
     - **500**
     - **0**
   * - ``scan_in``
     - 5000 (**370** in ``func``)
     - **-20**

The partitions' registers are clocked after the spine registers that face
them, so inputs arrive early against the partition's own edge and outputs
are captured early against it. The -min figures are therefore small or
negative, and a negative figure lets the data change before the
partition's mean edge. ``out_`` keeps only 5 ps at -max, because its
registers stand behind a clock gate and launch about 40 ps after the mean
edge at SS. At FF they launch before it, and with -10 ps at -min the
hold repair of a trial layout of the open record's prefix put a buffer of
about 47 ps at SS on the ``out_data`` pins, so the -min figure is 0.

The scan ports keep the same bound as at the top in ``func`` (5000 ps).
``scan_in`` also takes a -max figure of its own in ``func``, because
sign-off's constraint check wants a -max delay on every timed input, but
the bound decides its setup. It takes its own -min figure in both
modes. The timing views are
written in ``func`` and serve the top in both modes, so they need hold
arcs at ``scan_in`` for the top's shift paths into the chains, and the
layout flow repairs hold only in ``func``. In ``shift`` every partition
port gets 5000 ps on its far side, the tester's 4 ns at the top's port and
up to 1 ns of wire across the die. Hold does not depend on the period, so
``shift`` keeps the -min figures of ``func``.

The figures go into the file's ``input_latest``, ``input_earliest``,
``output_required``, ``output_hold``, ``scan_in_earliest`` and
``scan_in_latest``, and into
the partition's ``[[timing.port]]`` entries.

The budgets describe the routed top, not a limit that the top is held
to, since the top is timed against the partition's Liberty, whose arcs
count only the partition's side. Flat timing across both levels is the
check that holds both sides, and ``make part-budgets`` compares the
budgets with the routed top (*Integration notes*, Partition abstract and
budgets).

Until run 44 the budgets were those of the placed top of run 24, with
ideal clocks at both levels. On the routed tops of runs 42 and 43, 15 of
them proved looser than the top needed, by up to 137.2 ps
(``row_free`` at -max on run 42), because the placed top had counted both
sides of each pin from the same ideal edge.

``out_ready`` is the one input that the partition uses before a
register. It shifts the output queue in its own cycle, so its budget must
leave room for that fan-out inside the partition.

After the partition's trial clock tree (run 20) the worst path ran from
``cfg_valid``, at its 469 ps budget, into the enable of a clock gate whose
clock arrives 140 ps before the registers' mean (*Partition clock tree
(trial)*). Since run 24 the port's registers load in every cycle without
a clock gate (*Top routing*).

What was run
------------

- On the first synthesized netlists, the partition's at ``LANES`` = 12
  and the top's with the partition first as an unbuilt macro and then
  with its SS view, sign-off's early run passed lock, sdc, constrained and
  exceptions in both modes. The sign-off configurations did not exist
  yet, and these runs used their entries in a scratch configuration.
  OpenROAD's ``check_setup`` listed only bounded ports with no input
  delay, ``ctrl_clk``, and in ``shift`` registers behind clock gates,
  because an ICG whose SE pin is held at 1 passes no rising edge in
  OpenSTA. Sign-off exempts or times all of these.
- A constraint file with a cut ``mc_`` budget and a lowered hold
  uncertainty fails sign-off's sdc check, so the early runs do read the
  committed figures.
- Run 19 (``make ci-flow``) read both files on the placed levels with no
  constraint that matches nothing, and no endpoint is unconstrained in
  both modes. The partition's early sign-off failed its sdc check alone,
  because its configuration still held the estimated port budgets. It has
  taken the measured ones since, and sign-off's sdc check passes on
  run 41.
  The top's early run stopped on two lists of open items before any
  check. The run before, on the same layout, passed lock, placement,
  exceptions, constrained and sdc.
- The partition's trial clock tree (run 20) read the file again with
  ``clock_tree_built`` set.
- Sign-off's whole run reads both files in both modes at SS, TT and FF:
  the partition passes on run 41, and the top on run 42 passes every
  timing, sdc, constrained and exceptions check. Flat timing across both
  levels passes on run 42.

Sign-off configuration
----------------------

The sign-off configurations of the two levels carry what follows from
these constraints: both modes with their one file each, the ``ck_ref``
clock at the top with the specification's uncertainties, the shift-mode
port budgets, the port driver and load, the crossings of the Exceptions
table with their reasons, and the scan ports that the layout flow puts
in. The partition's configuration also carries the measured port budgets
of the table above. The register names of the crossings are those of the
synthesized netlist, and sign-off finds no unlisted crossing on runs 41
and 42.
