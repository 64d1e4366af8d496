set dbu [$block getDbUnitsPerMicron]
set trunk_buffers {}
set trunk_nets {}

proc microns_of {value} {
  return [expr {double($value) / $::dbu}]
}

# A buffer of the trunk cell after the driver of net, or before the given
# load pins, at x y in um. It returns the net that the buffer drives.
proc trunk_buffer {net name x y {loads {}}} {
  if {[llength $loads]} {
    set inst [insert_buffer -buffer_cell $::clock_trunk_cell -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  } else {
    set inst [insert_buffer -buffer_cell $::clock_trunk_cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  }
  if {[catch {get_name $inst} inst_name]} {
    set inst_name [$inst getName]
  }
  set buffer [$::block findInst $inst_name]
  if {$buffer eq "NULL"} {
    error "no trunk buffer $inst_name"
  }
  lappend ::trunk_buffers $inst_name
  set output [[$buffer findITerm Y] getNet]
  lappend ::trunk_nets [$output getName]
  assign_ndr -ndr clock_trunk -net [$output getName]
  return $output
}

# PAIRS IN STEP
# The upper pair's clk pins lie 158 um further up the spine. Once the tree
# is built, the lower pair's buffer takes the size, from the trunk cell
# down, whose arrival at its pins comes nearest the upper pair's.
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
    error "no clk_core arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc balance_pairs {} {
  set lower_net [$::block findNet $::trunk_lower_net]
  set upper_net [$::block findNet $::trunk_upper_net]
  set lower_pin [get_full_name [lindex [get_pins -of_objects [get_nets [$lower_net getName]] -filter "direction == input"] 0]]
  set upper_pin [get_full_name [lindex [get_pins -of_objects [get_nets [$upper_net getName]] -filter "direction == input"] 0]]
  set lower_buffer [[$lower_net getFirstOutput] getInst]
  set best ""
  set best_gap 1e9
  $lower_buffer setDoNotTouch 0
  foreach cell $::clock_trunk_lower_cells {
    $lower_buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set gap [expr {[pin_arrival $upper_pin] - [pin_arrival $lower_pin]}]
    puts "clock trunk: lower pair on $cell, upper pair [format %.1f $gap] ps later"
    if {abs($gap) < abs($best_gap)} {
      set best $cell
      set best_gap $gap
    }
  }
  $lower_buffer swapMaster [[ord::get_db] findMaster $best]
  $lower_buffer setDoNotTouch 1
  estimate_parasitics -placement
  puts "clock trunk: lower pair's buffer $best, upper pair [format %.1f $best_gap] ps later"
}

create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing

# TOP
# The core clock mux stands at the PHY's clk_core pin. A trunk from its
# output runs up the spine: a buffer at the band's top feeds the lower
# pair's clk pins through one buffer and the upper pair's through another
# in the channel between the pairs, so both pairs see the same cells and
# differ only by the wire up the spine. The rest of the tree hangs on the
# mux's output, where the builder balances it against the partitions'
# insertion from their views.
if {$design eq "sfe_top"} {
  set phy_pin [[$block findInst u_phy] findITerm clk_core]
  set phy_net [$phy_pin getNet]
  set mux ""
  foreach iterm [$phy_net getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "nothing loads the PHY's clk_core pin"
  }
  lassign [$phy_pin getAvgXY] found x y
  set phy_box [[$block findInst u_phy] getBBox]
  set mux_x [expr {[microns_of $x] - [microns_of [[$mux getMaster] getWidth]] / 2}]
  set mux_y [expr {[microns_of [$phy_box yMax]] + $phy_halo + 0.3}]
  $mux setLocation [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}]
  $mux setPlacementStatus PLACED
  detailed_placement
  set root [[$mux findITerm Y] getNet]
  set trunk_root [$root getName]
  puts "clock trunk: core clock mux [$mux getName] moved to [format %.1f $mux_x], [format %.1f $mux_y] um, driving [$root getName]"

  # SCAN CLOCK LEG
  # In shift, scan_clk comes to the mux from the die's west edge, some 300
  # um away, where the builder does not go. Trunk buffers are put in from
  # the mux back to the port, one every clock_trunk_step.
  set scan_net [[$block findBTerm scan_clk] getNet]
  set loads {}
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $scan_net} {
      lappend loads [$mux getName]/[[$iterm getMTerm] getName]
    }
  }
  set box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set port_x [microns_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [microns_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  set leg [expr {abs($mux_x - $port_x) + abs($mux_y - $port_y)}]
  set steps [expr {int(ceil($leg / $clock_trunk_step))}]
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$mux_x + ($port_x - $mux_x) * $step / $steps}]
    set y [expr {$mux_y + ($port_y - $mux_y) * $step / $steps + 1.0}]
    set leg_net [trunk_buffer $scan_net scan_clock_leg_$step $x $y $loads]
    set leg_buffer [[$leg_net getFirstOutput] getInst]
    set loads [list [$leg_buffer getName]/A]
  }
  puts "clock trunk: $steps buffers on scan_clk's [format %.0f $leg] um to the mux"

  # Partitions' clk pins by pair, and the spine's centre line
  set pairs {lower {} upper {}}
  set pair_y {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $part_master} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set key [expr {[string match {*part[01]} [$inst getName]] ? "lower" : "upper"}]
    dict lappend pairs $key $iterm
    dict set pair_y $key [microns_of $py]
  }
  if {[llength [dict get $pairs lower]] != 2 || [llength [dict get $pairs upper]] != 2} {
    error "expected two clk pins in each pair"
  }
  set spine_centre 0.0
  foreach iterm [concat [dict get $pairs lower] [dict get $pairs upper]] {
    lassign [$iterm getAvgXY] found px py
    set spine_centre [expr {$spine_centre + [microns_of $px] / 4}]
  }

  # Trunk buffers, from the mux to the top of the band and into the channel
  set band_top [expr {[dict get $pair_y lower] - $row_halo - 1.0}]
  set channel_y [expr {[dict get $pair_y upper] - $row_halo - 1.0}]
  set leg_buffers [llength $trunk_buffers]
  set net [trunk_buffer $root clock_trunk_root [expr {$mux_x + 1.0}] [expr {$mux_y + 1.0}] [concat [dict get $pairs lower] [dict get $pairs upper]]]
  set steps [expr {max(1, int(ceil(($band_top - $mux_y) / $clock_trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$mux_y + ($band_top - $mux_y) * $step / $steps}]
    set x [expr {$mux_x + ($spine_centre - $mux_x) * $step / $steps}]
    set net [trunk_buffer $net clock_trunk_$step $x $y]
  }
  set split $net
  set lower_net [trunk_buffer $split clock_trunk_lower $spine_centre $band_top [dict get $pairs lower]]
  set upper_net [trunk_buffer $split clock_trunk_upper $spine_centre $channel_y [dict get $pairs upper]]
  set trunk_lower_net [$lower_net getName]
  set trunk_upper_net [$upper_net getName]

  set_dont_touch [get_cells $trunk_buffers]
  if {[info exists ::env(NET_LAYER_HOOK)]} {
    source $::env(NET_LAYER_HOOK)
  }

  # The builder leaves the trunk's nets alone, and the net from the PHY's
  # pin to the mux beside it, which it would otherwise buffer.
  set_cts_config -skip_nets [concat [list [$phy_net getName]] $trunk_nets]
  puts "clock trunk: [expr {[llength $trunk_buffers] - $leg_buffers}] buffers from [$root getName] to the pairs' clk pins"
}
