# laypnr's own checks of a routed database: the router's violations and
# opens, dead ends and rings by metal alone
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set drc_file [open $report_dir/final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set route_summary [open $report_dir/final.txt a]
puts $route_summary "router_violations $router_violations"
puts $route_summary "wiring_faults [check_wiring]"
close $route_summary
