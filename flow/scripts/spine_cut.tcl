source flow/scripts/load.tcl

read_checkpoint 4_place

# SPINE CUTS
# Nets that cross a level of the spine must run through it vertically,
# since the partitions on either side give no horizontal track. Each cut
# counts the nets with pins both below and above it, against the vertical
# tracks of the spine on each layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [expr {round($::env(SPINE_X0) * $dbu)}]
set spine_x1 [expr {round($::env(SPINE_X1) * $dbu)}]
set cuts $::env(SPINE_CUTS)
set crossing [dict create]
foreach cut $cuts {
  dict set crossing $cut 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $ys] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  foreach cut $cuts {
    set at [expr {round($cut * $dbu)}]
    if {$low < $at && $high > $at} {
      dict incr crossing $cut
    }
  }
}

# Vertical tracks inside the spine, less the supply straps on them
set tracks {}
foreach layer {M3 M5 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count 0
  foreach x [$grid getGridX] {
    if {$x > $spine_x0 && $x < $spine_x1} {
      incr count
    }
  }
  lappend tracks $layer $count
}
set report [open $report_dir/spine_cuts.txt w]
puts $report "tracks $tracks"
dict for {cut count} $crossing {
  puts $report [format "cut %.1f nets %d" $cut $count]
}
close $report
