source flow/scripts/load.tcl
source flow/scripts/corners.tcl

read_checkpoint_corners 5_cts
setup_tree_timing
set_dont_use $dont_use

# M6 is the specification's top signal layer for the partition.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(NET_LAYER_HOOK)]} {
  source $::env(NET_LAYER_HOOK)
}

# GLOBAL ROUTE
# Overflow stops the stage: detailed routing starts only from a clean route.
global_route -congestion_iterations 30 -verbose -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
write_summary grt_before_repair

# REPAIR ON ROUTED ESTIMATES
# Slew first: the long wires of the scan enable tree break the library's
# limit once routed. The tree was built under dont_touch at placement,
# which the repair needs lifted.
unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets -of_objects [get_pins scan_en_tree_*/Y]]
unset_dont_touch [get_nets scan_en]
free_scan_enable
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists shift_hold_repair] && $shift_hold_repair} {
  repair_shift_hold
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement
global_route -congestion_iterations 30 -verbose -congestion_report_file $report_dir/grt_congestion.rpt

# REPORTS
setup_tree_timing
estimate_parasitics -global_routing
write_timing_reports grt
write_summary grt
save_checkpoint 5_1_grt
