set design sfe_part
set clock_port clk
set macro_lefs [list $sram_lef]
set macro_libs [list $sram_lib]

# FLOORPLAN
# The outline was frozen with the RTL, from run 35, where the netlist came
# to 56% utilization (standard cells and taps over the core less the SRAMs
# and their halos). The floorplan check fails on any other die.
set die_size {165.24 148.5}    ;# um
set target_utilization 0.56
set core_margin 1.08
set sram_halo 2.0
set pin_band_width 45.0        ;# port registers between the staging pair and the spine edge
# Pins stay on one vertical layer: M3 and M5 tracks cannot both fall on the
# top's grid once an instance is mirrored.
set pin_layers {M5}
set result_lift 20.0          ;# core's south edge to u_result, room for the port registers
set pin_groups {
  row_*
  cfg_*
  {clk rst_n scan_en test_mode}
  scan_*
  row_free*
  out_*
}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PDN
set pdn_pin_layer M6
# The offset puts a strap pair 0.2 um east of u_stage0's halo, where its
# pins face the port registers and hold buffers, the densest cells of the
# block. With the pair inside the halo, which takes no vias, those cells
# hung on rails fed from 4.4 um away (run 24: 0.82% of drop there).
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.500}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# TIMING
set clock_outputs {}

# SCAN
set scan_fanout 24
set scan_exclude {*reset_sync* *_sync.stage1*}
set sync_first_stage {*.stage1*}
set non_scan_flops {}

# CLOCK TREE
set cts_max_skew 30            ;# ps
set clock_tree_options {-sink_clustering_size 16}  ;# registers a leaf

# A BUFx16f leaf 2.7 um of rail from either strap read 0.57% of VDD drop
# (run 51), over the partition's 0.5%. Within 0.6 um it reads about 40% of
# that local drop.
set clock_strap_cells {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_strap_distance 0.6   ;# um from the strap's centre

# PORT BUFFERS
set static_inputs {clk scan_en test_mode}  ;# no port buffer

# ROUTING GATE
# The out_ ports read about 36 ps worse at global route than on the routed
# partition (run 44: -1.4 ps at global route, +34.7 ps in sign-off, on a
# 550 ps budget), and their 575 ps budget keeps about 5 ps. The floor sits
# below their reading rather than at 2% of the period.
set route_setup_floor -30.0     ;# ps at global route
set route_hold_floor 0         ;# ps at global route

# SETUP REPAIR
set setup_margin 0             ;# ps

# HOLD REPAIR
# Flat timing reads hold inside a block a few ps worse than the block
# alone, so the block keeps more than the constraints' uncertainty.
set hold_margin 15             ;# ps

# SETUP ON EXTRACTED WIRES
# S7's sums end 1 ps short of setup on the routed partition of run 60, and
# repair at global route found no move for them.
set routed_setup_vt SL

# PLACE
set place_density 0.66
