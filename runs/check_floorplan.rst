Floorplan check
===============

``make check-floorplan`` reads each level's placed DEF in OpenROAD and
holds it, with the flow's settings in ``flow/config``, to the floorplan and
scan targets: placement, routing layers and supply pins, utilization by
the plan's definition, the SRAMs on core edges with their pins towards the
logic and their halos free, the pin sides, the partitions' orientations and
channels, the L of the die, the PHY's place, halo and PLL corner, the
result buffers, the port edges, and the scan chains (every scan flop on a
chain, no chain over 1,000 flops or ending on a synchronizer's first stage,
the reset synchronizers off the chains, scan_en through a buffer tree). It
exits 1 on any failure and prints a line for each item.

Seen to fail on a bad input
---------------------------

We copied the placed partition DEF of run 5 and turned u_result from R0 to
MY, so that its pins face the core edge:

.. code-block:: text

   FAIL  u_result.u_mem on a core edge (east north) with pins facing the logic (east)
   check_floorplan sfe_part: 11 failed

On the unchanged DEF the same line reads ``pass ... pins facing the logic
(west)``.

Current result
--------------

Both levels fail, on the chain length alone; every floorplan item passes.

.. code-block:: text

   FAIL  scan_in[0] reaches scan_out[0] through 1253 flops (at most 1000)
   ...
   check_floorplan sfe_part: 10 failed
   FAIL  scan_in[40] reaches scan_out[40] through 1118 flops (at most 1000)
   ...
   check_floorplan sfe_top: 7 failed

The partition has 12,525 scan flops on ten chains, and the top 7,825
clk_core flops on the seven free chains that its 48 ports leave after the
partitions' 40 (the eighth holds the pclk flops). Thirteen chains in each
partition and eight clk_core chains at the top, 61 top ports in all, would
hold every chain under 1,000. The port counts are RTL parameters and stay
as they are until that is decided.
