source flow/scripts/load.tcl

read_checkpoint 4_place
setup_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock net for the build
# and are hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $cts_max_skew

# Each SRAM takes the leaf net of the ungated tree whose buffer is nearest
# its clock pin. Leaves behind clock gates carry the root's name no more.
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set output_pin [$inst findITerm Y]
    if {$output_pin eq "NULL" || [$output_pin getNet] eq "NULL"} {
      continue
    }
    set output [$output_pin getNet]
    if {![string match "clknet_leaf_*_[$root getName]" [$output getName]]} {
      continue
    }
    set loads 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match *CLK [[$load getMTerm] getName]]} {
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $output
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}

# REPAIR AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/cts_hold.txt
set summary [open $report_dir/cts.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
close $summary
save_checkpoint 5_cts
