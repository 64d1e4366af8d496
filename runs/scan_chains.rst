Scan chains at the new widths
=============================

The partition now has 14 scan chains and the top 66. Top chain 14p+j
enters at ``scan_in[14p+j]``, runs through top flops and then through
chain j of ``u_part<p>``, whose ``scan_out[j]`` drives the top's
``scan_out[14p+j]``. Chains 56 to 65 hold top flops only. No chain may
hold more than 1,000 flops, partition flops counted.

Stitching
---------

``flow/scripts/scan_stitch.tcl`` finds the through chains in the netlist
(a ``scan_in`` port whose only load is a partition's ``scan_in`` pin),
reads the partition's chain lengths from its stitching report, and fills
each through chain with top flops up to the limit. The free chains of the
same clock share the rest evenly, and each other clock (``pclk``) takes as
few free chains as hold its flops. Flops are cut into strips by place, the
through chains taking the strips in the middle of the die, where the
partition pins are, and each chain ends on the flop nearest its partition
pin. ``make check-floorplan`` follows every chain through the partitions,
adds the partition's own chain, and reads the partition's report; a
missing report fails.

Synchronizer stages
-------------------

Sign-off fails a synchronizer stage that feeds anything but the next
stage, so these flops stay plain flops, off every chain. The floorplan
check holds every plain flop of the top to this list, and each entry of
the list to exactly one flop.

.. list-table::
   :header-rows: 1

   * - flop
     - why
   * - ``u_apb.u_ack_sync.stage1``
     - first stage of an ``sfe_sync``
   * - ``u_apb.u_alive_sync.stage1``
     - first stage of an ``sfe_sync``
   * - ``u_apb.u_ready_sync.stage1``
     - first stage of an ``sfe_sync``
   * - ``u_apb.u_request_sync.stage1``
     - first stage of an ``sfe_sync``
   * - ``u_core_reset_sync.stage1``, ``stage2``
     - asynchronous pair of the core reset synchronizer
   * - ``u_apb_reset_sync.stage1``, ``stage2``
     - asynchronous pair of the APB reset synchronizer
   * - ``u_core_reset_sync.pipe1``, ``rst_n``
     - core reset pipeline, kept still during shift
   * - ``u_apb_reset_sync.pipe1``, ``rst_n``
     - APB reset pipeline, kept still during shift

The partition has no synchronizer and no plain flop.

On an earlier placed top, which still had the ``sfe_sync`` first stages
on chains, the check reads:

.. code-block:: text

   FAIL  synchronizer stages off the chains (4 on)
   FAIL  allowed plain flop u_apb.u_ack_sync.stage1* matches one plain flop (0)

Chains
------

Run 19, from ``make ci-flow``:

.. list-table::
   :header-rows: 1

   * - level and chains
     - flops a chain
     - scan flops
   * - ``sfe_part``, chains 0 to 13
     - 13 of 962 and one of 952
     - 13,458
   * - ``sfe_top``, chains 0 to 55 through the partitions
     - 38 or 48 of the top's, then the partition's chain: 1,000 each
     - 2,168 of the top's
   * - ``sfe_top``, chains 56 to 64 (``clk_core``)
     - 648 to 653
     - 5,872
   * - ``sfe_top``, chain 65 (``pclk``)
     - 85
     - 85

Every chain holds at most 1,000 flops and ``make check-floorplan``
passes. The partition's chains have room for 542 more flops, and the
top's flops on the through chains then move to the free chains. An
earlier partition RTL had 14,046 scan flops, 46 more than 14 chains of
1,000 take, and then every through chain was over the limit by 4 and
carried none of the top's flops.
