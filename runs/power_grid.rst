Power grid and static drop
==========================

Runs 33 to 39 took the static drop of both levels from the first grids to
the bump array. Drops are sign-off's, at the typical corner (0.7 V) on the
activity of the bench run ``workload``, against the partition's share of
0.5% and the top's of 1.5%.

Partition
---------

Run 24 moved the partition pins to the south edge, and its drop rose from
0.45% to 0.82%:

.. code-block:: text

   fail drop/VDD: 0.82029 % (at most 0.5), 5.74 mV at _069955_ (121.419, 5.13)
   fail drop/VSS: 0.577 % (at most 0.5), 4.04 mV at _067424_ (121.419, 5.4)

The worst cells stood in a strip 4.4 um wide between the halo of
``u_stage0`` (x 102.4 to 121.2 um with the halo) and the next M5 strap
pair at x 125.6 um. The pair before it, at x 120.2 um, fell inside the
halo, where the grid draws no vias and no rails run, so the strip's rails
were fed from one side only. The strip holds the ``row_`` port registers
and the hold buffers at the SRAM's pins. A map of the drop in 5 um bins
showed it clearly, 5.7 mV in the strip against 0.1 to 0.6 mV a few
microns east.

We moved the M5 straps' offset from 0.3 to 1.5 um, so that a pair stands
0.2 um east of the halo (run 35). The pins, which keep clear of the M5
straps, moved with them.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst place
   * - 24
     - 0.82%
     - 0.58%
     - beside ``u_stage0``'s pins
   * - 35
     - 0.31%
     - 0.33%
     - a clock leaf buffer at (122.4, 84.5)

Run 35's partition is otherwise as good as run 24's: setup +17.2 ps,
hold +18.1 ps at SS and +5.9 ps at FF in the flow, no router violation.

Top
---

Run 33's sign-off fed the grid over all of its M9 straps, since the
configuration named no bumps, and still failed at the PHY. Its DRC run
then found the grid's via stacks at fault:

.. code-block:: text

   fail drop/VSS: 2.4141 % (at most 1.5), 16.9 mV at u_phy (127.952, 27.298)
   rule/M7.W.2 fail 555 of 'Max. horizontal width of M7 : 640nm'
   rule/V6.S.1-2-3 fail 5560 of 'Min. spacing between V6 : 45nm'

The stacks went straight from M6 to M9, so each left an M7 pad as wide
as the 1.6 um M9 strap, and their V6 cuts stood 34 nm apart. The PHY's
vertical M7 supply pins met an M8 strap of their net only every 20 um.

Run 35 rebuilt the grid:

- M7 straps of 0.544 um at a 10 um pitch under the M9 straps, connected
  to M6 with V6 at a 78 nm cut pitch, to M8 and M9 at 114 nm;
- the partitions' M6 pins joined to those M7 straps;
- M8 and M9 at a 10 um pitch;
- 16 um bumps on a 40 um grid, VDD and VSS alternating, written into the
  configuration by ``make bumps``.

With real bumps in place of the ideal straps the drop grew:

.. code-block:: text

   fail drop/VDD: 1.9976 % (at most 1.5), 14 mV at u_phy (123.152, 27.939)
   fail drop/VSS: 4.9326 % (at most 1.5), 34.5 mV at u_phy (127.952, 27.298)

The PHY draws 70 mW from 160 x 55 um, four times the die's mean density,
and the 40 um grid put one VDD and two VSS bumps over it, the VSS ones
30 um either side of its centre. Outside the PHY, cells in the band next
to the notch read 10 to 16 mV, so the mesh above M6 adds 2 to 8 mV to
what the lower grid loses. Run 36 therefore made M8 and M9 as dense as
the 1 um spacing of wide metal allows (1.6 um straps at 5.4 um), put the
bumps on a 30 um grid with a 20 um grid of its own over the PHY, and fed
each pad onto every strap of its net below it.

.. code-block:: text

   drop/VDD pass 0.87 %, 6.11 mV at a filler by clkbuf_9_0_0_ctrl_clk (152.0, 114.8)
   drop/VSS pass 1.01 %, 7.05 mV at clkbuf_leaf_126_ctrl_clk (209.9, 143.6)

.. list-table::
   :header-rows: 1

   * - run
     - feed
     - VDD
     - VSS
     - at the PHY (VDD / VSS)
   * - 33
     - every M9 strap, 20 um mesh
     - 1.17%
     - 2.41%
     - 0.61% / 2.41%
   * - 35
     - 40 um bumps, 10 um mesh
     - 2.00%
     - 4.93%
     - 2.00% / 4.93%
   * - 36
     - 30 um bumps, 20 um over the PHY, 5.4 um M8 and M9
     - 0.87%
     - 1.01%
     - 0.59% / 0.97%

With run 35's partition (0.31% and 0.33%) the two levels add up to 1.18%
on VDD and 1.34% on VSS, within the 2% per rail. The worst top cells now
stand in the band west of the notch, among the clock tree's leaf buffers.
Sign-off's DRC of run 36 passes on its 368 windows, with no M7 width or
V6 spacing marker (``signoff_excerpts.rst``).

The top's run 36 figures were taken before the partition's own run had
judged run 35's layout, so sign-off took none of the partitions' power
into the top's drop. With each partition's 49.9 mW counted (321.4 mW in
all), the same layout fails:

.. code-block:: text

   fail drop/VDD: 1.6774 % (at most 1.5), 11.7 mV at u_part1 (265.836, 264.837)
   fail drop/VSS: 1.6721 % (at most 1.5), 11.7 mV at u_part2 (90.636, 425.653)

The worst points are now the partitions' own supply nodes, 9.3 to 11.7 mV
down, while the PHY stays at 4.2 and 6.8 mV. Each partition draws about
71 mA, which enters its M6 pins through the M7 straps at a 10 um pitch.
With the partition's 2.33 mV the two levels add up to 1.99% on VDD and
2.00% on VSS (``make targets``).

Sign-off's solver takes a partition's current in at the middle of each of
its M6 supply pins (x = 90.6 um in ``u_part0`` and ``u_part2``, 265.8 um in
``u_part1`` and ``u_part3``). The pins are 0.288 um wide, 1.3 ohm/um on
M6, and the M7 straps at a 10 um pitch stood 3.0 and 7.0 um from that
point on VDD. The currents in ``ir/VDD.current.csv`` show it:

.. code-block:: text

   M6 265.836,281.037 -> M6 268.808,281.037   1.76 mA   (one of 27 VDD pins)
   M9 256.180,259.050 -> M9 256.180,259.860   2.07 mA   (an M9 strap 10 um west)

That pin segment alone, 2.97 um of 1.3 ohm/um, loses 6.9 of the 11.7 mV.
Run 39 halves the M7 pitch over the partitions only: a macro grid for each
instance keeps the core grid's straps and adds a set halfway between them,
so the straps stay aligned across the partition edges and the spine and
the band keep their 10 um pitch. The grid's V6 via arrays went from 5,381
to 8,957. M7's global-routing capacity fell 11% (usage
6.4%), and the flow's timing of the routed top came out better than run
36's (setup +0.7 ps against -4.2 ps in sta at SS), with no router
violation.

.. code-block:: text

   drop/VDD: 1.27 %, 8.86 mV      (sign-off, power and ir only, 322.7 mW)
   drop/VSS: 1.20 %, 8.37 mV

.. list-table::
   :header-rows: 1

   * - run
     - M7 over the partitions
     - VDD
     - VSS
     - with the partition's 0.31% / 0.33%
   * - 36
     - 10 um pitch
     - 1.68%
     - 1.67%
     - 1.99% / 2.00%
   * - 39
     - 5 um pitch
     - 1.27%
     - 1.20%
     - 1.58% / 1.53%
   * - 40
     - 5 um pitch, whole run
     - 1.26%
     - 0.97%
     - 1.57% / 1.12% (``make targets``)

Run 39's figures come from ``--only power,ir`` with the partitions' power
given by ``macro_mw`` in a scratch configuration, since the partition's
own report was being rewritten at the time. Run 40 has the same grid and
moves one port. Its whole run took each partition's 49.87 mW from the
partition's report, and the drop passes on both rails. In the last
column, run 39 adds the two levels' worst figures, and run 40 gives
``make targets``, which adds them at the partitions' pins.
