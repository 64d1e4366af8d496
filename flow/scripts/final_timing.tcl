source flow/config/asap7.tcl
source flow/config/$::env(DESIGN).tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# ONE CORNER, AS SIGN-OFF TIMES IT
# Each corner in a session of its own, on the routed netlist and its
# extracted wires, with on-chip variation and clock reconvergence
# pessimism removed. The layout tool's timer removes none on paths that
# start at a port whose delay counts from a register's clock pin, and read
# the top's pass-through inputs 21 ps worse than sign-off (run 36).
foreach lib [concat [set ${corner}_libs] [string map [list _ss.lib _${corner}.lib] $macro_libs]] {
  read_liberty $lib
}
read_verilog $build_dir/6_final.v
link_design $design
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/final_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_${corner}_hold.txt
report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 > $report_dir/final_${corner}_setup_violators.txt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 100000 > $report_dir/final_${corner}_hold_violators.txt
set summary [open $report_dir/final_$corner.txt w]
puts $summary "setup_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $summary
