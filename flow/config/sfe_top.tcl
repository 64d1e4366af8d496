set design sfe_top
set part_master sfe_part
set phy_master ddr5_phy
set macro_lefs [list $sram_lef $::env(PHY_LEF) $::env(PART_VIEWS)/sfe_part.lef]
set macro_libs [list $sram_lib [string map [list _ss.lib _$corner.lib] $::env(PHY_LIB)] $::env(PART_VIEWS)/sfe_part_$corner.lib]

# FLOORPLAN
# The die is an L: the memory controller takes the bottom-right notch, 40%
# of the width by 35% of the height. The outline was frozen with the RTL,
# from run 40, and the floorplan check fails on any other die.
set die_size {356.4 507.6}     ;# um, bounding box
set notch_corner {213.84 177.66}  ;# um, the notch's north-west corner
set notch_width_share 0.40
set notch_height_share 0.35
set core_margin 1.08
set edge_margin 8.0            ;# die edge to the partitions, west, east and north
set spine_width 10.0
set pair_gap 10.0             ;# channel between the pairs, facing the upper pair's pins
set result_band 15.0           ;# notch top to the lower pair, for the res_ registers
set phy_halo 5.0
set phy_notch_gap 5.0          ;# PHY east side to the notch
set pll_corner 20.0            ;# north-east corner of the PHY
set sram_halo 2.0
set rbuf_channel 10.0          ;# pin channel of u_rbuf0 behind u_rbuf1
# The result buffers stand this far below the lower pair, so that the 347
# pins of u_part0, which face down over them, have a band to fan out in.
# With 2 um the router met them above the SRAMs and did not converge.
set rbuf_drop 20.0
set row_halo 1.08              ;# rows kept off every macro

# PORTS
# The router takes the notch for an obstruction. It counts a pin that
# touches it as a short, and one 0.048 um from it still breaks its spacing
# to the obstruction (runs 25 and 26), so ports on the notch edges stop
# short of it.
set notch_pin_gap 0.2
# Edge, layers and name patterns; ports go in this order from the south
# (west edges) or from the west (north edges).
set port_plan {
  west        {M4}    {rst_n presetn pclk test_mode apb_* scan_*}
  notch_west  {M4 M6} {ck_ref ctrl_clk mc_*}
  notch_north {M5}    {res_ready res_*}
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PDN
set pdn_pin_layer M9
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# M7 straps carry the via stacks down to M6, since a stack straight from
# M6 to M9 leaves M7 pads wider than the layer's 0.64 um limit. M8 and M9
# carry nothing else, so their straps stand as close as the wide-metal
# spacing of 1 um allows, and every supply pin of the PHY meets an M8
# strap of its net every 5.4 um.
set m7_strap {-width 0.544 -spacing 2.656 -pitch 10.0 -offset 4.528}
set m8_strap {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0}
set m9_strap {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0}
# Cut pitches that keep V6 45 nm apart, as the deck asks, and the M8/M9
# via arrays within what the GDS writer keeps.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# BUMPS
# Supply bumps in a grid, VDD and VSS alternating in both directions, each
# a 14 um pad fed onto the M9 straps of its net below it. The PHY draws
# 70 mW from 0.009 mm2, four times the die's mean density, so its own
# grid is denser. None stands over the PLL corner.
set bump_pitch 30.0
set bump_pitch_phy 20.0
set bump_pad 14.0

# TIMING
# ctrl_clk carries clk_core to the memory controller, and no data is timed
# against it, so check_setup's unconstrained endpoints may list it.
set clock_outputs {ctrl_clk}

# SCAN
# The first stage of each sfe_sync and both stages of each reset
# synchronizer's asynchronous pair stay plain flops: sign-off fails a
# synchronizer stage that feeds anything but the next stage. The reset
# pipelines behind them stay off the chains as well, so that a shift never
# moves a domain's reset. The floorplan check holds every plain flop to
# this list.
set scan_fanout 24
set scan_exclude {*reset_sync* *_sync.stage1*}
set sync_first_stage {*.stage1*}
set non_scan_flops {
  u_apb.u_ack_sync.stage1*
  u_apb.u_alive_sync.stage1*
  u_apb.u_ready_sync.stage1*
  u_apb.u_request_sync.stage1*
  u_apb_reset_sync.stage1*
  u_apb_reset_sync.stage2*
  u_apb_reset_sync.pipe1*
  u_apb_reset_sync.rst_n*
  u_core_reset_sync.stage1*
  u_core_reset_sync.stage2*
  u_core_reset_sync.pipe1*
  u_core_reset_sync.rst_n*
}

# PLACE
set place_density 0.55

# CLOCK TREE
set cts_max_skew 30            ;# ps
set clock_tree_options {-sink_clustering_size 16}  ;# registers a leaf
# Trunk from the core clock mux to the partitions' clk pins
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_trunk_step 65.0      ;# um between trunk buffers
set clock_trunk_width *2
set clock_trunk_spacing *2
set clock_trunk_lower_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set shift_balanced pclk        ;# tree delayed to the core tree's arrival in shift
# The delay cells take the trees' SLVT flavour, so that both trees scale
# alike between the corners. With LVT cells, sign-off read the APB tree's
# hold into the core tree in shift 23 ps worse at FF than at SS (run 41c).
set shift_balance_cell BUFx4_ASAP7_75t_SL
set shift_balance_tolerance 15.0   ;# ps
set shift_balance_most 40

# PORT BUFFERS
set static_inputs {ck_ref pclk scan_clk scan_en test_mode}  ;# no port buffer

# ROUTING GATE
# The first routed top goes ahead at global route 110 ps short on the
# result return and the pass-through inputs, so that its layout reaches
# sign-off; the misses are listed as pending.
set route_setup_floor -120     ;# ps at global route
set route_hold_floor -10       ;# ps, the last hold misses go to the ECO stage

# SHIFT HOLD
set shift_hold_repair 1        ;# repair hold in shift too, at global route and in the ECO
set shift_hold_skip {mc_* res_ready}
# The flow's extraction reads shift hold at FF about 15 ps better than
# sign-off's (run 32: +0.9 against -14.4 ps).
set shift_hold_margin 30       ;# ps
set eco_shift_hold_margin 8    ;# ps, on sign-off's own parasitics
# Hold again after detailed routing, on the flow's extracted wires, which
# read hold at FF 10 ps (run 41c, function mode) to 15 ps (run 32, shift)
# better than sign-off's
set routed_hold_margin 12      ;# ps
set routed_shift_hold_margin 20   ;# ps
# The setup repair after routing takes the wires 30% slower than the
# flow's extraction. On run 48 sign-off read every stage along the long
# wires from u_part3's out_ pins to the upper pair's registers, and the
# clock trunk's span to that pair, about 30% slower, and missed setup by
# 25.9 ps where the flow had 28.5 ps to spare.
set routed_net_derate 1.30

# SETUP REPAIR
# A little in hand at global route: the routed top of run 35 ended at
# -0.04 ps in the flow, and sign-off passed run 36's write data into
# u_rbuf0 by only 1.7 ps.
set setup_margin 3             ;# ps

# HOLD REPAIR
set hold_margin 8              ;# ps
