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

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set sram_keepout [expr {[llength $srams] * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]

# CORE
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $make_tracks

set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# SRAMS
# The staging pair stands on the south edge, back to back, next to the band
# of port registers at the south-east corner: u_stage0 faces that band,
# u_stage1 faces the unpack logic. u_result stands on the east edge just
# above the band and faces the compaction crossbar, near the out_ pins.
proc find_sram {pattern} {
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no SRAM matches $pattern"
}

set stage0 [find_sram *u_stage0*]
set stage1 [find_sram *u_stage1*]
set result [find_sram *u_result*]

set stage0_x [expr {$core_right - $pin_band_width - $sram_width}]
set stage1_x [expr {$stage0_x - 2 * $sram_halo - $sram_width}]
place_macro -macro_name $stage0 -location [list $stage0_x $core_bottom] -orientation MY
place_macro -macro_name $stage1 -location [list $stage1_x $core_bottom] -orientation R0
set result_y [snap [expr {$core_bottom + $result_lift}] $row_height]
place_macro -macro_name $result -location [list [expr {$core_right - $sram_width}] $result_y] -orientation R0

foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# One pin plan for every instance: all pins on the south edge at its spine
# end, below the band of port registers, grouped by interface from the
# west, row_ next to the staging pair and out_ at the spine corner. The
# lower pair's pins then face the top's logic below it and the upper pair's
# face the channel between the pairs, so no pin needs the spine itself.
proc index_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc by_bus_order {a b} {
  set base_a [regsub {\[[0-9]+\]$} $a ""]
  set base_b [regsub {\[[0-9]+\]$} $b ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[index_of $a] - [index_of $b]}]
}

set placed_pins {}
set pin_order {}
foreach group $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $placed_pins $name] >= 0} {
      continue
    }
    foreach pattern $group {
      if {[string match $pattern $name]} {
        lappend members $name
        lappend placed_pins $name
        break
      }
    }
  }
  lappend pin_order [lsort -command by_bus_order $members]
}

set supply_pins {VDD VSS}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed_pins $name] < 0 && [lsearch -exact $supply_pins $name] < 0} {
    error "port $name is in no pin group"
  }
}

# Pins stand on every other M5 track. They keep off the tracks of the M5
# supply straps, which would block their way into the core.
proc on_track {layer position} {
  lassign [dict get $::track_grid $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc clear_of_straps {layer position} {
  if {$layer ne "M5"} {
    return $position
  }
  lassign [dict get $::track_grid $layer] offset pitch
  set strap_offset [dict get $::m5_strap -offset]
  set strap_pitch [dict get $::m5_strap -pitch]
  set strap_span [expr {2 * [dict get $::m5_strap -width] + [dict get $::m5_strap -spacing]}]
  while {1} {
    set phase [expr {fmod($position - $::core_margin - $strap_offset, $strap_pitch)}]
    if {$phase < -0.1 || $phase > $strap_span + 0.1} {
      return $position
    }
    set position [expr {$position + $pitch}]
  }
}

set pin_count [llength $placed_pins]
set group_gap 0.5
set pin_from [expr {$core_right - $pin_band_width + $sram_halo + 1.0}]
set pin_to [expr {$core_right - 1.0}]
set pin_step [expr {($pin_to - $pin_from - $group_gap * ([llength $pin_order] - 1)) / $pin_count}]
set pin_x $pin_from
set index 0
set last_on [dict create M5 -1.0]
foreach group $pin_order {
  foreach name $group {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set pitch [lindex [dict get $track_grid $layer] 1]
    set x [on_track $layer [expr {max($pin_x, [dict get $last_on $layer] + 2 * $pitch)}]]
    set x [clear_of_straps $layer $x]
    dict set last_on $layer $x
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_step}]
    incr index
  }
  set pin_x [expr {$pin_x + $group_gap}]
}
set pins_end [dict get $last_on M5]
if {$pins_end > $core_right} {
  error "pins reach [format %.1f $pins_end] um, beyond the core ([format %.1f $core_right] um)"
}

# SCAN FLOPS
source flow/scripts/scan_swap.tcl

# REPORT
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$std_area / ($core_width * $core_height - $sram_keepout)}]
set summary [open $report_dir/floorplan.txt w]
puts $summary "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $summary "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $summary "standard_cell_area_um2 [format %.1f $std_area]"
puts $summary "sram_keepout_um2 [format %.1f $sram_keepout]"
puts $summary "utilization [format %.4f $utilization]"
puts $summary "pins_from_um [format %.2f $pin_from]"
puts $summary "pins_end_um [format %.2f $pins_end]"
close $summary

save_checkpoint 2_floorplan
