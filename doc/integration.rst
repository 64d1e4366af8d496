Integration notes
=================

Tombua-SFE is delivered as one hard block, ``sfe_top``, with the DDR5 PHY
macro and four instances of the hardened partition ``sfe_part`` inside it.
Its outline is an L whose notch, at the bottom-right corner, is left for
the memory controller. The block talks to the controller across the two
notch edges and to the host over APB on its west edge. The die sizes, the
placement of every macro and the partitions' pin plan are given in the
*Design plan*, Floorplan. As placed in run 19 the block is a
356.40 x 501.66 um L with a 142.56 x 175.50 um notch. The outline follows
the partition's synthesis, so it can still move by a few um. The spine's
width is not settled either (*Design review*, case 20), and a wider spine
would widen the die by the same amount.

Clock for the controller
------------------------

The block sends ``clk_core`` to the controller as ``ctrl_clk``, on the notch
west edge. ``ctrl_clk`` is a leaf of the core tree, balanced to the mean
clock arrival at the block's ``mc_`` and ``res_`` port registers. Every
``mc_`` and ``res_`` budget counts from that same mean, so at the notch
edge the budgets read directly against the ``ctrl_clk`` edge at the
block's pin.

.. list-table::
   :header-rows: 1

   * - ports
     - the block guarantees, from the ``ctrl_clk`` edge at its pin
     - the controller must meet
   * - ``mc_`` inputs, ``mc_scan_gnt``, ``mc_rst_n``
     - captures data that arrives between 0 and 320 ps after the edge
     - its own clock latency from ``ctrl_clk``, clock-to-output and wire
       within 320 ps
   * - ``mc_`` outputs
     - valid by 394 ps (714 - 320), changing no earlier than the edge
     - wire and setup within 320 ps, and hold for its own clock latency
   * - ``res_`` outputs
     - valid by 429 ps (714 - 285), changing no earlier than the edge
     - wire and setup within 285 ps, and hold for its own clock latency
   * - ``res_ready``
     - captures a value that arrives between 0 and 355 ps after the edge
     - clock latency, clock-to-output and wire within 355 ps

The controller's own tree latency from the ``ctrl_clk`` pin counts in its
share. It delays its launch, which costs setup on its outputs to us, and
delays its capture, which it must cover with hold margin on its side,
because our outputs are held only to change no earlier than the edge.

- In the block's constraints ``ctrl_clk`` is a generated clock of
  ``clk_core`` on the output port, and the ``mc_`` and ``res_`` budgets are
  set against the mean register arrival. The top's placement timing run
  times them on the placed top, and sign-off checks that the port
  registers lie within its spread limit of the mean.
- On the routed top of run 42 the ``ctrl_clk`` pin sits 31.5 ps after the
  mean arrival at the top's registers, at SS on extracted wires (rising
  edge 536.5 to 617.3 ps early to late from ``ck_ref``, against a mean of
  545.4 ps over 8,047 registers). Its buffer hangs on an ungated leaf of
  the tree, so it leaves one stage after the registers of that leaf. Until
  it is moved up the tree, the controller must take those 31.5 ps from its
  share: its launch into ``mc_`` and ``res_ready`` comes that much later
  against our registers, and its capture of our outputs that much later
  too.
- In shift mode ``ctrl_clk`` carries ``scan_clk``. The ``mc_`` and ``res_``
  budgets apply only in the functional mode.
- APB is timed on ``pclk``, asynchronous to ``clk_core``, with 2.5 ns each
  way at the west edge.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and may be asserted at any
time. ``mc_rst_n`` must come from a register of the controller clocked by
``ctrl_clk``, since the block samples it on ``clk_core`` with no
synchronizer. What each reset does alone is in *Interface*, Resets, and the
minimum lengths with their derivations are in the *Design plan*, Resets.

At power-up:

1. Hold ``rst_n``, ``presetn`` and ``mc_rst_n`` low with ``ck_ref`` and
   ``pclk`` running.
2. Wait for the PHY's PLL to lock. The PHY has no lock pin among its
   ports, so the integrator takes the lock time from the PHY's data.
   ``clk_core`` and ``ctrl_clk`` are not valid before it.
3. Keep each reset low for at least its minimum length with its clocks
   running, then release them in any order.

After release the controller owns the DFI. The engine requests it only
once software has pushed a descriptor, and software programs the timing
registers and ``T_GRANT`` first.

During operation each reset may be used alone:

- ``rst_n`` alone never disturbs the controller's traffic. If the engine
  owned the DFI, the block precharges its banks and releases it by itself.
- ``mc_rst_n`` alone during a scan returns the DFI to the controller at
  once. Banks that the engine opened may still be open, so the
  controller's first command after its reset must be a PREab. The minimum
  length of ``mc_rst_n`` already covers tRAS, tRTP and tRP of the engine's
  last commands at DDR5-5600.
- The DRAM reset (``mc_dfi_reset_n``) passes through one register like the
  other DFI inputs. The controller keeps the DRAM in reset through
  power-up.

The engine's registers enter reset on the second ``clk_core`` edge after
``rst_n`` falls and leave it on the fourth edge after ``rst_n`` rises, and
the partitions follow two edges later. What an APB access sees in that
time is given in *Interface*, Resets.

In shift mode the reset synchronizers are bypassed, and ``rst_n`` and
``presetn`` act directly.

PHY
---

``u_phy`` (``ddr5_phy``) sits on the bottom edge, placed R0 and never
rotated, with its east side 5 um from the notch and a 5 um placement halo.

- No block routing crosses the PHY. Its LEF obstructs M1 to M7 over the
  whole outline and is cut back around every pin shape, so every signal
  pin and both supply pins can be reached.
- Its signal pins lie on its north edge. ``ck_ref`` and ``clk_core`` are in
  the 20 x 20 um PLL corner at the north-east, with ``dfi_clk`` beside it
  and the ``dfi_`` pins to the west. ``ck_ref`` enters the block on the
  notch west edge just north of the PHY, a short wire from the PLL corner.
- The core supply pins ``VDD`` and ``VSS`` are on M7 and draw 70 mW. The
  top's M8 and M9 mesh reaches them by via stacks, with bumps over the
  PHY, and leaves the PLL corner free of straps.
- The PLL and I/O supplies go to the PHY's own bumps. They are not
  modelled in the block and are the integrator's to connect.

The block's PHY views (LEF, Liberty for SS, TT and FF, and the simulation
model) are written by us from the PHY's published figures. They carry no
GDS. The integrator checks them against the interface team's own views
and places the interface team's GDS at ``u_phy``.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the level's final
database into ``build/handoff/LEVEL/``, and ``make check-handoff`` reads
each one back (run record *Hand-off views*). It never starts a
layout stage: a level without a final database stops it. The PHY's views
are committed with their generator, and nothing under ``build/`` is.
``build/handoff/manifest.tsv`` lists every file with its size and
sha256, the commit it was built from and whether the tree was clean, and
for each level the sha256 of the final database and the date of its last
stage log.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``LEVEL.gds``
     - the flow's final GDS. The top's holds the partition's under its four
       instances, the SRAMs are empty cells and ``u_phy`` is empty.
   * - LEF
     - ``LEVEL.lef``
     - the abstract: outline, pins and a blockage over every layer. The
       partition's is the one its top is built with. The top's blockages
       follow its L, so the notch is free, and stop short of each edge
       along its pin band, by 0.3 um on the west edge and 0.5 um on the
       notch edges, where the pins stand 0.2 um inside the die.
   * - Liberty
     - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the ports' timing, one corner a session, on extracted wires and
       without the port drivers. Setup and hold times include the level's
       own 5% on-chip variation and the delays leave it out, so a timer
       that derates the instance, as our constraints do, reads the level's
       own figures.
   * - netlists
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - the final netlist without and with the supply connections
   * - SPEF
     - ``LEVEL.spef``
     - the routed level's parasitics. The kit has one set of extraction
       rules, so the one file serves SS, TT and FF.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as sign-off reads them on the routed
       level, with each port budget counted from the register nearest the
       mean clock arrival at SS and FF, in ps and fF as their
       ``set_units`` line states

The partition's Liberty is checked against the partition's own timing on
its parasitics. The top's is not, and it needs care at the chip level:

- Its arcs are related to ``ck_ref``. ``clk_core`` is made inside the PHY
  by dividing ``ck_ref`` by two, which the view cannot show, so a timer
  reading it checks the ``mc_``, ``res_`` and APB ports once every
  ``ck_ref`` cycle unless the integrator gives them a multicycle path
  of 2.
- ``ctrl_clk`` is a clock output with no arc. The budgets under *Clock
  for the controller* count from it, and flat timing gives its delay.
- The kit's technology LEF has no OVERLAP layer, so the top's ``SIZE`` is
  its bounding box. A placer that checks overlaps by ``SIZE`` takes the
  notch as occupied.

Partition abstract and budgets
------------------------------

``sfe_part`` is hardened once and placed four times, as two mirrored pairs
on the spine: ``u_part0`` (R0) and ``u_part1`` (MY) below, ``u_part2``
(R0) and ``u_part3`` (MY) above. Its outline is frozen at
165.24 x 148.50 um, the die area of its sign-off configuration. It routes
on M1 to M6 and has its supply pins on M6. Its 347 signal pins stand on M5
along the south edge, grouped by interface within the last 45 um before
the spine, in one pin plan for all four instances. The lower pair's pins face the
top's logic below it, and the upper pair's face the channel between the
pairs. Its timing views are written one corner a session.

Every ``row_`` and ``cfg_`` input and ``rst_n`` is registered at the
partition's pins, and every ``out_`` and ``row_free`` output comes from a
register. ``out_ready`` alone is used in its own cycle (*Interface*,
Partition ports). Each pair has its own spine registers at its pins.

The budgets stand in the partition's constraints (*Timing constraints*,
Partition port budgets). Each counts from the partition's reference
register, the register nearest its mean clock arrival, whose late edge
the timer takes for -max and its early edge for -min. We measured what
the routed top of run 42 asks of each group at SS (-max) and FF (-min),
the worst of the four instances, on sign-off's parasitics and propagated
clocks (run record *Partition port budgets on the routed top*). The
margin is the budget's room against that figure. A negative margin means
the partition is allowed more than the top gives it.

.. list-table:: Function mode (ps)
   :header-rows: 1

   * - ports
     - -max budget
     - margin
     - set by
     - -min budget
     - margin
     - set by
   * - ``row_`` inputs
     - 269
     - -10.5
     - ``u_part0``
     - 37
     - -19.8
     - ``u_part3``
   * - ``cfg_`` inputs
     - 529
     - +111.6
     - ``u_part3``
     - 50
     - -10.7
     - ``u_part0``
   * - ``rst_n``
     - 253
     - +4.8
     - ``u_part3``
     - 53
     - -14.0
     - ``u_part0``
   * - ``out_ready``
     - 255
     - +99.9
     - ``u_part2``
     - 40
     - -25.2
     - ``u_part3``
   * - ``row_free`` outputs
     - 350
     - -137.2
     - ``u_part3``
     - 52
     - -18.9
     - ``u_part0``
   * - ``out_`` outputs
     - 489
     - -56.1
     - ``u_part3`` (``out_valid``)
     - 4
     - +5.1
     - ``u_part0`` (``out_last``)

In shift every port has 5000 ps at -max, with 476.9 ps of margin or more.
The -min budgets are those of the function mode, and the scan ports take
the smallest of them. The inputs' -min margins are within 0.1 ps of the
table above. The outputs have less, ``row_free`` -38.8 ps and ``out_``
-14.7 ps (both ``u_part0``), and ``scan_in`` has -40.1 ps (``u_part2``)
and ``scan_out`` +93.5 ps.

The budgets were measured on the placed top of run 24 with ideal clocks.
On the routed top the partitions' registers are clocked after the spine
registers that face them, and the upper pair's ``clk`` pins 24 to 29 ps
after the lower pair's. Inputs therefore reach the partition early
against its own edge, which costs hold inside it, and outputs are launched
late against the spine, which costs setup behind the pin. The top still
closes, because the partition's own paths keep more slack than these
margins take away. On ``u_part3/out_valid`` the partition has 55.7 ps
against its budget and the top needs 56.1 ps more. Until the partition is
closed against the measured figures, its sign-off does not hold the top's
side of these paths, and flat timing across both levels is the check that
does.

A change of the top's floorplan or clock structure is checked against the
budgets once both levels are routed and signed off:

- ``make part-budgets`` times the partition alone for its budgets and
  reference register, and the top with the partition's views for the
  figure at every pin of the four instances, in both modes at SS and FF.
  It writes ``build/budgets/part_budgets.txt``, one row per mode, group
  and side with the budget, the measured figure, the margin and the pin
  and path that set it, and the worst figure at each instance. It fails
  on a negative margin, on a budgeted port without a timed path, and when
  sign-off's layout is not the build's final DEF.
- ``make flat-timing`` times both levels as one design on the same
  routed databases.
- ``make part-budgets-fails`` shows the comparison failing on two moved
  budgets.

Static IR drop is shared out as 0.5% inside a partition and 1.5% at the
top, the PHY's supply pins included. Sign-off measures 0.37% inside the
partition (run 41) and 1.54% at the top (run 42, VSS at one clock buffer,
listed as open), 1.91% for the two levels added, within the
specification's 2%.

What the integrator provides
----------------------------

- The memory controller in the notch, with its ``mc_`` and ``res_`` pins
  facing the block's on the notch west and north edges, timed from
  ``ctrl_clk`` within the shares above.
- ``mc_rst_n`` from a ``ctrl_clk`` register, and the power-up order above.
- A controller that keeps the ownership handshake (*Interface*, DFI
  ownership) and keeps refresh, dropping its grant to take the DFI back
  when a refresh is due.
- ``ck_ref`` at 2.8 GHz on the notch west edge, ``pclk`` at 200 MHz and an
  APB3 master on the west edge, and ``scan_clk``, ``scan_en``,
  ``test_mode`` and the 66 chains to the tester.
- The bump array over the die that feeds the M8 and M9 mesh, including
  the bumps over the PHY, and the PHY's own PLL and I/O supply bumps.
- The interface team's PHY GDS and views, and a module built from x8
  devices, so that a subchannel row is 4 KB.

Of the figures above, the die, the partition's outline and its port
budgets are measured on placed runs. The clock and IR figures wait for the
clock tree, the routed top and sign-off, and runs/ records each as it
comes.
