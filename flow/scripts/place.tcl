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
report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 > $report_dir/place_setup_violators.txt
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.txt

# MACROS
# Every macro is fixed, inside the die, on the manufacturing grid, and clear
# of every row and every other macro.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set grid [expr {$grid > 0 ? $grid : 1}]
set rows [lmap row [$block getRows] {$row getBBox}]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend macro_faults "[$inst getName] off the manufacturing grid"
  }
  foreach row $rows {
    if {[$row xMin] < [$box xMax] && [$box xMin] < [$row xMax] && [$row yMin] < [$box yMax] && [$box yMin] < [$row yMax]} {
      lappend macro_faults "[$inst getName] over a row"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
set macro_report [open $report_dir/place_macros.txt w]
puts $macro_report "macros [llength $macros]"
puts $macro_report "illegal [llength $macro_faults]"
foreach fault $macro_faults {
  puts $macro_report "  $fault"
}
close $macro_report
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
