Clock structure (run 41)
========================

Run 40 used the tree builder's stock tree at both levels. The partition's
registers were reached 273 to 302 ps after its ``clk`` pin, and the top's
tree missed the plan's targets by far: 73.2 ps of skew and 652.7 ps of
insertion (``make targets``, sign-off's parasitics). Run 41 gives the
partition a faster tree and the top a trunk designed from the data flow
(*Design plan*, Clock structure).

Where the time went
-------------------

Both levels were read at the clock tree step, on wires estimated from the
placement, at SS, with each register's arrival midway between early and
late.

- Partition: seven levels of LVT buffers, with 30 to 70 ps a level. The
  first wire, from the pin at the spine corner to the first branch, took
  70 ps. Ungated registers carried a 50 ps delay cell to match the gated
  branches.
- Top: the core clock mux had been placed 118 um west of the PHY's
  ``clk_core`` pin, so the builder put two buffers ahead of it. From the
  mux the partitions hung at level 5 of an H-tree over 8,000 sinks, with
  86 ps slews on the long branches, and reached their ``clk`` pins 300 ps
  (lower pair) and 346 ps (upper pair) after the PHY's pin. The top's
  registers were balanced to the lower pair, so the upper pair's registers
  stood 47 ps later than everything else.

Partition attempts
------------------

Each row is one clock tree step on run 35's placement.

.. list-table::
   :header-rows: 1

   * - attempt
     - registers (ps after ``clk``)
     - note
   * - run 35's tree (LVT BUFx4 to BUFx12)
     - 296 to 317, mean 304
     - 1,126 buffers, 7 levels
   * - trunk of five BUFx24 from the pin to the registers' centre, the
       builder below it on the trunk's end and each gate's output
     - 327 to 617, mean 413
     - the builder balances no net against another, so gated branches
       stand 125 to 300 ps late
   * - the same trunk, the builder over the whole clock
     - 357 to 384, mean 368
     - the builder keeps the trunk and adds its own seven levels below it
   * - LVT with leaves of 32, or BUFx16f and BUFx24 added, or gate clones
     - 294 to 322
     - no gain
   * - RVT buffers
     - 446 to 469
     -
   * - SLVT BUFx4 to BUFx12
     - 269 to 292, mean 279
     -
   * - SLVT BUFx4 to BUFx16f, BUFx16f root, leaves of 24
     - 247 to 270, mean 257
     -
   * - SLVT BUFx4 to BUFx16f, BUFx16f root, leaves of 16
     - 236 to 261, mean 245 (SRAMs left out)
     - kept: 1,180 buffers, 7 levels, 37.5 ps largest slew at a register
   * - the same with a 20 or 22 ps bound on skew
     - 282 to 318
     - the builder pads every branch

The trunk does not serve a block whose 13,458 registers and 157 clock
gates spread over the whole core: a tree of that size needs about seven
levels wherever it starts, and the builder balances gated branches only
within one tree. The time per level is the lever.

Top attempts
------------

Each row is one clock tree step on run 40's placement, with the partition
views of run 35 (305 ps of insertion) unless the row says otherwise. Times
are from the PHY's ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - attempt
     - ``clk`` pins, lower / upper pair
     - top's registers
   * - run 40's tree
     - 313 / 346 ps
     - 605 to 624 ps
   * - SLVT buffers only
     - 329 / 303 ps
     - 605 to 624 ps
   * - mux at the PHY's pin, trunk to the pairs
     - 214 / 231 ps
     - 536 to 563 ps: the builder buffered the trunk's nets and the PHY's
       net to the mux again
   * - the same, the trunk's nets and the PHY's net left to the trunk
     - 141 / 156 ps
     - 467 to 488 ps
   * - the same with SLVT buffers, leaves of 16
     - 139 / 154 ps
     - 443 to 463 ps: skew 20 ps, insertion 463 ps with the old views
   * - the same, the lower pair's buffer sized after the tree, the
       ``scan_clk`` leg buffered, run 41's partition views
     - 155 / 154 ps
     - 388 to 400 ps, partitions' registers at about 405 ps

Routed, the span from the band to the channel went to default-width M5
in the spine for 69 um (run 41a): the upper pair's ``clk`` pins came 30 ps
later at FF than the global route had priced them, and 231 inputs of
``u_part2`` and ``u_part3`` missed hold at FF by up to 8.8 ps (sta). The
trunk's nets now keep to M6 and M7 through the router's per-net layer
setting (run 41b).

Results
-------

Partition, run 41, read by ``make targets`` on sign-off's layout and
parasitics at SS:

.. code-block:: text

   sfe_part: clk_core source at 0.0 ps, 13458 registers from 219.1 to 243.6 ps, mean 230.6
   target clock_part: PASS, sfe_part clk_core at SS: skew 24.4 ps (at most 30), insertion 243.6 ps, mean 230.6 (at most 300), over 13458 sinks

.. list-table::
   :header-rows: 1

   * - partition
     - run 35
     - run 41
   * - skew, insertion at SS (sign-off's parasitics)
     - 29.0 ps, 302.4 ps
     - 24.4 ps, 243.6 ps
   * - clock buffers, levels
     - 1,126, 7
     - 1,180, 7
   * - hold buffers put in by the flow
     - 7,650
     - 7,299
   * - sign-off's slack, setup / hold
     - +23.5 / +3.8 ps
     - +12.5 / +10.2 ps
   * - sign-off's power at TT (workload)
     - 49.88 mW
     - 50.25 mW, of which 5.67 mW in the clock buffers
   * - sign-off's drop, VDD / VSS
     - 0.31% / 0.33%
     - 0.36% / 0.37%

Run 35's sign-off folder was not kept, so its clock buffers' share of the
power is not known.

Top, run 42, read by ``make targets`` on sign-off's layout and parasitics
at SS (times from the PHY's ``clk_core`` pin):

.. code-block:: text

   sfe_top: clk_core source at 177.7 ps, 8045 registers from 357.2 to 400.6 ps, mean 367.6
     u_part0/clk at 157.8 ps, view insertion 248.1 ps, flops at 406.0 ps
     u_part2/clk at 180.4 ps, view insertion 244.5 ps, flops at 424.9 ps
   target clock_top: FAIL, sfe_top clk_core at SS: skew 67.6 ps (at most 35.7), insertion 424.9 ps, mean 367.6 (at most 500), over 8049 sinks with 4 partitions

.. list-table::
   :header-rows: 1

   * - top
     - run 40
     - run 42
   * - skew, insertion at SS (sign-off's parasitics)
     - 73.2 ps, 652.7 ps
     - 67.6 ps, 424.9 ps
   * - ``clk`` pins, lower / upper pair
     - 299.7 / 346.3 ps
     - 157.8 / 180.4 ps
   * - hold buffers put in by the flow
     - 24,848
     - 27,567 (4,481 of them after detailed routing)
   * - sign-off's slack
     - passes
     - passes, both modes, every corner
   * - sign-off's port-register skew
     - 9.7 ps
     - passes (within 35.7 ps)
   * - flat timing
     - -2.8 ps setup, -1.9 ps hold
     - passes: +10.9 ps setup, +12.4 ps hold at FF
   * - sign-off's drop, VSS
     - 0.97%
     - 1.54% at one clock buffer, fails

Insertion is met, skew is not. The builder balanced the top's registers
against the partitions on placement estimates: routed and extracted, its
own tree came about 25 ps earlier than at the tree step (mean 394 ps on
estimated wires, 368 ps extracted) and the trunk's span to the channel
about 20 ps later, so the upper pair's registers stand 19 ps after the
lower pair's, which the pairs' sizing had put level. The next attempt
balances both on the extracted wires after routing.

.. image:: sfe_top_clock.png
   :width: 300
   :alt: clock structure of the routed top, run 43

The routed top of run 43 (``make pictures``): the trunk in red from the
core clock mux at the PHY's pin up the spine to the two pairs' ``clk``
pins, the buffered ``scan_clk`` leg from the west edge in orange, and the
builder's tree buffers as grey dots in the band and the channel.

Run 43: the span to the upper pair
----------------------------------

Run 43 changed only the top's grid (an M5 pair in the result buffers'
channel), and its tree step reported the same trunk sizing as run 42's
(lower pair on BUFx4, upper pair 1.6 ps earlier on estimates). Routed,
the upper pair's ``clk`` pins came 54 ps after the lower pair's at SS,
where run 42's came 24 ps after. We timed the trunk's pins on both
sign-off databases with their SS parasitics (OpenROAD, arrival of the
rising edge, late figure, ps from ``ck_ref``):

.. list-table::
   :header-rows: 1

   * - pin
     - run 42
     - run 43
   * - second trunk buffer, output
     - 312.9
     - 314.4
   * - lower pair's buffer, input (slew)
     - 314.3 (18.5)
     - 319.5 (26.4)
   * - upper pair's buffer, input (slew)
     - 346.9 (104.4)
     - 378.8 (194.8)
   * - ``u_part0/clk``, ``u_part2/clk``
     - 358.3, 382.1
     - 365.0, 419.4

The whole difference lies on one net, from the second trunk buffer at
the band to the two pair buffers: 160 um of M7 to the upper pair's
buffer. Both runs routed it on M7 for its length, but run 43's
extraction gives it 40.1 fF and 2,853 ohm in 38 segments against
26.2 fF and 2,236 ohm in 10, which nearly doubles the slew at the far
buffer and adds 30 ps. The pair sizing after the tree works on
estimated wires and cannot see that, and the span's delay swings with
its route by more than the skew target allows. The next attempt puts a
repeater at the middle of that span, so that its wire delay falls to a
fraction and no longer depends on the route, and balances the pairs and
the top's registers on extracted wires after routing. It needs a full
closure run of the top and is not part of the release.

Runs 43a to 43c and 46: the trunk's split in the spine
-------------------------------------------------------

The next attempt moved the trunk's split to the spine, halfway between
the two pairs' ``clk`` pins, so that one buffer there drives two equal
spans of about 80 um, down to the lower pair's buffer at the band's top
and up to the upper pair's in the channel. Both pairs would then see the
same cells and the same length of wire, and a slow route of one span
would no longer decide the skew. None of these runs was kept, and the
trunk is as in run 43.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run it started from
     - result
   * - 43a
     - split halfway up, on run 43's placement
     - the spine has no rows between the band and the channel, so the
       legalizer put the split buffer into the channel at 342.4 um; the
       lower pair then hung on a 153 um span and came 38.6 ps after the
       upper pair on the flow's parasitics (skew 71.5 ps, insertion
       483.6 ps, ``clock_tree.py`` on the flow's extraction)
   * - 43b
     - 11 rows kept in the spine at the split (7.7 by 3 um)
     - the placer filled them with 209 cells of logic; global routing
       overflowed in the channel between the pairs
   * - 43c
     - the same rows under a placement blockage between their end caps,
       lifted once the split buffer stands there
     - the pairs came within 0.4 ps of each other on estimates (lower
       pair's buffer BUFx16f); global routing overflowed in the channel
       (about 10,000 tracks after 30 rounds)
   * - 46
     - as 43c, on run 45's inputs (partition run 44)
     - the same overflow (11,771 tracks); run 45 without the rows routed
       with one track over

In each run with the rows, the repair after global routing found about
1,280 long wires against 535 without them and put in 6,089 buffers
against 2,654, and the channel between the pairs then overflowed. The
rows bring M1 and M2 rails and their via stacks to the M5 straps into the
spine, which is the top's narrowest passage (``spine_congestion.rst``),
and the nets that cross it at that height turn aside. A split in the
spine needs a site that takes none of the spine's vertical tracks, which
this floorplan does not have. The top's skew stays open in
``signoff/pending``, and the next attempt is the balance on extracted
wires after routing: the span's delay read on the routed layout, and the
pair buffers and the top's own registers balanced to it.

Run 45 keeps run 43's trunk and takes the partition of run 44, whose
views are new (``part_budgets.rst``). On the flow's extraction its upper
pair's ``clk`` pins come 24 ps after the lower pair's (386.4 against
362.3 ps from ``ck_ref``), where run 43 had 54 ps. The upper pair's buffer
sees 115.8 ps of input slew at the end of the M7 span.
