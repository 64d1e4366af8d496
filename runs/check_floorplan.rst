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

Frozen outline
--------------

The outline was frozen with the RTL: the partition's die is 165.24 x
148.5 um (24,538 um2, run 35) and the top's L is 356.4 x 507.6 um with
the notch's corner at (213.84, 177.66) um (run 40). The floorplan scripts
take these figures from the configuration, and the check compares the die
with them. Rebuilt from the netlists of runs 35 and 40, both floorplan
DEFs came out byte for byte equal to the runs' own.

We made the partition's placed DEF 2.7 um taller and moved the top's
notch corner 2.16 um east:

.. code-block:: text

   FAIL  die 165.240 x 151.200 um is the frozen 165.24 x 148.5
   check_floorplan sfe_part: 1 failed

   FAIL  notch corner at 216.000, 177.660 um is the frozen 213.84, 177.66
   FAIL  u_phy east side 5.0 um from the notch
   FAIL  ports on their edges (714 misplaced)
   check_floorplan sfe_top: 3 failed

Current result
--------------

On run 19 (``make ci-flow``) both levels pass every item. The partition
holds 13,458 scan flops in 14 chains of 952 to 962, and the top chains
through the partitions add 38 to 48 of the top's flops to them, so the
longest chain holds 1,000. The free chains 56 to 64 hold 648 to 653
``clk_core`` flops and chain 65 the 85 ``pclk`` flops.

.. code-block:: text

   check_floorplan sfe_part: 0 failed
   check_floorplan sfe_top: 0 failed

An earlier RTL of the partition had 14,046 scan flops, 46 more than 14
chains of 1,000 take, and both levels failed on chain length alone.
