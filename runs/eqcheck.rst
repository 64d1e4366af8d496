Equivalence of the placed netlists
==================================

``make eqcheck-part`` and ``make eqcheck-top`` prove each level's placed
netlist (scan flops stitched, repair done) against its RTL. The scan
outputs are taken off both sides, the mode pins are held at 0, and the
synthesis stages serve as hints.

Partition
---------

The first run left the reference's x values free and named no reset. It
stopped after 1,044 s without an answer: registers in u_compact that the
RTL reads past the end of a 12-entry queue differed, and 24 registers of
the reference stayed unknown. The reference's findings list those reads
as x. With an x in the RTL allowed to take any value and rst_n held low
for 8 clocks at the start, the same netlist was proved equal in 36 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   scan_en=0; the run starts from a reset, 8 ticks of clk: rst_n=0;
   golden_x: dont_care ...; boxes, compared at their pins alone: 3

Top
---

The top, with the partitions as boxes, ended without an answer in both
tries, the second with test_mode held at 0 too, which used up its search
budget at 988 s:

.. code-block:: text

   points that differ ... (7961): u_phy.dfi_address_a_p0[13], ...
   4556 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2)

Almost every register of the top is clocked from the PHY's clk_core pin,
the output of a box, which is not among the checker's clocks (ck_ref,
pclk, scan_clk). This stays open, and ``make eqcheck-top`` fails.
