Runs
====

Every run of the flow that we kept, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) after placement, on estimated wires and ideal clocks,
with 5% on-chip variation and the constraints' uncertainties (21 ps setup,
8 ps hold). The SRAMs and the PHY have a single view, so every figure that
crosses them is an estimate. Overflow is the global router's forecast on
the placement: the fullest spot against what detailed routing fills with
ease, and the tracks over 115% added up. No run has been routed yet, so no
DRC count exists. Area is all cells and macros, taps included.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - notes
   * - 1
     - sfe_part
     - synthesis
     -
     -
     -
     -
     -
     - 15,882
     - LANES 12 (RTL default), 81,753 cells, 14,406 registers
   * - 2
     - sfe_part
     - synthesis
     -
     -
     -
     -
     -
     - 11,484 to 17,427
     - LANES trials 6 to 14, LANES 9 taken (``lanes.rst``)
   * - 3
     - sfe_part
     - placement
     - -40.9
     - -10,264
     - -4.3
     - 119%, 4% of die over 100%
     - not routed
     - 15,206
     - LANES 9, first full placement (``part_place.rst``)
   * - 4
     - sfe_part
     - placement
     - +13.8
     - 0
     - -8.2
     - 119%, 2% over 100%
     - not routed
     - 15,206
     - later RTL of the scheduler
   * - 5
     - sfe_part
     - placement
     - +3.6
     - 0
     - -2.1
     - 117%, 2% over 100%, 41 tracks
     - not routed
     - 15,207
     - pins on M4 and M6 over the southern half, later RTL
   * - 6
     - sfe_top
     - placement
     - -284.7
     - -10,741
     - +26.6
     -
     - not routed
     -
     - scan ports under the first constraints (``top_place.rst``)
   * - 7
     - sfe_top
     - placement
     - +55.2
     - 0
     - +3.6
     - 359%, 36,637 tracks
     - not routed
     -
     - current constraints, 10 um spine
   * - 8
     - sfe_top
     - placement
     - +17.0
     - 0
     - -5.9
     - 376%, 42,209 tracks
     - not routed
     -
     - rows off the margins and the channel between the pairs
   * - 9
     - sfe_top
     - placement
     - +61.6
     - 0
     - +3.0
     - 378%, 44,126 tracks
     - not routed
     - 117,511
     - partition abstract opened at its pins
   * - 10
     - sfe_top
     - placement
     - +46.0
     - 0
     - +1.2
     - 200%, 10,136 tracks
     - not routed
     - 117,489
     - trial only: 15 um spine
   * - 11
     - sfe_top
     - placement
     - +21.7
     - 0
     - -6.6
     - 122%, 256 tracks
     - not routed
     - 117,494
     - trial only: 20 um spine, the first top that the router expects to route
   * - 12
     - sfe_top
     - placement
     - +50.2
     - 0
     - -7.0
     - 352%, 40,304 tracks
     - not routed
     - 117,555
     - latest RTL, 10 um spine, as run 9

Stage times
-----------

On 8 threads for layout and 4 for synthesis, with other jobs on the
machine:

.. list-table::
   :header-rows: 1

   * - stage
     - sfe_part
     - sfe_top
   * - synthesis
     - 19 to 25 s
     - 12 to 16 s
   * - floorplan and scan swap
     - 2 s
     - 1 to 3 s
   * - power grid
     - 1 to 2 s
     - 4 to 5 s
   * - placement, scan stitching, repair
     - 53 to 122 s
     - 55 to 82 s
   * - partition views
     - 5 to 12 s
     -
   * - equivalence of the placed netlist
     - 36 s
     -

A whole pass from the RTL through both placements takes about five
minutes.
