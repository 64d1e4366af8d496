source flow/scripts/load.tcl
source flow/scripts/corners.tcl

read_checkpoint_corners 4_place
setup_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# NET NAMES
# The scan enable tree's nets carry the names of their buffers, which a
# Verilog reader refuses in the final netlist. They get a suffix.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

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

# TRUNK
set_wire_rc -clock -layer M5
if {[info exists clock_trunk_cell]} {
  source flow/scripts/clock_trunk.tcl
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $cts_max_skew {*}$clock_tree_options

if {[info commands balance_pairs] ne ""} {
  balance_pairs
}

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

  # The SRAM's clock pin loads the leaf well beyond a register, so its
  # buffer takes the largest size, or the registers beside it see over
  # 60 ps of clock slew at TT.
  set driver [$best getFirstOutput]
  set leaf_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$leaf_buffer ne "NULL" && [[$leaf_buffer getMaster] getName] ne [lindex $clock_buffers end]} {
    set held [$leaf_buffer isDoNotTouch]
    $leaf_buffer setDoNotTouch 0
    $leaf_buffer swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
    $leaf_buffer setDoNotTouch $held
    puts "[$leaf_buffer getName] now [lindex $clock_buffers end]"
  }
}

# TREES BALANCED FOR SHIFT
# In shift, scan_clk drives every tree through the clock muxes. A tree
# named in shift_balanced (the APB tree) is short beside the core tree,
# whose registers wait for the partitions' insertion, so it is delayed at
# its root by buffers until its registers' mean arrival in shift is within
# shift_balance_tolerance of the core registers'.
proc mean_of_pins {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
    if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no scan_clk arrival at [llength $pins] register clock pins"
  }
  return [expr {$sum / $count}]
}

if {[info exists shift_balanced]} {
  set dbu [$block getDbUnitsPerMicron]
  set core_pins {}
  set late_pins {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
    if {[string match "*(clk_core ^)*" $text]} {
      lappend core_pins $pin
    } elseif {[string match "*($shift_balanced ^)*" $text]} {
      lappend late_pins $pin
    }
  }
  if {[llength $core_pins] == 0 || [llength $late_pins] == 0} {
    error "shift balance: [llength $core_pins] clk_core and [llength $late_pins] $shift_balanced registers"
  }
  set core_sample {}
  set step [expr {max(1, [llength $core_pins] / 400)}]
  for {set index 0} {$index < [llength $core_pins]} {incr index $step} {
    lappend core_sample [lindex $core_pins $index]
  }

  # The root net is the one that the tree's first buffer hangs on.
  set root_net [$block findNet [get_full_name [get_nets -of_objects [lindex $late_pins 0]]]]
  while {1} {
    set driver [$root_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root_net [[[$driver getInst] findITerm A] getNet]
  }
  puts "shift balance: $shift_balanced tree rooted on [$root_net getName], [llength $late_pins] registers"

  # The constraints of one mode are read over the other's, so the idle
  # clock pins that each mode holds low are freed first.
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE shift
  unset_case_analysis [get_ports scan_clk]
  read_sdc $::env(SDC)
  set added 0
  while {1} {
    set gap [expr {[mean_of_pins $core_sample] - [mean_of_pins $late_pins]}]
    puts "shift balance: core registers [format %.1f $gap] ps after the $shift_balanced registers"
    if {$gap < $shift_balance_tolerance || $added >= $shift_balance_most} {
      break
    }
    lassign [[$root_net getFirstOutput] getAvgXY] found x y
    insert_buffer -buffer_cell $shift_balance_cell -net [get_nets [$root_net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name shift_balance -net_name shift_balance
    estimate_parasitics -placement
    incr added
  }
  unset ::SIGNOFF_MODE
  unset_case_analysis [get_ports pclk]
  unset_case_analysis [get_pins u_phy/clk_core]
  delete_clock [get_clocks scan_clk]
  setup_tree_timing
  puts "shift balance: $added buffers at the root of the $shift_balanced tree"
}

# CONSTRAINTS AGAIN
# With the tree built, the port budgets count from the mean clock arrival.
setup_tree_timing
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_built.txt

# FIRST REPAIR
free_scan_enable
repair_timing -setup

# CLOCK GATES WITH LATE ENABLES
# The tree balances a gated branch from the gate's output, so the gate
# itself is clocked about 140 ps before the registers, and the gate's
# enable setup is 68 ps at SS. Where the enable still comes too late (as
# cfg_valid, straight from its port, into u_columns.u_cfg_port), the gate's
# clock pin is delayed by buffers. Its registers move with it, so they are
# held within gate_skew_most of the port registers' mean arrival, 10 ps
# inside sign-off's bound on port registers (5% of the period, 35.7 ps).
set skew_buffer BUFx2_ASAP7_75t_L
set gate_skew_most 25.0        ;# ps after the mean arrival
set dbu [$block getDbUnitsPerMicron]

proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Rising-edge clock arrival at SS, midway between early and late, as the
# mean arrival counts it
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins $pin]}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc latest_register {gate} {
  set latest -1e9
  foreach pin [gate_registers $gate] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# The mean is the port registers', as sign-off counts port skew. The
# registers behind the result lanes' gates are port registers, and a
# bound from the mean of every register (57 ps later at the top) let their
# gates' buffers put them 41 ps after the port registers' mean (run 34).
proc port_register_clocks {} {
  set found {}
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    if {[string match scan_* [get_name $port]] || [get_name $port] in $::static_inputs} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set clocks {}
  foreach name [lsort -unique $found] {
    if {[llength [get_pins -quiet $name/CLK]] && [clock_arrival $name/CLK] ne ""} {
      lappend clocks $name/CLK
    }
  }
  return $clocks
}

set port_clocks [port_register_clocks]
set sum 0.0
foreach pin $port_clocks {
  set sum [expr {$sum + [clock_arrival $pin]}]
}
set mean_arrival [expr {$sum / [llength $port_clocks]}]
puts "mean clock arrival at SS [format %.1f [mean_clock_arrival clk_core ss]] ps, [format %.1f $mean_arrival] ps at [llength $port_clocks] port registers"

# CLOCK OUTPUTS
# A clock output port hangs on the tree's root, beside the root buffer. It
# gets a buffer of its own, fed from the nearest leaf net of the ungated
# tree, so that it leaves at about the registers' mean arrival.
foreach port_name $clock_outputs {
  set bterm [$block findBTerm $port_name]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match *CLK [[$load getMTerm] getName]]} {
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no register leaf of the tree for $port_name"
  }
  set buffer [insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [get_ports $port_name] \
    -buffer_name ${port_name}_buffer -net_name ${port_name}_out]
  set buffer_inst [[[$bterm getNet] getFirstOutput] getInst]
  set input [$buffer_inst findITerm A]
  $input disconnect
  $input connect $best
  lassign [[$best getFirstOutput] getAvgXY] found x y
  $buffer_inst setLocation [expr {($x + $port_x) / 2}] [expr {($y + $port_y) / 2}]
  puts "$port_name buffered by [$buffer_inst getName] from [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from the port"
}
if {[llength $clock_outputs]} {
  detailed_placement
  estimate_parasitics -placement
  foreach port_name $clock_outputs {
    with_output_to_variable text {report_arrival -scene ss -digits 3 [get_ports $port_name]}
    puts "$port_name arrival at SS: [string trim $text], mean register arrival [format %.1f $mean_arrival] ps"
  }
}
foreach gate_cell [get_cells -hierarchical * -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  set name [get_name $gate_cell]
  set gate [$block findInst $name]
  set slack [get_property [get_pins $name/ENA] slack_max]
  while {$slack < 0} {
    if {[latest_register $gate] - $mean_arrival > $gate_skew_most} {
      puts "clock gate $name: enable slack [format %.1f $slack] ps, registers already late"
      break
    }
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name gate_skew -net_name gate_skew]
    estimate_parasitics -placement
    set latest [latest_register $gate]
    if {$latest - $mean_arrival > $gate_skew_most} {
      # Too far: the buffer goes again.
      if {[catch {get_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      if {$buffer_name eq ""} {
        error "no name for the skew buffer of $name"
      }
      remove_buffers [get_cells $buffer_name]
      estimate_parasitics -placement
      puts "clock gate $name: enable slack [format %.1f $slack] ps, a buffer would put its registers [format %.1f [expr {$latest - $mean_arrival}]] ps after the mean"
      break
    }
    set slack [get_property [get_pins $name/ENA] slack_max]
    puts "clock gate $name: registers now [format %.1f [expr {$latest - $mean_arrival}]] ps after the mean, enable slack [format %.1f $slack] ps"
  }
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching input port and its
# logic. The first repair leaves some inputs straight on a flop or a gate,
# so each such port gets a buffer, kept from later repairs.
set port_buffer BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in $static_inputs} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer]
    if {[catch {get_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set_dont_touch [get_cells $buffer_name]
    puts "input [$bterm getName]: buffer $buffer_name"
  }
}

detailed_placement
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# CLOCK BUFFERS BESIDE THE STRAPS
# A clock buffer switches on every edge and draws more current than any
# other cell, and a rail takes it only from the M5 straps on either side.
# Each large clock buffer is moved along its row to within
# clock_strap_distance of the nearest VDD strap, and the legalizer then
# makes room for it.
if {[info exists clock_strap_distance]} {
  set strap_x {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
        continue
      }
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set strap_x [lsort -integer -unique $strap_x]
  if {[llength $strap_x] == 0} {
    error "no VDD strap on M5 for the clock buffers"
  }
  set reach [expr {round($clock_strap_distance * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_strap_cells} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [lindex $strap_x 0]
    foreach x $strap_x {
      if {abs($x - $center) < abs($nearest - $center)} {
        set nearest $x
      }
    }
    set offset [expr {$center - $nearest}]
    if {abs($offset) <= $reach} {
      continue
    }
    set shift [expr {$offset > 0 ? $reach - $offset : -$reach - $offset}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
  }
  puts "clock buffers moved beside a VDD strap: $moved"
}
detailed_placement
optimize_mirroring
check_placement

# REPORTS
setup_tree_timing
estimate_parasitics -placement
write_timing_reports cts
write_summary cts
save_checkpoint 5_cts
