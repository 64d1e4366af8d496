source flow/scripts/load.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
setup_timing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# DIE
# Two mirrored pairs of partitions on a spine stand over the band that
# holds the PHY, the top's logic and the notch.
set part [$db findMaster $part_master]
set part_width [microns [$part getWidth]]
set part_height [microns [$part getHeight]]

lassign $die_size die_width die_height
lassign $notch_corner notch_x notch_y
set pairs_top [expr {$notch_y + $result_band + 2 * $part_height + $pair_gap}]
if {$pairs_top > $die_height - $core_margin || 2 * $part_width + $spine_width > $die_width - 2 * $core_margin} {
  error "partitions of [format %.2f $part_width] x [format %.2f $part_height] um do not fit the frozen die"
}

set die [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set margin $core_margin
set core [list $margin $margin \
  [expr {$notch_x - $margin}] $margin \
  [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_width - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $make_tracks

# The partitions' pins stand on M5 tracks. The west column's x falls on the
# M5 pitch. A mirrored pin lands at east_x + width - x, which is on a track
# only where west_x + east_x + width is twice the track offset, modulo the
# pitch. The east column takes the largest such x that keeps the spine
# within its width.
lassign [dict get $track_grid M5] part_pin_offset part_pin_pitch
set west_x [expr {ceil($edge_margin / $part_pin_pitch - 1e-6) * $part_pin_pitch}]
set east_phase [expr {fmod(2 * $part_pin_offset - $west_x - $part_width + 100 * $part_pin_pitch, $part_pin_pitch)}]
set east_x [expr {floor(($west_x + $part_width + $spine_width - $east_phase) / $part_pin_pitch + 1e-6) * $part_pin_pitch + $east_phase}]
set spine_x [expr {$west_x + $part_width}]
set spine_end $east_x
set lower_y [expr {$notch_y + $result_band}]
set upper_y [expr {$lower_y + $part_height + $pair_gap}]

# PHY
# On the bottom edge, its east side one gap from the notch.
set phy [instances_of $phy_master]
set phy_width [microns [[$db findMaster $phy_master] getWidth]]
set phy_height [microns [[$db findMaster $phy_master] getHeight]]
# The PHY's pins sit on every fourth M5 track, so its origin snaps to that pitch.
set phy_pin_pitch 0.192
set phy_x [expr {floor(($notch_x - $phy_notch_gap - $phy_width) / $phy_pin_pitch) * $phy_pin_pitch}]
place_macro -macro_name $phy -location [list $phy_x $margin] -orientation R0
[$block findInst $phy] setPlacementStatus FIRM

# Rows are cut around each kind of macro as it is placed, so every kind
# keeps its own keep-out: the PHY's halo first, then the SRAMs', then a
# row's width round the partitions.
cut_rows -halo_width_x $phy_halo -halo_width_y $phy_halo

# RESULT BUFFERS
# West of the spine's foot, pins facing east towards the merge logic:
# u_rbuf1 next to the spine, u_rbuf0 behind it across a pin channel.
set rbufs {}
foreach name [instances_of $sram_master] {
  if {[string match *u_rbuf* $name]} {
    lappend rbufs $name
  }
}
if {[llength $rbufs] != 2} {
  error "expected two result buffers, found [llength $rbufs]"
}
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set rbuf_y [expr {$lower_y - $rbuf_drop - $sram_height}]
set rbuf1_x [expr {$spine_x - $sram_halo - $sram_width}]
set rbuf0_x [expr {$rbuf1_x - $rbuf_channel - $sram_width}]
place_macro -macro_name [lindex $rbufs 0] -location [list $rbuf0_x $rbuf_y] -orientation MY
place_macro -macro_name [lindex $rbufs 1] -location [list $rbuf1_x $rbuf_y] -orientation MY
if {$rbuf_y < $margin + $phy_height + $phy_halo} {
  error "the result buffers reach into the PHY's halo"
}
foreach name $rbufs {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PARTITIONS
# u_part0 (R0) and u_part1 (MY) form the lower pair, u_part2 and u_part3
# the upper one, mirrored about the spine so that all pins face it.
set parts [instances_of $part_master]
if {[llength $parts] != 4} {
  error "expected four partitions, found [llength $parts]"
}
set part_places [list \
  [list $west_x $lower_y R0] \
  [list $east_x $lower_y MY] \
  [list $west_x $upper_y R0] \
  [list $east_x $upper_y MY]]
foreach name $parts place $part_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach name $parts {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Over the partitions only M7 runs free, and it is vertical, so top logic
# beside the partitions could reach its pins only by crossing them. Above
# the band the top's cells stand only in the channel between the pairs,
# which faces the upper pair's pins, and the spine is left to the wires
# between that channel and the band.
set channel_y0 [expr {$lower_y + $part_height + $row_halo}]
set channel_y1 [expr {$upper_y - $row_halo}]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {$y0 < $lower_y - $row_halo} {
    continue
  }
  if {$y0 >= $channel_y0 - 0.01 && $y1 <= $channel_y1 + 0.01} {
    continue
  }
  odb::dbRow_destroy $row
  incr removed_rows
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# PORTS
# Each group of ports spreads evenly along its edge, on the tracks of its
# layers. The west ports stay beside the band, below the partitions.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $::placed_ports $name] < 0} {
        lappend group $name
        lappend ::placed_ports $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc on_track {layer position} {
  lassign [dict get $::track_grid $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

set edges [dict create \
  west        [list vertical 0.0 [expr {$margin + 4}] [expr {$lower_y - 4}]] \
  notch_west  [list vertical $notch_x [expr {$margin + $phy_height + $phy_halo + 1}] [expr {$notch_y - 4}]] \
  notch_north [list horizontal $notch_y [expr {$notch_x + 4}] [expr {$die_width - 4}]]]

set placed_ports {}
set port_summary {}
foreach {edge layers patterns} $port_plan {
  lassign [dict get $edges $edge] direction edge_at from to
  set names [ports_matching $patterns]
  set count [llength $names]
  if {$count == 0} {
    continue
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
    set width [microns [[[$db getTech] findLayer $layer] getWidth]]
    set length [expr {max(0.1, 0.0022 / $width)}]
    if {$direction eq "vertical"} {
      set x [expr {$edge_at == 0.0 ? $length / 2 : $edge_at - $notch_pin_gap - $length / 2}]
      place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size [list $length $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$edge_at + $notch_pin_gap + $length / 2}]] -pin_size [list $width $length]
    }
    incr index
  }
  lappend port_summary "$edge $count ports [format %.3f $step] um apart"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed_ports $name] < 0 && [lsearch -exact {VDD VSS} $name] < 0} {
    error "port $name is in no port group"
  }
}

# SCAN FLOPS
source flow/scripts/scan_swap.tcl

# REPORT
set summary [open $report_dir/floorplan.txt w]
puts $summary "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $summary "notch_um [format %.3f [expr {$die_width - $notch_x}]] [format %.3f $notch_y]"
puts $summary "partition_um [format %.3f $part_width] [format %.3f $part_height]"
puts $summary "spine_x_um [format %.3f $spine_x] [format %.3f $spine_end]"
puts $summary "pairs_y_um [format %.3f $lower_y] [format %.3f $upper_y]"
puts $summary "phy_x_um [format %.3f $phy_x]"
foreach line $port_summary {
  puts $summary $line
}
close $summary

save_checkpoint 2_floorplan
