source flow/scripts/load.tcl

set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# NETLISTS AND PARASITICS
# One extraction serves every corner, since the kit's rules hold one model.
if {$step eq "netlist"} {
  read_checkpoint 6_final
  write_verilog $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/$design.spef
  exit
}

# CONSTRAINTS BY MODE
# Read as sign-off reads them: on the extracted wires, behind the tree and
# with the port drivers. SS and FF are loaded together, so that each port
# budget's reference pin is the register nearest the mean at both corners.
if {$step eq "sdc"} {
  source flow/scripts/corners.tcl
  read_checkpoint_corners 6_final
  set ::clock_tree_built 1
  source $rc_script
  read_spef $out_dir/$design.spef
  set mode $::env(MODE)
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC)
  write_sdc $out_dir/${design}_$mode.sdc

  # The writer names the SS library on every set_driving_cell, which a
  # session at another corner cannot find, so the name is dropped. It
  # states no units either: its figures are in the constraints' ps and fF,
  # and set_units says so, so that a reader in other units is warned.
  set sdc_file [open $out_dir/${design}_$mode.sdc]
  set sdc [read $sdc_file]
  close $sdc_file
  regsub -all -line {^(set_driving_cell) -library \S+} $sdc {\1} sdc
  if {![regsub -line {^current_design .*$} $sdc "&\nset_units -time ps -capacitance fF" sdc]} {
    error "no current_design line in the written constraints"
  }
  set sdc_file [open $out_dir/${design}_$mode.sdc w]
  puts -nonewline $sdc_file $sdc
  close $sdc_file
  exit
}

# TIMING VIEWS
# One corner a session, on the extracted wires, without the port drivers
read_checkpoint 6_final
set ::port_drivers 0
set ::clock_tree_built 1
setup_timing
read_spef $out_dir/$design.spef
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner ne "ss"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# OUTLINE AND PIN ACCESS
# The abstract blocks every layer over the bounding box. The blockages are
# cut to the die's own outline, so that the notch stays free for the
# memory controller. On each pin layer they are pulled back from the edge
# along every edge's pin band, as in the partition's abstract, so that a
# wire from outside can reach each pin.
proc subtract_box {rects cut} {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
      lappend kept $rect
      continue
    }
    if {$cut_y0 > $y0} {
      lappend kept [list $x0 $y0 $x1 $cut_y0]
    }
    if {$cut_y1 < $y1} {
      lappend kept [list $x0 $cut_y1 $x1 $y1]
    }
    set band_y0 [expr {max($y0, $cut_y0)}]
    set band_y1 [expr {min($y1, $cut_y1)}]
    if {$cut_x0 > $x0} {
      lappend kept [list $x0 $band_y0 $cut_x0 $band_y1]
    }
    if {$cut_x1 < $x1} {
      lappend kept [list $cut_x1 $band_y0 $x1 $band_y1]
    }
  }
  return $kept
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [$block getDieAreaPolygon]
set corners [$outline getPoints]
set corner_count [llength $corners]

# Rectangles of the die, one slab between each pair of vertex heights
set heights [lsort -unique -integer [lmap point $corners {lindex $point 1}]]
set die_rects {}
foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
  set sides {}
  for {set i 0} {$i < $corner_count} {incr i} {
    lassign [lindex $corners $i] xa ya
    lassign [lindex $corners [expr {($i + 1) % $corner_count}]] xb yb
    if {$xa == $xb && min($ya, $yb) <= $y0 && max($ya, $yb) >= $y1} {
      lappend sides $xa
    }
  }
  foreach {x0 x1} [lsort -integer $sides] {
    lappend die_rects [list $x0 $y0 $x1 $y1]
  }
}

# Pin bands by die edge and layer. The ports on the notch edges stand
# 0.2 um inside the die, so a pin belongs to an edge within 0.3 um of it,
# and its band's cut reaches 0.2 um past the deepest pin.
set reach [expr {round(0.3 * $dbu)}]
set clearance [expr {round(0.2 * $dbu)}]
set band_margin [expr {round(0.5 * $dbu)}]
set bands {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      for {set i 0} {$i < $corner_count} {incr i} {
        lassign [lindex $corners $i] xa ya
        lassign [lindex $corners [expr {($i + 1) % $corner_count}]] xb yb
        if {$xa == $xb && [$box yMin] >= min($ya, $yb) && [$box yMax] <= max($ya, $yb)} {
          set near [$box xMin]
          set far [$box xMax]
          set low [$box yMin]
          set high [$box yMax]
        } elseif {$ya == $yb && [$box xMin] >= min($xa, $xb) && [$box xMax] <= max($xa, $xb)} {
          set near [$box yMin]
          set far [$box yMax]
          set low [$box xMin]
          set high [$box xMax]
        } else {
          continue
        }
        set position [expr {$xa == $xb ? $xa : $ya}]
        if {abs($far - $position) < abs($near - $position)} {
          lassign [list $far $near] near far
        }
        if {abs($near - $position) > $reach} {
          continue
        }
        set inward [expr {$far > $position ? 1 : -1}]
        set depth [expr {abs($far - $position) + $clearance}]
        set side [list $i $layer $position $inward]
        if {[dict exists $bands $side]} {
          lassign [dict get $bands $side] band_low band_high band_depth
          set low [expr {min($low, $band_low)}]
          set high [expr {max($high, $band_high)}]
          set depth [expr {max($depth, $band_depth)}]
        }
        dict set bands $side [list $low $high $depth]
        break
      }
    }
  }
}

set layer_rects {}
dict for {side span} $bands {
  lassign $side edge layer position inward
  lassign $span low high depth
  set inner [expr {$position + $inward * $depth}]
  set from [expr {min($position, $inner)}]
  set to [expr {max($position, $inner)}]
  lassign [lindex $corners $edge] xa
  lassign [lindex $corners [expr {($edge + 1) % $corner_count}]] xb
  if {$xa == $xb} {
    set cut [list $from [expr {$low - $band_margin}] $to [expr {$high + $band_margin}]]
  } else {
    set cut [list [expr {$low - $band_margin}] $from [expr {$high + $band_margin}] $to]
  }
  if {![dict exists $layer_rects $layer]} {
    dict set layer_rects $layer $die_rects
  }
  dict set layer_rects $layer [subtract_box [dict get $layer_rects $layer] $cut]
}

set lef_file [open $out_dir/$design.lef]
set lef [read $lef_file]
close $lef_file
set die [$block getDieArea]
set whole_rect [format "     RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstruction_start [string first "\n  OBS\n" $lef]
if {$obstruction_start < 0} {
  error "no obstructions in the abstract"
}
set head [string range $lef 0 $obstruction_start]
set obstructions [string range $lef $obstruction_start+1 end]
set cut_layers {}
foreach {whole layer} [regexp -all -inline -line {^    LAYER (\S+) ;$} $obstructions] {
  set rects [expr {[dict exists $layer_rects $layer] ? [dict get $layer_rects $layer] : $die_rects}]
  set lines {}
  foreach rect $rects {
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
  }
  set layer_whole "$whole\n$whole_rect"
  if {[string first $layer_whole $obstructions] < 0} {
    error "no whole-outline blockage on $layer in the abstract"
  }
  set obstructions [string map [list $layer_whole "$whole\n[join $lines \n]"] $obstructions]
  lappend cut_layers $layer
}
puts "abstract: blockages on [llength $cut_layers] layers cut to [llength $die_rects] die rectangles"
dict for {side span} $bands {
  lassign $span low high depth
  puts [format "abstract: pins on %s along die edge %d from %.3f to %.3f um, cut %.3f um deep" \
    [lindex $side 1] [lindex $side 0] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$depth / double($dbu)}]]
}
set lef_file [open $out_dir/$design.lef w]
puts -nonewline $lef_file "$head$obstructions"
close $lef_file
