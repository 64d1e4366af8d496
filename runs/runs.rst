Runs
====

Every run of the flow that we kept, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) after placement, on estimated wires and ideal clocks,
with 5% on-chip variation and the constraints' uncertainties (21 ps setup,
8 ps hold). The SRAMs and the PHY have a single view, so every figure that
crosses them is an estimate. Overflow is the global router's forecast on
the placement (the fullest spot against what detailed routing fills with
ease, and the tracks over 115% added up), or, where the row says so, the
overflow that global routing of the placed top ends with, summed over
M2 to M7. From the clock tree on, clocks are propagated and hold is given
at SS and FF (SS / FF), and after detailed routing the wires are
extracted. DRC is the router's count of violations. Area is all cells
and macros, taps included, fillers left out.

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
   * - 13
     - sfe_top
     - placement
     - -902.3
     - -414,763
     - -7.1
     - 70,745 tracks at global route, 549%
     - not routed
     -
     - trial: partition pins over the whole spine edge, spine registers fenced at each pair (``spine_congestion.rst``)
   * - 14
     - sfe_top
     - placement
     - +35.0
     - 0
     - -0.5
     - 24,899 tracks at global route, 468%
     - not routed
     - 121,159
     - trial: partition pins over the whole spine edge, no fences
   * - 15
     - sfe_top
     - placement
     - +28.2
     - 0
     - -5.1
     - 19,206 tracks at global route, 342%
     - not routed
     - 121,120
     - trial: as run 14 with the pins on the southern half
   * - 16
     - sfe_part
     - placement
     - +13.7
     - 0
     - -3.8
     - 126%, 96 tracks
     - not routed
     -
     - 14 scan chains (``scan_chains.rst``), LANES 9, latest RTL
   * - 17
     - sfe_top
     - placement
     - +35.5
     - 0
     - -7.1
     - 10,714 tracks at global route, 310%; -93.9 ps at global route
     - not routed
     - 121,257
     - 66 scan chains, spine's own pair registers, PHY cut for equivalence (``equivalence.rst``)
   * - 18
     - sfe_part
     - placement
     - +11.5
     - 0
     - +39.3
     -
     - not routed
     - 15,734
     - port budgets measured on run 17 (``port_budgets.rst``)
   * - 19
     - sfe_part
     - placement
     - +15.4
     - 0
     - +39.2
     - 119%, 48 tracks
     - not routed
     - 14,781
     - ``make ci-flow`` from a clean build (``ci_flow.rst``), latest RTL, 13,458 scan flops
   * - 19
     - sfe_top
     - placement
     - +25.3
     - 0
     - -7.0
     - 12,938 tracks at global route, 404%; -60.7 ps at global route
     - not routed
     - 115,402
     - same CI run, with the partition views of this run; equivalence proved at both levels
   * - 20
     - sfe_part
     - clock tree
     - -18.9
     - -25.6
     - +11.2
     - none at global route (113%); -24.9 ps there
     - not routed
     -
     - trial on run 19 (``part_cts.rst``): skew 22.9 ps, SRAMs on the register tree
   * - 21
     - sfe_part
     - clock tree
     - -2.8
     - -4.0
     - +19.5 / +7.1
     -
     - not routed
     - 15,319
     - ``make part-cts`` on run 19 (``part_route.rst``): SS and FF repaired, scan paths included, u_cfg_port gate clock delayed 31.7 ps, input port buffers
   * - 21
     - sfe_part
     - global route
     - +4.0
     - 0
     - +20.6 / +8.6
     - none (119% at the fullest spot)
     - not routed
     - 15,449
     - scan enable tree rebuffered for slew
   * - 21
     - sfe_part
     - detailed route
     - +4.0
     - 0
     - +19.8 / +6.1
     - none
     - 0
     - 15,449
     - final database and GDS, routed views
   * - 21
     - sfe_part
     - sign-off
     - +10.6
     - 0
     - +19.5 / +5.8
     - none
     - 0
     - 15,449
     - whole sign-off, with the PHY's views (``part_signoff.rst``): FAIL on clock slew at TT (74.2 ps), crossings, gatesim, mutants, record
   * - 22
     - sfe_part
     - final
     - +5.8
     - 0
     - +25.1 / +13.4
     - none
     - 0
     - 15,591
     - run 21 again with a BUFx12 on each SRAM's clock leaf and 15 ps of hold margin; pins still on the spine edge
   * - 23
     - sfe_part
     - global route
     - -22.9
     - -107.0
     - +27.6 / +14.4
     - none
     - not routed
     - 15,619
     - pins on the south edge (``top_route.rst``); stopped at the routing gate on the ``u_cfg_port`` gate enable and ``out_`` ports
   * - 24
     - sfe_part
     - final
     - +14.8
     - 0
     - +26.2 / +3.6
     - none
     - 0
     - 15,609
     - program port without its clock gate, budgets from the placed top of run 24; whole sign-off (``signoff_excerpts.rst``)
   * - 24
     - sfe_top
     - placement
     - -101.3
     - -138.1
     - -7.1
     - 2 tracks after global route (125% at the fullest spot)
     - not routed
     -
     - partition pins on the south edge, no cells in the spine, 10 um channel between the pairs; -24.8 ps at global route
   * - 25
     - sfe_top
     - final
     - -96.6
     - -5,600
     - +23.9 / +0.9
     - none
     - 1,952
     - 116,994
     - first routed top, on the placed partition's views; the router's faults are notch ports touching the notch (``top_route.rst``)
   * - 26
     - sfe_top
     - final
     - -37.7
     - -849.5
     - +23.5 / +2.2
     - none
     - 976
     - 117,041
     - routed partition's views, test-mode forcing in the pass-through; notch ports 0.048 um off the notch still too near it
   * - 27
     - sfe_top
     - detailed route
     - -61.8 at global route
     - -1,326
     - -0.9 / -7.2 at global route
     - none
     - 22, stopped
     - 117,098
     - notch ports 0.2 um off the notch; the router did not converge over ``u_rbuf1`` (``top_route.rst``)
   * - 28
     - sfe_top
     - final
     - -24.7
     - -166.5
     - +19.5 / +1.1
     - none
     - 0
     - 117,027
     - result buffers 20 um below the lower pair; first clean route of the top, GDS
   * - 29
     - sfe_top
     - final
     - -35.6
     - -110.5
     - +21.0 / +3.3
     - none
     - 0
     - 117,008
     - APB tree balanced to the core tree for shift; whole sign-off (``signoff_excerpts.rst``)
   * - 30
     - sfe_top
     - ECO
     - -28.6
     - -450.6
     - +45.1 / +17.5
     - none
     - 0
     - 117,819
     - trial ECO on run 29 with the sign-off parasitics, shift hold repaired (``top_route.rst``)
   * - 31
     - sfe_top
     - final
     - +2.5
     - 0
     - +12.3 / +2.6
     - none
     - 0
     - 117,646
     - ``ctrl_clk`` buffered from a tree leaf, hold repaired in shift at global route; whole sign-off (``signoff_excerpts.rst``)
   * - 32
     - sfe_top
     - final
     - +0.6
     - 0
     - +12.1 / +1.5
     - none
     - 0
     - 117,687
     - resets held high in shift, scan_in hold repaired in shift; whole sign-off (``signoff_excerpts.rst``)
   * - 33
     - sfe_top
     - final
     - +6.8
     - 0
     - +25.8 / +5.9
     - none
     - 0
     - 117,544
     - sequencer fix of commit fde7724, shift hold repaired to a 20 ps margin; whole sign-off (``signoff_excerpts.rst``)
   * - 34
     - sfe_top
     - final
     - +6.7
     - 0
     - +18.9 / +2.5
     - none
     - 0
     - not kept
     - shift hold repaired on the APB ports too; sign-off's timing and clocks (``signoff_excerpts.rst``)
   * - 35
     - sfe_part
     - final
     - +17.2
     - 0
     - +18.1 / +5.9
     - none
     - 0
     - 15,648
     - an M5 strap pair just outside ``u_stage0``'s halo; sign-off's drop 0.31% / 0.33% (``power_grid.rst``)
   * - 35
     - sfe_top
     - final
     - -0.0
     - -0.0
     - +16.7 / +1.9
     - none
     - 0
     - 117,736
     - M7 straps carry the grid's stacks, 40 um bumps; leaf buffers moved up the tree for port skew (made it worse, taken out); sign-off's slack passes, drop 2.0% / 4.9% at the PHY, port skew 72.7 ps (``power_grid.rst``, ``port_skew.rst``)
   * - 36
     - sfe_top
     - final
     - -9.3 (sta: -4.2)
     - -76.6
     - +29.1 / +7.6
     - none
     - 0
     - 117,682
     - M8 and M9 at 5.4 um, bumps 30 um and 20 um over the PHY, gate buffers bounded by the port registers' mean; sign-off's slack, DRC and LVS pass; drop 0.87% / 1.01% without the partitions' power, 1.68% / 1.67% with it; port skew 70.6 ps
   * - 37
     - sfe_top
     - final
     - -46.2 (sta: -36.8)
     - -1,568
     - +14.1 / -0.4
     - none
     - 0
     - 117,723
     - trial, not kept: the result lanes' data flops on enables in place of their clock gate; a prefetch gate's branch then came 100 ps before its launch flops (``port_skew.rst``)
   * - 39
     - sfe_top
     - final
     - +0.1 (sta: +0.7)
     - 0
     - +12.9 / -0.2 (sta: +33.9 / +12.9)
     - none
     - 0
     - 117,859
     - M7 straps at 5 um over the partitions, a macro grid per instance; sign-off's drop with the partitions' power 1.27% / 1.20% (``power_grid.rst``)
   * - 40
     - sfe_top
     - final
     - -13.8 (sta: +8.9)
     - -14.7 (sta: 0)
     - +22.8 / +3.2 (sta: +45.5 / +5.9)
     - none
     - 0
     - 117,678
     - ``res_ready`` moved to the west end of the notch's north edge, beside the result lanes' clock gates, which then need no delay; whole sign-off: slack +7.1 / +9.8 ps, port skew 9.7 ps, drop 1.26% / 0.97%, DRC and LVS pass; SIGNOFF PASS once the comparisons hold the partitions' scan inputs at 0; flat timing -2.8 ps setup, -1.9 ps hold (``port_skew.rst``, ``signoff_excerpts.rst``)
   * - 40
     - sfe_top
     - ECO
     - -12.9
     - -195.5
     - +27.0 / +5.6
     - none
     - 0
     - 118,465
     - the ECO stage on sign-off's parasitics of run 40, not kept: the router's timer read ``mc_rst_n`` to ``u_dfi_mux.raw_valid[0]`` at -14.2 ps (sta: +8.9, sign-off passes), and the shift-mode hold repair at its 30 ps margin added 2,413 buffers and resized 4,204 cells; the stage now repairs only what sign-off's timing fails, and with sign-off's slack passing it leaves runs 35 and 40 as they are
   * - 41
     - sfe_part
     - final
     - +13.0 (sta: +14.2)
     - 0
     - +20.0 / +12.4 (sta: +20.0 / +12.4)
     - none
     - 0
     - 15,611
     - SLVT clock buffers up to BUFx16f, leaves of 16: registers 236 to 261 ps after ``clk`` at the tree step, against 296 to 317; hold kept from ``scan_in`` in ``func``, so the views carry its hold arcs (``clock_tree.rst``)
   * - 41a
     - sfe_top
     - final
     - (sta: -0.0)
     - (sta: 0)
     - (sta: +40.1 / -8.8)
     - none
     - 0
     - 117,166
     - core clock mux at the PHY's pin, trunk to the pairs, SLVT tree with leaves of 16: the trunk's span to the channel routed on default-width M5 in the spine, the upper pair's ``clk`` pins 30 ps later at FF than the global route priced them, 231 inputs of ``u_part2`` and ``u_part3`` short of hold (``clock_tree.rst``)
   * - 41b
     - sfe_top
     - final
     - +11.2 (sta: +29.3)
     - 0
     - +35.1 / -7.0 (sta: +34.4 / -7.2)
     - none
     - 0
     - 117,637
     - the trunk's nets held to M6 and M7: the span on M7, still about 20 ps over the estimate at FF, 105 inputs of the upper pair short of hold
   * - 41c
     - sfe_top
     - final
     - +10.7 (sta: +29.3)
     - 0
     - +41.4 / +2.5 (sta: +56.1 / +2.2)
     - none
     - 0
     - 117,698
     - hold repaired once more on the extracted wires after detailed routing (784 buffers, 139 endpoints), only the new cells placed and routed; 23,940 hold buffers in all against 24,848 in run 40
   * - 42
     - sfe_top
     - final
     - +6.1 (sta: +10.9)
     - 0
     - +44.9 / +16.6 (sta: +69.7 / +20.5)
     - none
     - 0
     - 118,002
     - hold repaired after detailed routing in both modes with margins of 12 and 20 ps for the flow's extraction against sign-off's (4,111 and 370 buffers), the APB tree's shift balance in SLVT cells (17 of them); whole sign-off: every check passes but static drop, VSS 1.54% at one clock buffer; flat timing passes in both modes (``clock_tree.rst``, ``signoff_excerpts.rst``)
   * - 43
     - sfe_top
     - final
     - +2.9 (sta: +12.0)
     - 0
     - +57.6 / +16.1 (sta: +68.0 / +22.1)
     - none
     - 0
     - 118,278
     - an M5 pair in the middle of the result buffers' pin channel, whose rows ended 0.08 um short of the next pair (4,168 and 346 hold buffers after routing); sign-off's layout, timing, power and drop checks: VDD 1.27%, VSS 1.09% (was 1.54%), setup +8.2 ps, hold +6.5 ps; the drop row left pending (``signoff_excerpts.rst``); rebuilt byte for byte by ``make signoff`` of release 1.0, SIGNOFF PASS with the release bars (``release.rst``)
   * - 43a
     - sfe_top
     - final
     -
     -
     -
     -
     -
     -
     - the trunk split halfway between the pairs, on run 43's placement: the split buffer legalized into the channel, the lower pair 38.6 ps late, skew 71.5 ps on the flow's extraction; not kept (``clock_tree.rst``)
   * - 43b
     - sfe_top
     - global route
     -
     -
     -
     - overflow in the channel between the pairs
     -
     -
     - 11 rows in the spine at the split: 209 logic cells placed in them; stopped, not kept
   * - 43c
     - sfe_top
     - global route
     -
     -
     -
     - about 10,000 tracks after 30 rounds
     -
     -
     - the same rows blocked until the split buffer stands in them: pairs within 0.4 ps on estimates, 6,089 repair buffers against 2,654; stopped, not kept
   * - 46
     - sfe_top
     - global route
     -
     -
     -
     - 11,771 tracks
     -
     -
     - as 43c on partition run 44's views; stopped, not kept
   * - 44
     - sfe_part
     - final
     - +3.7 (sta: +10.7)
     - 0
     - +20.0 / +12.4 (sta: +20.0 / +12.4)
     - none
     - 0
     - 15,583
     - port budgets taken from the routed tops of runs 42 and 43 with margin, ``scan_in`` held to -20 ps in both modes so that the flow's hold repair in ``func`` covers it; the views written again by ``make part-abstract``; ``make signoff`` of a50d0d4: SIGNOFF PASS, setup +15.5 ps, hold +12.3 ps, drop 0.34% / 0.42%, clock skew 27.4 ps (``part_budgets.rst``, ``release.rst``)
   * - 45
     - sfe_top
     - final
     - +3.4 (sta: +17.2)
     - 0
     - +15.4 at FF (sta: +28.2 at FF)
     - 1 track after global routing
     - 0
     - 118,243
     - run 43's scripts on partition run 44's views; on the flow's extraction the upper pair's ``clk`` pins come 24 ps after the lower pair's (54 ps in run 43); ``make signoff`` of a50d0d4: SIGNOFF PASS, setup +23.9 ps, hold +12.4 ps, drop 1.28% / 0.98%, clock skew 56.6 ps against 35.7 (``release.rst``)
   * - 47a
     - sfe_part
     - global route
     - -28.8
     - -2,481
     - +21.4 / +4.0
     - none
     - not routed
     - 15,110
     - the pass split (``part_pass_split.rst``), ``out_`` at -max 575 ps: every failing endpoint an ``out_`` port; stopped by the routing gate's floor of -14.3 ps, which then went to -30 ps
   * - 47b
     - sfe_part
     - final
     - -24.9 (sta: -2.9)
     - -2,318 (sta: -2.9)
     - +17.7 / +5.7 (sta: +17.8 / +5.7)
     - none
     - 0
     - 15,110
     - S8's group sums, sub-pass end and remainder in one cycle, 2.9 ps short at ``s8_over``; not kept
   * - 47
     - sfe_part
     - final
     - -19.3 (sta: +3.6)
     - -1,806 (sta: 0)
     - +21.1 / +3.8 (sta: +21.1 / +6.6)
     - none
     - 0
     - 15,107
     - offsets and the pass's total registered in S7; 58,021 cells and 12,707 registers at synthesis; the laypnr figures are the ``out_`` ports, which sta reads as met; views written with the timer's joint-input setting off; sign-off of commit 89e479b: setup +8.0 ps, hold +4.8 ps, drop 0.34% / 0.31%, clock skew 32.8 ps, failed ``port_buffers`` at ``scan_out[10]`` and the mutant check, which could not build the partition bench; not kept
   * - 48
     - sfe_top
     - final
     - +3.2 (sta: +22.9)
     - 0
     - +56.7 / +14.3 (sta: +73.4 / +30.7)
     - none
     - 0
     - 118,180
     - run 45's scripts on partition run 47's views; sign-off of commit 89e479b failed setup by 25.9 ps at SS (18 endpoints, ``u_part3``'s ``out_`` into the upper pair's registers, where sta had +28.5 ps); not kept
   * - 49
     - sfe_part
     - final
     - -18.6 (sta: +4.3)
     - -1,745 (sta: 0)
     - +20.9 / +4.1 (sta: +20.9 / +6.1)
     - none
     - 0
     - 15,107
     - run 47 with a buffer of its own on ``scan_out[10]``, put in before detailed routing with every other cell locked (sign-off of run 47 failed ``port_buffers`` there); views committed
   * - 50
     - sfe_top
     - final
     - -1.5 (sta: +12.1)
     - -1.5 (sta: 0)
     - +58.0 / +15.9 (sta: +72.5 / +30.7)
     - none
     - 0
     - 118,248
     - on run 49's views, the setup repair after routing with the wires 30% slower than the flow's extraction; sign-off's slack and electrical checks: setup +12.6 ps, hold +16.4 ps
   * - 51
     - sfe_part
     - final
     - -8.3 (sta: +5.7)
     - -364.7 (sta: 0)
     - +15.5 / +1.7 (sta: +15.5 / +1.7)
     - none
     - 0
     - 15,659
     - the open record's store (``open_record_store.rst``), 59,526 cells and 13,446 registers at synthesis; the laypnr figures are the ``out_`` ports; sign-off: setup +9.7 ps, hold +1.7 ps, failed ``ir`` (VDD 0.57% at a leaf clock buffer between two straps); not kept
   * - 52
     - sfe_top
     - final
     - +10.6 (sta: +19.8)
     - 0
     - +55.2 / +14.6 (sta: +76.1 / +30.4)
     - none
     - 0
     - 118,247
     - on run 51's views; sign-off stopped before ``drc`` with every earlier check passed; not kept
   * - 53
     - sfe_part
     - final
     - -4.4 (sta: +2.7)
     - -21.9 (sta: 0)
     - +15.2 / +1.7 (sta: +15.2 / +1.7)
     - none
     - 0
     - 15,677
     - run 51 with every BUFx12 and BUFx16f clock buffer moved to within 0.6 um of a VDD strap after the tree's repair (161 moved); sign-off: SIGNOFF PASS, setup +6.6 ps, hold +1.7 ps, drop 0.35% / 0.35%, clock skew 17.0 ps in ``make targets``; not kept
   * - 54
     - sfe_top
     - final
     - +9.1 (sta: +9.6)
     - 0
     - +44.8 / +10.9 (sta: +67.7 / +24.0)
     - none
     - 0
     - 118,074
     - on run 53's views, run 50's scripts; sign-off passed every check but ``levels``, because it started before partition run 53's own sign-off had ended, so it also counted the partitions without power (122.9 mW in all) in its power and drop; ``make part-budgets`` found ``cfg_`` and ``rst_n`` at -max and ``row_free`` at -min in shift looser than this top asks; not kept
   * - 55
     - sfe_part
     - final
     - -10.1 (sta: +5.0)
     - -735.8 (sta: 0)
     - +17.9 / +2.5 (sta: +17.9 / +2.5)
     - none
     - 0
     - 15,757
     - run 53 with ``cfg_`` at -max 480 ps, ``rst_n`` at -max 395 ps and ``row_free`` at -min 0 ps, from what top run 54 asked; views committed
   * - 56
     - sfe_top
     - final
     - +3.0 (sta: +13.8)
     - 0
     - +38.9 / +5.7 (sta: +61.8 / +22.7)
     - none
     - 0
     - 118,392
     - on run 55's views, run 50's scripts
   * - 57
     - sfe_part
     - global route
     - -52.4
     - -3,714.7
     - +20.9 / +4.7
     - none
     - 
     - 15,987
     - trial of the prefix RTL with the prefix as a ninth operand of S7's sums, ``out_`` at -min -10 ps: hold buffers of about 47 ps on ``out_data``, stopped at the gate (``open_record_prefix.rst``)
   * - 58
     - sfe_part
     - final
     - -17.2 (sta: -7.1)
     - -1,474.8 (sta: -7.1)
     - +22.7 / +7.2 (sta: +22.6 / +7.1)
     - none
     - 0
     - 15,973
     - run 57 with ``out_`` at -min 0 ps; one end misses in OpenSTA, ``s8_over``
   * - 59
     - sfe_part
     - global route
     - -39.2
     - -1,686.1
     - +24.6 / +7.3
     - none
     - 
     - 16,095
     - trial with the prefix in lane 0's term: the lanes' compares and the scheduler miss, stopped at the gate
   * - 60
     - sfe_part
     - final
     - -18.8 (sta: -1.0)
     - -1,740.1 (sta: -1.0)
     - +20.2 / +4.0 (sta: +20.2 / +4.0)
     - none
     - 0
     - 16,033
     - commit db53743, the prefix with S6's done and closed flags; 61,406 cells and 13,676 registers at synthesis; the laypnr figures are the ``out_`` ports; views committed
   * - 61
     - sfe_top
     - final
     - +12.2 (sta: +15.1)
     - 0
     - +39.8 / +14.1 (sta: +64.7 / +26.7)
     - none
     - 0
     - 118,217
     - on run 60's views; sign-off stopped after its slack check failed at the partition view's min_period (-1.1 ps, ``open_record_prefix.rst``)
   * - 62
     - sfe_part
     - final
     - -18.8 (sta: +2.5)
     - -1,738.7 (sta: 0)
     - +20.2 / +4.0 (sta: +20.2 / +4.0)
     - none
     - 0
     - 16,033
     - commit cfcd8b2: run 60 with ``u_compact.s8_over`` swapped to SDFHx1 SL after routing; the laypnr figures are the ``out_`` ports; views committed (8669563)
   * - 63
     - sfe_top
     - final
     - +12.2 (sta: +15.1)
     - 0
     - +39.8 / +14.1 (sta: +64.7 / +26.7)
     - none
     - 0
     - 118,217
     - on run 62's views; the flow's figures equal run 61's

Stage times
-----------

Run 19, on 8 threads for layout and 4 for synthesis, with other jobs on
the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - sfe_part
     - sfe_top
   * - synthesis
     - 18 s
     - 10 s
   * - floorplan and scan swap
     - 2 s
     - 2 s
   * - power grid
     - 1 s
     - 3 s
   * - placement, scan stitching, repair, reports
     - 34 s
     - 58 s
   * - partition views, one corner a session
     - 6 s, 5 s, 5 s
     -
   * - global route of the placed top (not in the make flow)
     -
     - 20 to 60 s
   * - early sign-off
     - 6.5 min
     - 3.3 min
   * - equivalence of the placed netlist
     - 36 s
     - 31 s

``make ci-flow`` takes about 13 minutes from a clean build, most of it in
the two early sign-off runs.

Run 21 of the partition, from its placement, on 6 threads for layout:

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - time
   * - clock tree, SRAM clocks, gate skew, repair at SS and FF
     - ``part-cts``
     - 97 s
   * - global route, slew, setup and hold repair, route again
     - ``part-global-route``
     - 38 s
   * - detailed route, fill, extraction and reports
     - ``part-route``
     - 36 s
   * - final database, DEF, netlist and checks
     - ``part-final``
     - 15 s
   * - GDS by KLayout
     - ``part-final``
     - 15 s
   * - routed views, one corner a session
     - ``part-views-routed``
     - 11 s, 9 s, 9 s
   * - whole sign-off with 6 jobs
     - ``signoff run``
     - 9.5 min (stopped on the configuration), 57 min
