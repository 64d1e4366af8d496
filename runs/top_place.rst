Top placement and the spine
===========================

Floorplan
---------

The die is redone from the partition outline (166.86 x 150.12 um):
two partitions and a 10 um spine across, 8 um margins, and the two pairs
over a 15 um result band above the notch, which takes 40% of the width
and 35% of the height.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die bounding box
     - 359.64 x 506.52 um (plan: about 326 x 475)
   * - notch
     - 143.64 x 177.12 um
   * - spine
     - x = 174.86 to 184.86 um
   * - pairs
     - lower from y = 192.12 um, upper from y = 348.24 um, 6 um apart
   * - u_phy
     - R0 at x = 51.0 um on the bottom edge, east side 5 um from the notch
   * - u_rbuf0, u_rbuf1
     - MY, west of the spine's foot, a 10 um pin channel between them
   * - ports
     - 183 on the die west edge (1.0 um apart), 714 on the notch west
       edge from just above the PHY's halo (0.156 um apart, M4 and M6),
       262 on the notch north edge (0.518 um apart, M5)

The L is a polygon die and core: the notch has no rows and no grid.
Rows are cut 5 um round the PHY, 2 um round the result buffers and 1.08 um
round the partitions, and above the band only the spine keeps rows. The
grid has M1/M2 rails, M5/M6 straps in the top's rows, and an M8/M9 mesh
(1.6 um straps, 20 um pitch) with via stacks to the partitions' M6 pins
and the PHY's M7 pins. A blockage on M8 and M9 keeps the mesh off the
PHY's 20 x 20 um PLL corner.

Runs
----

Run 6 missed by 284.7 ps, all of it on the scan ports: the first
constraints gave scan_in and scan_out half a period against clk_core in
function mode, and the partitions' chain ends lie 300 to 440 um from the
west edge. The constraints now time those ports otherwise, and run 7
closed setup with 55.2 ps to spare. The top's tightest register paths are
in u_dfi_mux (read_left, +9 ps in run 6).

Setup is met in every later run, but the router forecast for the top stays
bad while the spine is 10 um wide:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - fullest spot
     - tracks over 115%
   * - 7
     - none
     - 359%
     - 36,637
   * - 8
     - rows removed from margins and the channel between the pairs
     - 376%
     - 42,209
   * - 9
     - partition abstract opened at its pins
     - 378%
     - 44,126
   * - 10
     - spine 15 um (trial)
     - 200%
     - 10,136
   * - 11
     - spine 20 um (trial)
     - 122%
     - 256

The overflow lies in and beside the spine along the lower pair (x = 160
to 210 um, y = 190 to 320 um), on M6, M4 and M2. The placement density map
shows the spine packed full over its whole height. The RTL's spine holds
1,466 flops: 512 bits of R3 row data, 512 bits of returned ``out_`` data, 256
bits of foot data and the ``cfg_`` copies, some 530 um2 of flops alone, where
the plan counted about 175 um2 for the whole spine. Each pair also has 682 partition pins facing the spine
over 60 um. Over the partitions only M7 is free, and it runs vertically,
so no wire can jog sideways out of the spine except in the 6 um channel
between the pairs or in the band.

Neither change inside the 10 um limit helped. A spine of 20 um is the
first the router expects to route (1% of the die over 100%).

What is open
------------

- The spine's width is a matter for the plan: the requirements hold plain
  channels to 10 um, and the spine is not plain, but the plan fixes it at
  10 um. Runs 13 to 17 tried pins over the whole spine edge and fences for
  the spine's registers, judged at global route, and give the spine's
  demand against its tracks (``spine_congestion.rst``). Routing the long
  buses on M7 over the partitions needs guides that the flow lacks.
- No top run has been routed, so overflow here is a forecast.
- Hold at placement is on ideal clocks.
