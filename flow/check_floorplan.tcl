source flow/config/asap7.tcl
source flow/config/$::env(DESIGN).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set max_chain 1000
set part_master_name [expr {[info exists part_master] ? $part_master : ""}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc near {a b {tolerance 0.05}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check 0 "exactly one instance matches $pattern ([llength $found] do)"
    return ""
  }
  return [lindex $found 0]
}

# Side of the placed macro on which a west-edge pin row ends up
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX {return west}
    MY - R180 {return east}
    default {return other}
  }
}

# No standard cell may stand within halo of the macro.
proc check_keep_out {inst halo} {
  lassign [box_of $inst] x0 y0 x1 y1
  set intruders 0
  foreach other [$::block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [box_of $other] a0 b0 a1 b1
    if {$a1 > $x0 - $halo + 0.001 && $a0 < $x1 + $halo - 0.001 && $b1 > $y0 - $halo + 0.001 && $b0 < $y1 + $halo - 0.001} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "no cell within $halo um of [$inst getName] ($intruders found)"
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return {}
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core [$block getCoreArea]

# FROZEN OUTLINE
lassign $die_size frozen_width frozen_height
check [expr {[near $die_x0 0 0.001] && [near $die_y0 0 0.001] && [near $die_x1 $frozen_width 0.001] && [near $die_y1 $frozen_height 0.001]}] \
  "die [format %.3f [expr {$die_x1 - $die_x0}]] x [format %.3f [expr {$die_y1 - $die_y0}]] um is the frozen $frozen_width x $frozen_height"

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every instance is placed ($unplaced are not)"

# ROUTING LAYERS
set top_signal_layer [lindex [split $signal_layers -] 1]
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    check [expr {[pin_layer $bterm] eq $pdn_pin_layer}] "supply pin [$bterm getName] on $pdn_pin_layer ([pin_layer $bterm])"
    continue
  }
  set layer [[ord::get_db] getTech]
  if {[[$layer findLayer [pin_layer $bterm]] getRoutingLevel] > $top_level} {
    incr high_pins
  }
}
check [expr {$high_pins == 0}] "signal pins at or below $top_signal_layer ($high_pins above)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_wires == 0}] "signal wires at or below $top_signal_layer ($high_wires above)"

# UTILIZATION
# Standard cells and taps over the core less the SRAMs and their halos
if {$design eq "sfe_part"} {
  set cell_area 0.0
  set keep_out 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
      set keep_out [expr {$keep_out + ($width + 2 * $sram_halo) * ($height + 2 * $sram_halo)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  set utilization [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keep_out)}]
  check [expr {$utilization >= 0.55 && $utilization <= 0.60}] \
    "utilization [format %.3f $utilization] within 0.55 to 0.60 (outline sized at $target_utilization)"
}

# PARTITION FLOORPLAN
if {$design eq "sfe_part"} {
  set row_pins {}
  set out_pins {}
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1
    set name [$bterm getName]
    if {![near $y0 $die_y0] || $x0 < $core_x1 - $pin_band_width || $x1 > $core_x1} {
      incr misplaced
      puts "      pin $name is off the south edge's pin band"
    }
    if {[string match row_* $name]} {
      lappend row_pins [expr {($x0 + $x1) / 2}]
    }
    if {[string match out_* $name]} {
      lappend out_pins [expr {($x0 + $x1) / 2}]
    }
  }
  check [expr {$misplaced == 0}] "pins on the south edge within [format %.1f $pin_band_width] um of the spine edge ($misplaced misplaced)"

  foreach pattern {*u_stage0* *u_stage1* *u_result*} {
    set sram [find_one $pattern]
    if {$sram eq ""} {
      continue
    }
    lassign [box_of $sram] x0 y0 x1 y1
    set on_edges {}
    foreach {edge value limit} [list west $x0 $core_x0 east $x1 $core_x1 south $y0 $core_y0 north $y1 $core_y1] {
      if {[near $value $limit 0.5]} {
        lappend on_edges $edge
      }
    }
    set side [pin_side $sram]
    check [expr {[llength $on_edges] > 0 && [lsearch $on_edges $side] < 0}] \
      "[$sram getName] on a core edge ($on_edges) with pins facing the logic ($side)"
    check_keep_out $sram $sram_halo
    dict set sram_box $pattern [list $x0 $y0 $x1 $y1]
  }
  # Distance from the middle of a pin group to the nearest point of an SRAM
  proc distance_to_pins {box pins} {
    set mean [expr {([tcl::mathop::+ {*}$pins]) / [llength $pins]}]
    lassign $box x0 y0 x1 y1
    set dx [expr {$mean < $x0 ? $x0 - $mean : ($mean > $x1 ? $mean - $x1 : 0.0)}]
    set dy [expr {max(0.0, $y0 - $::die_y0)}]
    return [expr {hypot($dx, $dy)}]
  }
  set stage_row [expr {min([distance_to_pins [dict get $sram_box *u_stage0*] $row_pins], [distance_to_pins [dict get $sram_box *u_stage1*] $row_pins])}]
  set stage_out [expr {min([distance_to_pins [dict get $sram_box *u_stage0*] $out_pins], [distance_to_pins [dict get $sram_box *u_stage1*] $out_pins])}]
  set result_row [distance_to_pins [dict get $sram_box *u_result*] $row_pins]
  set result_out [distance_to_pins [dict get $sram_box *u_result*] $out_pins]
  check [expr {$stage_row < $result_row}] \
    "staging pair nearer the row_ pins than u_result ([format %.1f $stage_row] against [format %.1f $result_row] um)"
  check [expr {$result_out < $stage_out}] \
    "u_result nearer the out_ pins than the staging pair ([format %.1f $result_out] against [format %.1f $stage_out] um)"
}

# TOP FLOORPLAN
if {$design eq "sfe_top"} {
  set polygon [$block getDieAreaPolygon]
  set corners [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [microns [$point getX]] [microns [$point getY]]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  check [expr {[llength $points] == 6}] "die is an L of six corners"
  set notch_x $die_x1
  set notch_y $die_y1
  foreach point $points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1} {
      set notch_x $x
    }
    if {$y > $die_y0 && $y < $die_y1} {
      set notch_y $y
    }
  }
  lassign $notch_corner frozen_notch_x frozen_notch_y
  check [expr {[near $notch_x $frozen_notch_x 0.001] && [near $notch_y $frozen_notch_y 0.001]}] \
    "notch corner at [format %.3f $notch_x], [format %.3f $notch_y] um is the frozen $frozen_notch_x, $frozen_notch_y"
  check [near [expr {($die_x1 - $notch_x) / ($die_x1 - $die_x0)}] $notch_width_share 0.01] "notch 40% of the width"
  check [near [expr {($notch_y - $die_y0) / ($die_y1 - $die_y0)}] $notch_height_share 0.01] "notch 35% of the height"

  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      lappend parts $inst
    }
  }
  set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
  check [expr {[llength $parts] == 4}] "four partitions"
  foreach inst $parts orientation {R0 MY R0 MY} {
    check [expr {[$inst getOrient] eq $orientation}] "[$inst getName] placed $orientation ([$inst getOrient])"
  }
  if {[llength $parts] == 4} {
    lassign [box_of [lindex $parts 0]] a0 b0 a1 b1
    lassign [box_of [lindex $parts 1]] c0 d0 c1 d1
    lassign [box_of [lindex $parts 2]] e0 f0 e1 f1
    set spine [expr {$c0 - $a1}]
    set pair_gap [expr {$f0 - $b1}]
    check [expr {$spine <= 10.01}] "spine channel [format %.2f $spine] um, at most 10"
    check [expr {$pair_gap <= 10.01}] "channel between pairs [format %.2f $pair_gap] um, at most 10"
    check [expr {$b0 > $notch_y}] "lower pair above the notch"
  }

  # Every partition pin, mirrored or not, on one of the top's M5 tracks
  lassign [dict get $track_grid M5] offset pitch
  set off_track 0
  set pins 0
  foreach inst $parts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set steps [expr {($center - $offset) / $pitch}]
      if {abs($steps - round($steps)) > 0.01} {
        incr off_track
      }
      incr pins
    }
  }
  check [expr {$pins > 0 && $off_track == 0}] "partition pins on the M5 tracks ($off_track of $pins off)"

  set phy ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $phy_master} {
      set phy $inst
    }
  }
  if {$phy ne ""} {
    lassign [box_of $phy] x0 y0 x1 y1
    check [expr {[$phy getOrient] eq "R0"}] "u_phy placed R0"
    check [near $y0 $core_y0 0.5] "u_phy on the bottom edge"
    check [near [expr {$notch_x - $x1}] $phy_notch_gap 0.2] "u_phy east side $phy_notch_gap um from the notch"
    check_keep_out $phy $phy_halo

    # PLL corner free of M8 and M9 supply straps
    set corner_shapes 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            continue
          }
          set layer [[$shape getTechLayer] getName]
          if {$layer ni {M8 M9}} {
            continue
          }
          if {[microns [$shape xMax]] > $x1 - $pll_corner && [microns [$shape xMin]] < $x1 \
              && [microns [$shape yMax]] > $y1 - $pll_corner && [microns [$shape yMin]] < $y1} {
            incr corner_shapes
          }
        }
      }
    }
    check [expr {$corner_shapes == 0}] "no M8/M9 strap over the PLL corner ($corner_shapes found)"
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match *u_rbuf* [$inst getName]]} {
      lassign [box_of $inst] x0 y0 x1 y1
      check [expr {[pin_side $inst] eq "east" && $x1 < $notch_x}] "[$inst getName] west of the spine, pins facing east"
      check_keep_out $inst $sram_halo
    }
  }

  # Ports on their edges
  set misplaced 0
  foreach {edge layers patterns} $port_plan {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched || [info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      lassign [pin_box $bterm] x0 y0 x1 y1
      switch $edge {
        west {set ok [expr {[near $x0 $die_x0] && $y1 < $notch_y + 30}]}
        notch_west {set ok [expr {[near $x1 [expr {$notch_x - $notch_pin_gap}]] && $y1 <= $notch_y}]}
        notch_north {set ok [expr {[near $y0 [expr {$notch_y + $notch_pin_gap}]] && $x0 >= $notch_x}]}
      }
      if {!$ok} {
        incr misplaced
        puts "      port $name is off the $edge edge"
      }
    }
  }
  check [expr {$misplaced == 0}] "ports on their edges ($misplaced misplaced)"
}

# SCAN CHAINS
# Each chain runs from a scan_in port through SI and QN to the scan_out of
# the same index.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Next element of a chain behind a net, through any buffers and inverters
# that repair put on the way
proc chain_successor {net} {
  foreach iterm [net_loads $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$pin eq "SI" || ($master_name eq $::part_master_name && [string match scan_in* $pin])} {
      return $iterm
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set next [chain_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# The net that a chain's end drives towards its port, through buffers
proc reaches_port {net bterm} {
  if {[$bterm getNet] eq $net} {
    return 1
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $bterm]} {
        return 1
      }
    }
  }
  return 0
}

# A chain through a partition counts the partition's own chain, from its
# stitching report.
set part_lengths [dict create]
if {$part_master_name ne ""} {
  set report_ok [expr {[info exists ::env(PART_CHAINS)] && [file exists $::env(PART_CHAINS)]}]
  check $report_ok "partition chain report [expr {[info exists ::env(PART_CHAINS)] ? $::env(PART_CHAINS) : {(PART_CHAINS unset)}}] read"
  if {$report_ok} {
    set chain_file [open $::env(PART_CHAINS)]
    foreach line [split [read $chain_file] "\n"] {
      if {[regexp {^chain ([0-9]+) clock \S+ flops ([0-9]+)} $line -> index length]} {
        dict set part_lengths $index $length
      }
    }
    close $chain_file
  }
}

set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    check 0 "$name drives a chain"
    continue
  }
  set length 0
  set last ""
  while {1} {
    set next [chain_successor $net]
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      set in_pin [[$next getMTerm] getName]
      set out_pin [string map {scan_in scan_out} $in_pin]
      regexp {\[([0-9]+)\]$} $in_pin -> part_chain
      if {[dict exists $part_lengths $part_chain]} {
        incr length [dict get $part_lengths $part_chain]
      } else {
        check 0 "length of partition chain $part_chain known"
      }
      set net [[$inst findITerm $out_pin] getNet]
      set last ""
    } else {
      dict set on_chain [$inst getName] 1
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set out_name [string map {scan_in scan_out} $name]
  set out_bterm [$block findBTerm $out_name]
  set reaches [expr {$net ne "NULL" && $out_bterm ne "NULL" && [reaches_port $net $out_bterm]}]
  incr chains
  check [expr {$reaches && $length <= $max_chain}] "$name reaches $out_name through $length flops (at most $max_chain)"
  if {$last ne ""} {
    check [expr {![string match $sync_first_stage $last]}] "$name does not end on a synchronizer's first stage"
  }
}

set off_chain 0
set sync_stages_on 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && ![dict exists $on_chain $name]} {
    incr off_chain
  }
  if {[regexp {^(DFF|ASYNC)} $master_name]} {
    lappend plain_flops $name
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern $name] && [dict exists $on_chain $name]} {
      incr sync_stages_on
    }
  }
}
check [expr {$off_chain == 0}] "every scan flop on a chain ($off_chain off)"
check [expr {$sync_stages_on == 0}] "synchronizer stages off the chains ($sync_stages_on on)"

# Every plain flop is one of the listed synchronizer stages, and every
# entry of the list names exactly one flop.
set unlisted {}
foreach name $plain_flops {
  set listed 0
  foreach pattern $non_scan_flops {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend unlisted $name
  }
}
check [expr {[llength $unlisted] == 0}] "plain flops all in the allowed set ([llength $plain_flops] plain, [llength $unlisted] unlisted: [lrange $unlisted 0 4])"
foreach pattern $non_scan_flops {
  set matches [llength [lsearch -all -glob $plain_flops $pattern]]
  check [expr {$matches == 1}] "allowed plain flop $pattern matches one plain flop ($matches)"
}

# scan_en reaches its loads only through the buffer tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set worst_fanout [llength [net_loads $scan_enable]]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    incr tree_buffers
    set worst_fanout [expr {max($worst_fanout, [llength [net_loads [[$inst findITerm Y] getNet]]])}]
  }
}
check [expr {$tree_buffers > 0 && $worst_fanout <= $scan_fanout}] \
  "scan_en buffered as a tree ($tree_buffers buffers, largest fanout $worst_fanout)"

puts "check_floorplan $design: $failures failed"
if {$failures > 0} {
  exit 1
}
