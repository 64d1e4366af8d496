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

# CHAIN PORTS
# A chain is free when its scan_in drives nothing and its scan_out is tied
# or open. A chain that the RTL wires from scan_in straight into a
# partition's scan_in is a through chain: the top's own flops go in front
# of the partition's chain of the same index.
set free_chains {}
set through_chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set index [bit_index $name]
  set out_name [string map {scan_in scan_out} $name]
  set out_bterm [$block findBTerm $out_name]
  if {$out_bterm eq "NULL"} {
    error "no $out_name for $name"
  }
  set in_net [$bterm getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
    set loads [$in_net getITerms]
    set target [lindex $loads 0]
    if {[llength $loads] != 1 || ![[[$target getInst] getMaster] isBlock] || ![string match scan_in* [[$target getMTerm] getName]]} {
      error "$name drives [llength $loads] loads, not one partition scan_in pin"
    }
    lappend through_chains [list $index $bterm $out_bterm $target]
    continue
  }
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL" && [driver $out_net] ne "" && [tie_driver $out_net] eq ""} {
    continue
  }
  lappend free_chains [list $index $bterm $out_bterm]
}
set free_chains [lsort -integer -index 0 $free_chains]
set through_chains [lsort -integer -index 0 $through_chains]
if {[llength $free_chains] + [llength $through_chains] == 0} {
  error "no scan chain ports"
}

# Lengths of the partition's own chains, from its stitching report
set part_lengths [dict create]
if {[llength $through_chains] > 0} {
  if {![info exists ::env(PART_CHAINS)] || ![file exists $::env(PART_CHAINS)]} {
    error "through chains need the partition's chain report (PART_CHAINS)"
  }
  set chain_file [open $::env(PART_CHAINS)]
  foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain ([0-9]+) clock \S+ flops ([0-9]+)} $line -> index length]} {
      dict set part_lengths $index $length
    }
  }
  close $chain_file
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

# SLOTS
# Each slot is one chain: its ports, the partition pin it ends on, the
# partition flops it already holds and the clock domain it serves.
set slots {}
set through_key ""
foreach through $through_chains {
  lassign $through index in_bterm out_bterm target
  set part_pin [[$target getMTerm] getName]
  set part_index [bit_index $part_pin]
  if {![dict exists $part_lengths $part_index]} {
    error "no length for partition chain $part_index"
  }
  set clocks [lsort [get_property [get_pins [[$target getInst] getName]/clk] clocks]]
  set key [join [lmap clock $clocks {get_name $clock}] +]
  if {$through_key ne "" && $key ne $through_key} {
    error "partitions on clocks $key and $through_key"
  }
  set through_key $key
  lappend slots [dict create index $index in $in_bterm out $out_bterm target $target \
    base [dict get $part_lengths $part_index] key $key]
}

# Every other domain takes as few free chains as hold it, and the
# partitions' domain the rest.
set max_chain 1000
set free_left [llength $free_chains]
set free_slots {}
foreach chain $free_chains {
  lassign $chain index in_bterm out_bterm
  lappend free_slots [dict create index $index in $in_bterm out $out_bterm target "" base 0 key ""]
}
set domain_keys [lsort [dict keys $domains]]
set main_key $through_key
if {$main_key eq ""} {
  set most 0
  dict for {key insts} $domains {
    if {[llength $insts] > $most} {
      set most [llength $insts]
      set main_key $key
    }
  }
}
foreach key $domain_keys {
  if {$key eq $main_key} {
    continue
  }
  set count [expr {int(ceil([llength [dict get $domains $key]] / double($max_chain)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[llength $free_slots] == 0} {
      error "no free chain left for the $key flops"
    }
    set slot [lindex $free_slots end]
    set free_slots [lrange $free_slots 0 end-1]
    dict set slot key $key
    lappend slots $slot
  }
}
foreach slot $free_slots {
  dict set slot key $main_key
  lappend slots $slot
}

# Through chains fill up to the chain limit, partition flops counted, and
# the free chains of the domain share the rest evenly.
proc slot_sizes {slots key flops} {
  set left $flops
  set free 0
  foreach slot $slots {
    if {[dict get $slot key] eq $key} {
      if {[dict get $slot target] ne ""} {
        set left [expr {$left - min($left, max(0, $::max_chain - [dict get $slot base]))}]
      } else {
        incr free
      }
    }
  }
  set even [expr {$free > 0 ? int(ceil($left / double($free))) : 0}]
  set sizes {}
  set left $flops
  set level 0
  foreach slot $slots {
    if {[dict get $slot key] ne $key} {
      lappend sizes 0
      continue
    }
    if {[dict get $slot target] ne ""} {
      set size [expr {min($left, max(0, $::max_chain - [dict get $slot base]))}]
    } else {
      set size [expr {min($left, $even)}]
    }
    lappend sizes $size
    incr left -$size
    set level [expr {max($level, $size + [dict get $slot base])}]
  }
  return [list $level $sizes]
}

set sized {}
foreach key $domain_keys {
  set flops [llength [dict get $domains $key]]
  lassign [slot_sizes $slots $key $flops] level sizes
  # Chains over the limit are still stitched, for the floorplan check to
  # report them.
  if {[tcl::mathop::+ {*}$sizes] != $flops} {
    error "no free chain for [expr {$flops - [tcl::mathop::+ {*}$sizes]}] $key flops"
  }
  if {$level > $max_chain} {
    puts "scan stitch: the $key chains reach $level flops, over $max_chain"
  }
  foreach slot $slots size $sizes {
    if {$size > 0 || ([dict get $slot target] ne "" && [dict get $slot key] eq $key)} {
      dict set slot size $size
      lappend sized $slot
    }
  }
}

# ORDER BY LOCATION
# Each domain is cut into vertical strips of the slots' sizes, and each
# strip is walked as a serpentine over columns about 3 um wide. Through
# chains take the strips nearest the middle, where the partition pins are.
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

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chains {}
foreach key $domain_keys {
  set mine {}
  set through_mine {}
  foreach slot $sized {
    if {[dict get $slot key] ne $key} {
      continue
    }
    if {[dict get $slot target] eq ""} {
      lappend mine $slot
    } else {
      lappend through_mine $slot
    }
  }
  set half [expr {[llength $mine] / 2}]
  set ordered [concat [lrange $mine 0 [expr {$half - 1}]] $through_mine [lrange $mine $half end]]

  set placed {}
  foreach inst [dict get $domains $key] {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set start 0
  foreach slot $ordered {
    set size [dict get $slot size]
    set members {}
    foreach member [lrange $placed $start [expr {$start + $size - 1}]] {
      lappend members [lindex $member 0]
    }
    incr start $size
    set order [serpentine $members [expr {3 * $dbu}]]
    set target [dict get $slot target]
    if {$target ne "" && [llength $order] > 1} {
      lassign [$target getAvgXY] found pin_x pin_y
      if {[distance [center [lindex $order 0]] [list $pin_x $pin_y]] < [distance [center [lindex $order end]] [list $pin_x $pin_y]]} {
        set order [lreverse $order]
      }
    }
    lappend chains [list $slot $order]
  }
  if {$start != [llength $placed]} {
    error "$key: [llength $placed] flops, [expr {$start}] on chains"
  }
}

# No chain may end on the first stage of a synchronizer: the last other
# flop moves to the end. The flow keeps those stages off the chains, so
# this only guards the rule.
set moved_ends 0
set checked {}
foreach chain $chains {
  lassign $chain slot order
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
  if {[llength $order] > 0 && [string match $sync_first_stage [[lindex $order end] getName]]} {
    error "chain [dict get $slot index] ends on a synchronizer first stage"
  }
  lappend checked [list $slot $order]
}
set chains $checked

# STITCH
# SDFH has only QN, so each flop inverts the shifted data. A through chain
# ends on its partition's scan_in, and the partition drives scan_out.
set report [open $report_dir/scan_chains.txt w]
set flop_count 0
foreach chain $chains {
  lassign $chain slot order
  set in_bterm [dict get $slot in]
  set out_bterm [dict get $slot out]
  set target [dict get $slot target]
  set previous [port_net $in_bterm]
  if {$target ne ""} {
    $target disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  incr flop_count [llength $order]
  if {$target ne ""} {
    $target connect $previous
    set through "[[$target getInst] getName]/[[$target getMTerm] getName] [dict get $slot base]"
  } else {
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
    set through "none 0"
  }
  set first [expr {[llength $order] ? [[lindex $order 0] getName] : "none"}]
  set last [expr {[llength $order] ? [[lindex $order end] getName] : "none"}]
  puts $report "chain [dict get $slot index] clock [dict get $slot key] flops [llength $order] first $first last $last partition $through"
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
