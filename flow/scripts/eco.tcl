source flow/scripts/load.tcl
source flow/scripts/corners.tcl

# TIMING ON SIGN-OFF'S PARASITICS
# The routed partition is timed on the SPEF files of the sign-off run, one
# a corner, and the constraints are read after them, as sign-off does.
read_checkpoint_corners 6_final
set signoff_dir $::env(SIGNOFF_DIR)
foreach corner $timing_corners {
  set spef [glob -nocomplain $signoff_dir/parasitics/[string toupper $corner].spef]
  if {[llength $spef] != 1} {
    error "no single $corner SPEF under $signoff_dir/parasitics: $spef"
  }
  read_spef -corner $corner [lindex $spef 0]
}
setup_tree_timing
write_timing_reports eco_before
write_summary eco_before

# SIGN-OFF'S VERDICT
# The ECO repairs only where sign-off's own timing failed. This timer
# removes no reconvergence pessimism on port paths whose delay counts
# from a register's clock pin, and read run 40's top 14.2 ps short on
# such a path, which sign-off passed. Its shift-mode hold repair then
# added 2,413 buffers to a layout that met hold in shift.
set report_file [open $signoff_dir/report.json]
set report_text [read $report_file]
close $report_file
if {![regexp {"slack":\s*\{\s*"status":\s*"([a-z]+)"} $report_text -> slack_verdict]} {
  error "no verdict of the slack check in $signoff_dir/report.json"
}
puts "eco: sign-off's slack check says $slack_verdict"

# Each repair runs only where sign-off's items of its kind fail.
set failing {}
foreach {whole check mode corner status} [regexp -all -inline {"name":\s*"(?:output_)?(setup|hold)/(func|shift)/(SS|TT|FF)",\s*"status":\s*"([a-z]+)"} $report_text] {
  if {$status ne "pass"} {
    dict set failing $check/$mode 1
  }
}
if {$slack_verdict ne "pass" && ![dict size $failing]} {
  error "sign-off's slack check fails, but no setup or hold item of it was read"
}
puts "eco: failing in sign-off: [dict keys $failing]"

# ECO
# Only where setup or hold fail: new and resized cells are placed between
# the fixed ones, and only their nets are routed again.
free_scan_enable
set shift_repair [expr {[info exists shift_hold_repair] && $shift_hold_repair}]
if {$slack_verdict ne "pass"} {
  set block [ord::get_db_block]
  remove_fillers
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  if {[dict exists $failing setup/func] || [dict exists $failing setup/shift]} {
    repair_timing -setup
  }
  if {[dict exists $failing hold/func]} {
    repair_timing -hold -hold_margin 4
  }

  # On sign-off's own parasitics the gap between the flow's extraction and
  # sign-off's, which the stages' shift margin allows for, is not there.
  if {$shift_repair && [dict exists $failing hold/shift]} {
    set ::shift_hold_margin $eco_shift_hold_margin
    repair_shift_hold
    repair_timing -setup
  }
  # Cells that kept their master are locked while the new and resized
  # ones are legalized.
  set locked {}
  dict for {name master} $kept {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt
  filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
  global_connect
  check_placement
  extract_wires 6_eco
  setup_tree_timing
  puts "eco: repaired, stream the GDS again from 6_eco"
} else {
  puts "eco: setup and hold met in sign-off, nothing to repair"
}
write_timing_reports eco
write_summary eco
save_checkpoint 6_eco
