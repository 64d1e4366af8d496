source flow/scripts/load.tcl

# A stage after the clock tree is timed on propagated clocks.
set stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "4_place"}]
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_checkpoint $stage
setup_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists route_adjustments]} {
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# The route is kept even with overflow, so that its map can be read.
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $report_dir/route_setup.txt
set summary [open $report_dir/route.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $summary
save_checkpoint 5_route
