Partition clock tree and routing
================================

Run 21 takes the placement of run 19 through the clock tree, global and
detailed routing to the final database and its GDS, with the make
targets ``part-cts``, ``part-global-route``, ``part-route`` and
``part-final`` (``part-route`` includes the global route). Each stage reads
the previous checkpoint and writes its own (``5_cts``, ``5_1_grt``,
``5_route``, ``6_final``). From the clock tree on, every stage loads the SS
and FF libraries together, so that setup and hold are repaired at both
corners, and runs on 6 threads.

Stages
------

- Clock tree with ``-max_skew 30``, clock wires estimated on M5. The SRAM
  clock pins leave the clock net for the build and are then hung on the
  nearest leaf of the register tree, as in the trial (``part_cts.rst``).
  The constraints are read again with ``clock_tree_built`` set, then setup
  and hold are repaired (8 ps hold margin) and the cells legalized.
- Global route on M2 to M6 (clocks on M4 to M6), the specification's
  routing limit for the partition. Overflow stops the stage. Slew, setup
  and hold are repaired on the routed estimates and the nets routed again.
- Detailed route, after a gate that refuses to start unless setup at global
  route is within 2% of the period and hold is met at both corners.
  Fillers of all three flavours then fill every gap of every row, and the
  taps stay.
- Final database, DEF and netlist, then the GDS. KLayout streams the DEF
  with the platform's layer map, and puts the kit's cell GDS under the
  instances, which stay instances. The SRAM has no layout and stays an
  empty cell.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - area (um2)
     - time
   * - placement (run 19)
     - +15.4
     - 0
     - +39.2 (ideal clocks)
     -
     - 119% forecast
     -
     - 14,781
     -
   * - clock tree and repair
     - -2.8
     - -4.0
     - +19.5
     - +7.1
     -
     -
     - 15,319
     - 97 s
   * - global route, before repair
     - -14.1
     - -216.1
     - +9.3
     - -1.1
     - 0
     -
     - 15,319
     -
   * - global route, after repair
     - +4.0
     - 0
     - +20.6
     - +8.6
     - 0 (119% at the fullest spot)
     -
     - 15,449
     - 38 s
   * - detailed route, extracted
     - +4.0
     - 0
     - +19.8
     - +6.1
     -
     - 0
     - 15,449
     - 36 s
   * - final and GDS
     - +4.0
     - 0
     - +19.8
     - +6.1
     -
     - 0
     - 15,449
     - 15 s and 15 s

Setup is at SS, on extracted wires after detailed routing. The FF corner
meets setup by 63 ps. The router ends with no violation, and the wiring
check finds no open, dead end or ring. Area counts cells, taps and
macros, fillers left out.

Clock gates with late enables
-----------------------------

In the trial, the worst path ran from ``cfg_valid`` into the enable of
``u_columns.u_cfg_port``'s clock gate. The tree balances a gated branch
from the gate's output, so the gate itself is clocked about 140 ps ahead
of the registers, and the gate's enable setup is 68 ps at SS. With the
port's budget of 469 ps after the mean arrival, the enable missed by
about 25 ps.

The clock tree stage now delays the clock pin of each gate whose enable
still fails after the first setup repair, one ``BUFx2`` at a time. The
gate's registers move with it, so a buffer stays only while they remain
within 25 ps after the mean arrival at SS, 10 ps inside sign-off's bound
on port registers (5% of the period, 35.7 ps). Only the ``u_cfg_port``
gate needed one:

.. code-block:: text

   mean clock arrival at SS 294.6 ps
   clock gate u_columns.u_cfg_port.u_gate.u_icg: registers now 22.9 ps after the mean, enable slack 14.0 ps

A first bound of 18 ps refused that buffer, and the enable then missed by
13.4 ps after the tree.

After routing, the path meets by 12.9 ps. The gate's enable still comes
straight from the port, so the margin depends on the port budget. Loading
``cfg_valid`` into a register inside the partition, ahead of the gate,
would remove the dependence, but it is an RTL change (``sfe_columns``) and
was not made.

Scan paths and the scan enable tree
-----------------------------------

The constraints hold ``scan_en`` at 0 in function mode, and with it at 1
the timer passes no clock through the clock gates. The stages therefore
free ``scan_en`` while they repair, so that the shift paths get hold
buffers too. That took 3,951 hold buffers at the tree and 1,382 more at
global route, against 1,459 in the trial, which repaired function mode
alone. Reports and summaries read the constraints as they stand.

The scan enable tree was built under ``dont_touch`` at placement. Its
first level drives 26 buffers across the die, and once routed their inputs
exceeded the library's 320 ps slew limit (20 pins at global route, up to
333 ps after detailed routing). The global route stage lifts
``dont_touch`` on that tree before the slew repair, which then adds five
buffers, and no slew, load or fanout limit is broken afterwards.

The same tree gives each net the name of its buffer. The final netlist
then holds a wire and a cell of one name, which the sign-off's Verilog
reader refuses (its netlist, equivalence, power and parasitics checks
stopped on it in the first sign-off run). The clock tree stage renames
these 602 nets with a ``_net`` suffix.

Port buffers
------------

Sign-off wants a buffer or an inverter between every switching input
port and its logic. After the setup repair 23 inputs met a flop or a gate
directly (``cfg_addr``, part of ``cfg_wdata``, ``out_ready``, ``row_valid``
and two ``scan_in``). The clock tree stage now puts a ``BUFx2`` under
``dont_touch`` on each input that reaches anything else, after the first
repair, which left 153 such inputs at that point. The second repair then
works with them in place. Timing stayed met after routing.

Clock slew at the SRAM leaf
---------------------------

Sign-off read 74.2 ps of clock slew at TT on 13 register clock pins, over
ASAP7's 60 ps (``part_signoff.rst``). They share ``clknet_leaf_338_clk``
with ``u_result``'s clock pin, which was hung on that leaf after the
tree, and its ``BUFx4`` leaf buffer cannot drive the SRAM's pin as well.
The clock tree stage now gives each leaf that takes an SRAM the largest
clock buffer (``BUFx12``). Run through the clock tree stage alone, on a
copy of the placement, the worst slew on that leaf estimated at TT fell
from 76.6 to 33.8 ps, with setup at -4.9 ps and hold at +18.9 / +7.5 ps
after the tree's repair. The routed layout and the GDS of this run were
made before that change, and were not made again.

What failed or went unchecked
-----------------------------

- The first fill failed: fillers of the R flavour alone leave LVT and SLVT
  neighbours without a filler of their own implant. Each flavour now has
  its own fillers.
- ASAP7's technology LEF has no antenna rules, so ``check_antennas`` finds
  nothing and no diode is placed.
- Hold at FF ends at +6.1 ps, under the 8 ps margin of the repairs,
  since routing took 2.5 ps. The sign-off tool's notes on closing measured
  hold inside a block 4 to 6 ps worse in flat timing of the top, so the
  next run should repair with a larger margin or the ECO stage should add
  it.
- The ECO stage (``make part-eco PART_SIGNOFF=build/so/part_full_phy``)
  timed the final layout on the sign-off run's SPEF files, found setup at
  +9.8 ps (SS) and hold at +19.8 / +5.8 ps (SS / FF), and repaired
  nothing. Its repair branch has not run yet.
