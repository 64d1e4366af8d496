Integration notes
=================

Tombua-SFE is delivered as one hard block, ``sfe_top``, with the DDR5 PHY
macro and four instances of the hardened partition ``sfe_part`` inside it.
Its outline is an L whose notch, at the bottom-right corner, is left for
the memory controller. The block talks to the controller across the two
notch edges and to the host over APB and the tester on its west edge.
Every figure below names the run that it was read from: run 62 is the
partition's routed layout and run 63 the top's. Run 62 is the partition
with the open record's store and its prefix, closed on port budgets taken
from the routed tops, and run 63 is the top's flow on run 62's views. A
figure that was not measured again keeps the name of the run that gave
it.

Release 1.0 is commit b04ed65 (runs 41 and 43). The layouts described
here come from commit 8669563, on which the sign-off command gives
SIGNOFF PASS at both levels in the main build. The design is not signed off, because the partition misses the
plan's utilization, the top misses the plan's clock skew, one partition
budget is looser than the routed top asks, and no ``make signoff`` from a
clean checkout has run on these layouts.

Outline
-------

The outline was frozen with the RTL, and the floorplan check fails on any
other die. Coordinates are in um from the die's bottom-left corner, read
from the routed DEF of run 42.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die bounding box
     - 356.40 x 507.60 um (180,909 um2)
   * - notch, bottom-right
     - 142.56 x 177.66 um, x 213.84 to 356.40, y 0 to 177.66, which is
       40% of the width and 35% of the height
   * - die area, the L
     - 155,581 um2
   * - notch west edge
     - x = 213.84, y 0 to 177.66
   * - notch north edge
     - y = 177.66, x 213.84 to 356.40
   * - ``u_phy``
     - origin (48.768, 1.080), R0, so x 48.768 to 208.768 and y 1.08 to
       56.08, its east side 5.07 um from the notch
   * - routing layers
     - signals up to M7, M8 and M9 for the supply mesh only

The placement of the partitions, the result buffers and the spine is in
the *Design plan*, Placement.

Pin plan
--------

Ports on the die's west edge touch the edge. Ports on the notch edges
stand 0.2 um inside the die, because the router takes the notch for an
obstruction. Groups follow each other from the south on the vertical
edges and from the west on the notch north edge, and bus bits go up in
index the same way. The table is read from the routed DEF of run 42.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - place (um)
   * - die west, 219 ports, 0.838 um apart
     - M4
     - ``rst_n``, ``presetn``, ``pclk``, ``test_mode``
     - y 5.48 to 8.03
   * -
     -
     - ``apb_`` (47 inputs, 34 outputs)
     - y 8.84 to 75.90
   * -
     -
     - ``scan_clk``, ``scan_en``, ``scan_in[65:0]``, ``scan_out[65:0]``
     - y 76.76 to 188.22
   * - notch west, 714 ports, 0.156 um apart
     - M4 and M6, alternating
     - ``ck_ref`` (M4), ``ctrl_clk`` (M6)
     - y 62.17, 62.29
   * -
     -
     - ``mc_dfi_address_*``, ``mc_dfi_cs_n_*``
     - y 62.46 to 71.70
   * -
     -
     - ``mc_dfi_rddata_*``, ``mc_dfi_rddata_valid_*``
     - y 71.87 to 122.32
   * -
     -
     - ``mc_dfi_reset_n``, ``mc_dfi_wrdata_*``, ``mc_dfi_wrdata_en_*``
     - y 122.46 to 173.10
   * -
     -
     - ``mc_rst_n``, ``mc_scan_gnt``, ``mc_scan_req``
     - y 173.26 to 173.58
   * - notch north, 262 ports, 0.514 um apart
     - M5
     - ``res_ready``, ``res_data[255:0]``
     - x 218.08 to 349.60
   * -
     -
     - ``res_lane_valid``, ``res_last``, ``res_valid``
     - x 350.08 to 352.14
   * - whole die
     - M9
     - ``VDD``, ``VSS``: the straps of the supply mesh
     -

The notch west edge below y = 62 faces the PHY and its halo and carries
no port. ``res_ready`` stands at the west end of the north edge, next to
the clock gates of the result lanes that it enables.

Clock for the controller
------------------------

``ck_ref`` (2.8 GHz) drives only the PHY, whose PLL output divided by two
is ``clk_core`` (1.4 GHz), the root of the core tree. The block sends
``clk_core`` to the controller as ``ctrl_clk``, which is a leaf of the core
tree. Every ``mc_`` and ``res_`` budget counts from the mean clock arrival
at the top's own registers (the reference edge below), and ``ctrl_clk``
is meant to leave at that edge. On the routed top of run 42 it leaves
31.5 ps later at SS on extracted wires (rising edge 536.5 to 617.3 ps
early to late from ``ck_ref``, against a mean of 545.4 ps over 8,047
registers). Its buffer hangs on an ungated leaf of the tree, so it leaves
one stage after the registers of that leaf (*Design review*, case 38).
Until it is moved up the tree, the controller must take those 31.5 ps
from its share, as the third column shows. The figure is at SS, and no
FF figure is recorded.

.. list-table::
   :header-rows: 1

   * - ports
     - the block guarantees, from the reference edge
     - the same from the ``ctrl_clk`` edge at the pin, SS, run 42
     - the controller must meet
   * - ``mc_`` inputs, ``mc_scan_gnt``, ``mc_rst_n``
     - captures data that changes no earlier than 0 ps and settles by
       320 ps
     - -31.5 to 288.5 ps
     - its clock latency from ``ctrl_clk``, clock-to-output and wire
       within 288.5 ps
   * - ``mc_`` outputs
     - valid by 394 ps (714 - 320), changing no earlier than 0 ps
     - valid by 362.5 ps, changing no earlier than -31.5 ps
     - wire and setup within 351.5 ps, and hold for its own clock latency
       plus 31.5 ps
   * - ``res_`` outputs
     - valid by 429 ps (714 - 285), changing no earlier than 0 ps
     - valid by 397.5 ps, changing no earlier than -31.5 ps
     - wire and setup within 316.5 ps, and hold for its own clock latency
       plus 31.5 ps
   * - ``res_ready``
     - captures a value that changes no earlier than 0 ps and settles by
       355 ps
     - -31.5 to 323.5 ps
     - clock latency, clock-to-output and wire within 323.5 ps

The controller's own tree latency from the ``ctrl_clk`` pin counts in its
share. It delays its launch, which costs setup on its outputs to us, and
delays its capture, which it must cover with hold margin on its side,
because our outputs are held only to change no earlier than the
reference edge.

- In the block's constraints ``ctrl_clk`` is a generated clock of
  ``clk_core`` on the output port, and the ``mc_`` and ``res_`` budgets are
  set against the register nearest the mean arrival. Sign-off checks
  that the port registers lie within 35.7 ps of the mean, and reads
  9.9 ps on run 63 at SS (21.6 ps on run 56). Sign-off's setup and
  hold pass at every port on run 63, in both modes at SS, TT and FF.
- In shift mode ``ctrl_clk`` carries ``scan_clk``. The ``mc_`` and ``res_``
  budgets apply only in the functional mode.
- APB is timed on ``pclk`` (200 MHz), asynchronous to ``clk_core``, with
  2.5 ns each way at the west edge.

Power and IR drop
-----------------

The block's supply pins are the M9 straps of its mesh (1.6 um at a 5.4 um
pitch), fed at a bump array of 14 um pads with VDD and VSS alternating in
both directions: 93 VDD and 92 VSS bumps, on a 30 um grid over the die
and a 20 um grid of their own over the PHY, none over the PLL corner or
the notch. Each pad is centred on the nearest M9 strap of its net and
feeds every strap of that net below it at four points, 1,116 points on
VDD and 1,104 on VSS. Those points are the sources that sign-off uses,
and ``make bumps`` writes them into ``signoff/sfe_top.bumps.toml`` from the
top's power grid. The committed file equals the generator's output on the
grid of run 42. The chip's bump map must put a pad of the same net over
each of them.

Sign-off measures the static drop at the typical corner (0.7 V) on the
activity of the bench run ``workload``, with 6 mW for each SRAM and the
PHY's 70 mW. The whole block draws 313.9 mW there (run 63), each
partition 47.78 mW (run 62). The specification's 2% per rail is shared
out as 0.5% inside a partition, counted from its M6 supply pins, and
1.5% at the top, counted from the bumps, which sign-off takes as ideal
sources.

.. list-table::
   :header-rows: 1

   * - drop
     - VDD
     - VSS
     - limit
   * - inside a partition (run 62)
     - 0.32%
     - 0.29%
     - 0.5%
   * - top, worst node (run 63)
     - 1.21%
     - 0.97%
     - 1.5%
   * - both levels added at the partitions' pins (run 63, ``make
       targets``)
     - 1.54% (``u_part1``)
     - 1.04% (``u_part3``)
     - 2%
   * - at the PHY's supply pins (run 63, ``make targets``)
     - 0.59%
     - 0.97%
     - 1.5%
   * - left to the chip of the 2%: bumps, package and board
     - 0.46% (3.2 mV)
     - 0.96% (6.7 mV)
     -

The top's worst node on VDD is at ``u_part1``'s supply pins (8.48 mV on
run 63) and on VSS at the PHY (6.8 mV). Run 42 read
1.54% on VSS at a clock buffer in the pin channel between ``u_rbuf0``
and ``u_rbuf1``, whose rows ended 0.08 um short of the next M5 strap
pair, and run 43 adds a pair in the middle of that channel. On both rails
the two levels added at a partition give the worst figure, which sets
what is left to the chip.

PHY
---

``u_phy`` (``ddr5_phy``) sits on the bottom edge, placed R0 and never
rotated, with a 5 um placement halo. Its signal pins lie on M5 at its
north edge, on every fourth M5 track of the top, so its x origin must
stay a multiple of 0.192 um.

- No block routing crosses the PHY. Its LEF obstructs M1 to M7 over the
  whole outline and is cut back around every pin shape, so every signal
  pin and both supply pins can be reached.
- ``ck_ref`` and ``clk_core`` are in the 20 x 20 um PLL corner at the
  north-east (x 188.77 to 208.77, y 36.08 to 56.08 on run 42), with
  ``dfi_clk`` beside it and the ``dfi_`` pins to the west. ``ck_ref``
  enters the block on the notch west edge just north of the PHY's halo.
- The core supply pins ``VDD`` and ``VSS`` are 16 vertical M7 stripes each
  and draw 70 mW. The top's M8 straps reach them every 5.4 um, and no M8
  or M9 strap crosses the PLL corner.
- The PLL and I/O supplies go to the PHY's own bumps. They are not
  modelled in the block and are the integrator's to connect.

The block's PHY views (LEF, Liberty for SS, TT and FF, and the simulation
model) are written by us from the specification's figures and carry no
GDS (*PHY views*). The integrator checks them against the interface
team's own views and places the interface team's GDS at ``u_phy``. These
are the assumptions that a difference would move:

.. list-table::
   :header-rows: 1

   * - assumption
     - value in our views
     - measured at the PHY's pins, run 63
   * - input setup and hold to ``dfi_clk``
     - 90 ps and 30 ps at every corner
     - worst setup slack 95.5 ps (SS), hold 44.1 ps (FF)
   * - outputs valid after ``dfi_clk``
     - 260 ps at SS and TT, 0 ps at FF (no earliest figure is given)
     - worst setup slack 44.7 ps (SS), hold 41.0 ps (FF)
   * - ``clk_core`` after ``ck_ref``
     - 150 ps at SS, 106 ps at TT, 79 ps at FF, a figure of our own
     -
   * - outline and pins
     - 160 x 55 um, signal pins on M5 at the north edge, 0.192 um pitch
     -
   * - core supply
     - 70 mW on M7 stripes
     - drop 0.59% VDD, 0.97% VSS
   * - PLL lock
     - not modelled, no lock pin
     -

The ``ck_ref`` to ``clk_core`` arc enters every latency of the core tree
and the arcs of the top's Liberty, which are related to ``ck_ref``. A
different insertion in the interface team's view moves them by the
difference and leaves the PHY's own interface figures, which count from
``dfi_clk``, as they are.

Resets and DFI hand-over
------------------------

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
   running (``rst_n`` 32 ``clk_core`` and 4 ``pclk`` cycles, ``presetn`` 4
   ``pclk`` cycles, ``mc_rst_n`` 72 ``clk_core`` cycles), then release them
   in any order.

After release the controller owns the DFI. The engine requests it only
once software has pushed a descriptor, and software programs the timing
registers and ``T_GRANT`` first.

The controller hands the DFI over by the four-phase handshake of
*Interface*, DFI ownership:

- It raises ``mc_scan_gnt`` in answer to ``mc_scan_req``, once it has
  precharged every bank and received the data of its last RD. The engine
  waits ``T_GRANT`` cycles before its first command, which software sets
  to cover tRP or tRFC of the controller's last command (413 cycles after
  reset, tRFC1 at DDR5-5600).
- It keeps refresh. To take the DFI back it drops ``mc_scan_gnt`` and owns
  the DFI again once ``mc_scan_req`` has fallen, with every bank
  precharged and tRP and the read returns of the engine's last commands
  passed. When the engine drops ``mc_scan_req`` by itself, the controller
  owns the DFI from that cycle and lowers ``mc_scan_gnt``.
- It drives no command while the engine owns the DFI. Its commands are
  dropped then and ``mc_dfi_wrdata_en`` is forced low at the PHY.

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

Test mode and scan chains
-------------------------

``test_mode`` and ``scan_en`` are static in each mode: both 0 in function,
both 1 in shift. In shift the clock muxes put ``scan_clk`` (100 MHz, west
edge) on the core and APB trees, so the partitions, the PHY's ``dfi_clk``
and ``ctrl_clk`` run on it too. The reset synchronizers are bypassed, so
the tester holds ``rst_n`` and ``presetn`` high while the chains shift.
The PHY's ``dfi_cs_n`` and ``dfi_reset_n`` pins are held high and its
``dfi_wrdata_en`` pins low, so a shift sends no command, write strobe or
DRAM reset. After a shift all three resets are applied, and the DRAM is
initialized again, because its command pins may carry chain data until
``mc_rst_n`` acts. The tester drives and samples every port on
``scan_clk`` with 4 ns of the 10 ns period on its side.

Every flop is a scan flop except 12 flops of the top: the first stages
of its four ``sfe_sync`` and the four stages of each reset synchronizer.
Every chain inverts, because the kit's scan flop has only an inverted
output. Top chain 14p + j enters at ``scan_in[14p + j]``, runs through top
flops and then through chain j of ``u_part<p>``, whose ``scan_out[j]``
drives the top's ``scan_out[14p + j]``.

.. list-table::
   :header-rows: 1

   * - top chains
     - flops a chain
     - clock in function mode
   * - 0 to 55, through the partitions (j = 0 to 12)
     - 38 of the top's, then 962 of the partition's: 1,000
     - ``clk_core``
   * - 0 to 55, through the partitions (j = 13)
     - 48 of the top's, then 952 of the partition's: 1,000
     - ``clk_core``
   * - 56 to 63
     - 653
     - ``clk_core``
   * - 64
     - 648
     - ``clk_core``
   * - 65
     - 85
     - ``pclk``

The table is the stitching report of runs 41 and 42: 13,458 scan flops in
each partition and 8,125 of the top's own. A full load takes 1,000 shifts,
10 us at 100 MHz. The scan shift simulation passes on the final netlists
of runs 41 and 42, through all 14 chains of the partition and all 66 of
the top. The block delivers no test patterns.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the level's final
database into ``build/handoff/LEVEL/``, and ``make check-handoff`` reads
each one back (run record *Hand-off views*). It never starts a
layout stage: a level without a final database stops it. The PHY's views
are committed with their generator, and so is the partition abstract
(LEF and Liberty at SS, TT and FF), which ``make part-abstract`` writes
from the routed partition. The top is built and timed in sign-off with
that abstract. Nothing under ``build/`` is committed.
``build/handoff/manifest.tsv`` lists every file with its size and
sha256, the commit it was built from and whether the tree was clean, and
for each level the sha256 of the final database and the date of its last
stage log. The views were last
built from the final databases of runs 44 and 45 in a clean checkout.
17 of the 18 read-back checks pass on them, and the partition's SS
Liberty fails (*Known limits*). Each of the 16 planted faults of ``make
check-handoff-fails`` fails as it should.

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
       partition's is byte for byte the committed abstract. The top's
       blockages follow its L, so the notch is free, and stop short of
       each edge along its pin band, by 0.3 um on the west edge and
       0.5 um on the notch edges.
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
its parasitics, within 5 ps. On run 41 it agreed within 1 ps at every
arc. On run 44 the SS view reads ``out_ready``'s hold up to 6.6 ps high,
and TT and FF agree within 4.1 ps. The
top's is not checked that way, and it needs care at the chip level:

- Its arcs are related to ``ck_ref``. ``clk_core`` is made inside the PHY
  by dividing ``ck_ref`` by two, which the view cannot show, so a timer
  reading it checks the ``mc_``, ``res_`` and APB ports once every
  ``ck_ref`` cycle unless the integrator gives them a multicycle path
  of 2.
- ``ctrl_clk`` is a clock output with no arc. The budgets under *Clock
  for the controller* count from the reference edge, and flat timing
  gives its delay.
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
the timer takes for -max and its early edge for -min. They were taken
from the routed tops of runs 42 to 45, 54 and 56 with margin, and partition
run 62 closes on them. We measured what the routed top of run 63 asks of each
group at SS (-max) and FF (-min), the worst of the four instances, on
sign-off's parasitics and propagated clocks (``make part-budgets``). The
margin is the budget's room against that figure. A negative margin would
mean the partition is allowed more than the top gives it.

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
     - 330
     - +26.1
     - ``u_part1``
     - 0
     - +12.9
     - ``u_part3``
   * - ``cfg_`` inputs
     - 480
     - +39.6
     - ``u_part2``
     - 25
     - +10.7
     - ``u_part3``
   * - ``rst_n``
     - 395
     - +84.0
     - ``u_part1``
     - 25
     - +33.0
     - ``u_part2``
   * - ``out_ready``
     - 200
     - +34.1
     - ``u_part1``
     - -10
     - +26.4
     - ``u_part2``
   * - ``scan_in``
     - 370 under a 5000 ps bound
     - +11.5
     - ``u_part1``
     - -20
     - +28.7
     - ``u_part2``
   * - ``row_free`` outputs
     - 500
     - +84.7
     - ``u_part3``
     - 0
     - +55.6
     - ``u_part0``
   * - ``out_`` outputs
     - 575
     - +17.9
     - ``u_part0`` (``out_valid``)
     - 0
     - +40.9
     - ``u_part2`` (``out_data``)

In shift every port has 5000 ps at -max, with 401.4 ps of margin or more
(``scan_out``). The -min budgets are those of the function mode, and the
smallest margin is ``cfg_``'s +10.7 ps. ``out_`` at -max keeps only
about 5 ps on the partition's side, and its margin at the top has moved
with each top: -26.5 ps on run 56 (601.5 ps asked at ``u_part3``), +17.9
ps on run 63.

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
top, the PHY's supply pins included. Sign-off measures 0.32% inside the
partition (run 62, VDD) and 1.21% at the top (run 63, VDD at
``u_part1``). Added at the partitions' pins the two levels reach 1.54% on
VDD (run 63), within the specification's 2%.

What the integrator provides
----------------------------

- The memory controller in the notch, with its ``mc_`` and ``res_`` pins
  facing the block's on the notch west and north edges, timed from
  ``ctrl_clk`` within the shares above.
- ``mc_rst_n`` from a ``ctrl_clk`` register, the power-up order and a
  controller that keeps the hand-over rules above.
- ``ck_ref`` at 2.8 GHz on the notch west edge, ``pclk`` at 200 MHz and an
  APB3 master on the west edge, and ``scan_clk``, ``scan_en``,
  ``test_mode`` and the 66 chains to the tester.
- Bumps over every feed point of the block's bump array, the PHY's own
  PLL and I/O supply bumps, and a drop from the supply to the bumps
  within the share left to the chip.
- The interface team's PHY GDS and views, and a module built from x8
  devices, so that a subchannel row is 4 KB.

Known limits
------------

The README's open list holds each of these.

.. list-table::
   :header-rows: 1

   * - limit
     - figure
     - what it means for integration
   * - ``ctrl_clk`` after the reference edge
     - 31.5 ps at SS (run 42)
     - the controller takes it from its share
   * - top's clock skew
     - 39.4 ps against the plan's 35.7 ps, insertion 441.7 ps within
       500 ps (run 63, ``make targets``); the upper pair's partitions are
       clocked about 27 ps after the lower pair's
     - none at the pins: the port registers lie within 9.9 ps of the
       mean, and sign-off's timing and flat timing pass (run 63)
   * - partition's clock skew
     - 36.0 ps against the plan's 30 ps, insertion 251.7 ps within 300
       ps (run 62, ``make targets``)
     - none at the pins: the port registers lie within 18.0 ps of the
       mean, and sign-off's timing passes (run 62)
   * - partition's Liberty views
     - ``out_ready``'s setup arc 16.8 ps pessimistic at SS against the
       layout (run 62, ``make check-handoff``)
     - the top must bring ``out_ready`` to each partition up to 16.8 ps
       earlier than the layout needs; run 63 does
   * - partition's utilization
     - 56.85% at the floorplan against the plan's 56% (run 62)
     - none: the outline is the frozen one, and the partition is a little
       fuller than planned (59.2% placed, within the floorplan check's
       band)
   * - clock trunk's span to the upper pair
     - about 20 ps slower at FF than the global route prices it (review
       case 35)
     - none: hold is repaired again on the routed top, and sign-off's hold
       passes
   * - SRAM and PHY views
     - typical-only SRAM views with a 10% derate, PHY views written from
       the specification's figures
     - every figure that rests on them is an estimate
   * - result stream at full selectivity
     - 90.4 bits a cycle in each lane, where four such rows ask for 2.05
       words a cycle (bench run ``full_select``)
     - a scan whose records nearly all pass slows to about two thirds of
       its input rate
   * - verification
     - five mutants survive, the partition's 11, 16 and 90 (run 62) and
       the top's 32 and 98 (run 63)
     - no stimulus that the specification allows shows them
