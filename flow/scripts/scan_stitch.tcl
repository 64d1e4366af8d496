set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A port is tied when its driver is a tie cell, or a buffer behind one.
proc tie_driver {net} {
  set inst [driver $net]
  if {$inst eq ""} {
    return ""
  }
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    return $inst
  }
  if {[string match BUF* $master_name]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [string match TIE* [[[driver $input] getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# FREE CHAIN PORTS
# A chain is free when its scan_in drives nothing and its scan_out is tied
# or open. Chains that the RTL wires through hardened blocks stay as they
# are.
set free_chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set index [bit_index $name]
  set in_net [$bterm getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
    continue
  }
  set out_name [string map {scan_in scan_out} $name]
  set out_bterm [$block findBTerm $out_name]
  if {$out_bterm eq "NULL"} {
    error "no $out_name for $name"
  }
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL" && [driver $out_net] ne "" && [tie_driver $out_net] eq ""} {
    continue
  }
  lappend free_chains [list $index $bterm $out_bterm]
}
set free_chains [lsort -integer -index 0 $free_chains]
if {[llength $free_chains] == 0} {
  error "no free scan chain ports"
}

# SCAN FLOPS BY CLOCK
# Flops that share a clock root share chains, so no chain crosses between
# clock trees that may be skewed against each other in shift.
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set clocks [lsort [get_property [get_pins [$inst getName]/CLK] clocks]]
  set key [join [lmap clock $clocks {get_name $clock}] +]
  dict lappend domains $key $inst
}

# CHAINS PER DOMAIN
set flop_count 0
dict for {key insts} $domains {
  incr flop_count [llength $insts]
}
set chain_count [llength $free_chains]
set allotted [dict create]
set left $chain_count
set domain_keys [lsort [dict keys $domains]]
foreach key $domain_keys {
  set share [expr {max(1, int(round($chain_count * [llength [dict get $domains $key]] / double($flop_count))))}]
  dict set allotted $key $share
}
set total 0
dict for {key share} $allotted {
  incr total $share
}
while {$total > $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $allotted] 0]
  dict incr allotted $largest -1
  incr total -1
}
while {$total < $chain_count} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $allotted] 0]
  dict incr allotted $largest
  incr total
}

# ORDER BY LOCATION
# Each domain is cut into vertical strips of equal count, one a chain, and
# each strip is walked as a serpentine over columns about 3 um wide.
proc serpentine {insts column_width} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  if {[llength $placed] == 0} {
    return {}
  }
  set x_min [lindex $placed 0 1]
  set x_max [lindex $placed end 1]
  set columns [expr {max(1, int(round(($x_max - $x_min) / double($column_width))))}]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      set members [lsort -integer -index 2 $members]
    } else {
      set members [lsort -integer -decreasing -index 2 $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

set chains {}
foreach key $domain_keys {
  set placed {}
  foreach inst [dict get $domains $key] {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set strips [dict get $allotted $key]
  set per_strip [expr {int(ceil([llength $placed] / double($strips)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach member [lrange $placed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]] {
      lappend members [lindex $member 0]
    }
    lappend chains [list $key [serpentine $members [expr {3 * $dbu}]]]
  }
}

# No chain may end on the first stage of a synchronizer: the last other
# flop moves to the end.
set moved_ends 0
set checked {}
foreach chain $chains {
  lassign $chain key order
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![string match $sync_first_stage [[lindex $order $position] getName]]} {
      break
    }
  }
  if {$position != $last} {
    set keeper [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $keeper
    incr moved_ends
  }
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    error "chain of $key ends on a synchronizer first stage"
  }
  lappend checked [list $key $order]
}
set chains $checked

# STITCH
# SDFH has only QN, so each flop inverts the shifted data.
set report [open $report_dir/scan_chains.txt w]
foreach chain $chains free $free_chains {
  lassign $chain key order
  lassign $free index in_bterm out_bterm
  set previous [port_net $in_bterm]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL"} {
    set tie [tie_driver $out_net]
    $out_bterm disconnect
    if {$tie ne "" && [llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $out_net
    }
  }
  $out_bterm connect $previous
  set first [lindex $order 0]
  set last [lindex $order end]
  puts $report "chain $index clock $key flops [llength $order] first [$first getName] last [$last getName]"
}
puts $report "moved_ends $moved_ends"
close $report

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. It is split into groups of
# scan_fanout loads by place, each behind a buffer at the group's centre,
# level after level until the port drives few enough.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [list $iterm] [center [$iterm getInst]]]
  }
}
set buffer_master [$db findMaster $scan_buffer]
set level 0
set buffers 0
set tree {}
while {[llength $loads] > $scan_fanout} {
  incr level
  set groups [expr {int(ceil([llength $loads] / double($scan_fanout)))}]
  set strips [expr {max(1, int(round(sqrt($groups))))}]
  set loads [lsort -integer -index 1 $loads]
  set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
  set next_loads {}
  set group 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lsort -integer -index 2 [lrange $loads [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set start 0} {$start < [llength $members]} {incr start $scan_fanout} {
      set chunk [lrange $members $start [expr {$start + $scan_fanout - 1}]]
      set name "scan_en_tree_${level}_$group"
      incr group
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $chunk]}]
      set y [expr {$sum_y / [llength $chunk]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      [$buffer findITerm A] connect $scan_enable
      lappend next_loads [list [$buffer findITerm A] $x $y]
      incr buffers
    }
  }
  set loads $next_loads
}
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan stitch: [llength $chains] chains over $flop_count flops, $buffers scan_en buffers in $level levels"
