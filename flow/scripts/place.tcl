source flow/scripts/load.tcl

read_checkpoint 3_pdn
setup_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# FIRST PLACEMENT
# A placement without timing gives the flops the places by which the
# chains are stitched.
global_placement -density $place_density
source flow/scripts/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
report_design_area > $report_dir/place_area.txt
if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $report_dir/place.txt w]
puts $summary "cells $cells"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $summary

save_checkpoint 4_place
write_verilog $build_dir/4_place.v
