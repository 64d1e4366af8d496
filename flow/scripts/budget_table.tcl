set table_path [lindex $argv 0]
set sessions [lrange $argv 1 end]
set partitions {u_part0 u_part1 u_part2 u_part3}

# PORT GROUPS
# As the partition's constraints set them, first match by direction
set groups {
  input row_*
  input cfg_*
  input rst_n
  input out_ready
  input scan_in*
  output row_free*
  output out_*
  output scan_out*
}

set faults {}
set looser {}

proc fault {text} {
  lappend ::faults $text
}

proc read_result {folder} {
  set values {}
  if {![file exists $folder/result.txt]} {
    return $values
  }
  set file [open $folder/result.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) ?(.*)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $file
  return $values
}

proc read_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $lines
}

proc group_of {direction port} {
  foreach {group_direction pattern} $::groups {
    if {$group_direction eq $direction && [string match $pattern $port]} {
      return $pattern
    }
  }
  return ""
}

if {[llength $sessions] == 0 || [llength $sessions] % 2} {
  puts "usage: budget_table.tcl TABLE PARTITION_SESSION TOP_SESSION ..."
  exit 2
}

set rows {}
set spread {}
set unbudgeted {}
set untimed {}
foreach {part_dir top_dir} $sessions {
  set part [read_result $part_dir]
  set top [read_result $top_dir]
  foreach {name values folder} [list partition $part $part_dir top $top $top_dir] {
    if {![dict exists $values status] || [dict get $values status] ne "done"} {
      set reason [expr {[dict exists $values error] ? [dict get $values error] : "no result"}]
      fault "$folder: $reason"
    }
  }
  if {[llength $faults]} {
    continue
  }
  set mode [dict get $top mode]
  set corner [dict get $top corner]
  if {[dict get $part mode] ne $mode || [dict get $part corner] ne $corner} {
    fault "$part_dir and $top_dir are different sessions"
    continue
  }
  set side [expr {$corner eq "ff" ? "min" : "max"}]
  set late [dict get $part latency_late]
  set early [dict get $part latency_early]

  # Budgets of this side, by port
  set budgets {}
  foreach line [read_lines $part_dir/budgets.txt] {
    lassign $line port direction bound value
    if {$bound eq $side} {
      dict set budgets $port [list $direction $value]
    }
  }

  # Figures counted from the reference register, as the constraints count
  # them. The timer takes the register's late clock arrival for setup and
  # its early one for hold, at inputs and outputs alike.
  set worst {}
  set timed_ports {}
  foreach line [read_lines $top_dir/figures.txt] {
    lassign $line instance port direction bound at_clock_pin start end
    set group [group_of $direction $port]
    if {![dict exists $budgets $port]} {
      set name [expr {$group eq "" ? $port : $group}]
      dict set unbudgeted "$mode $direction $name" $port 1
      continue
    }
    if {$group eq ""} {
      fault "$mode: $direction port $port has a budget but no group"
      continue
    }
    dict set timed_ports $port 1
    set budget [lindex [dict get $budgets $port] 1]
    set latency [expr {$side eq "max" ? $late : $early}]
    set figure [expr {$direction eq "input" ? $at_clock_pin - $latency : $at_clock_pin + $latency}]
    set margin [expr {$side eq "max" ? $budget - $figure : $figure - $budget}]
    set key [list $mode $group $side]
    if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 2]} {
      dict set worst $key [list $budget $figure $margin $at_clock_pin $instance/$port $start $end]
    }
    set instance_key [list $mode $group $side $instance]
    if {![dict exists $spread $instance_key]
        || ($side eq "max" && $figure > [dict get $spread $instance_key])
        || ($side eq "min" && $figure < [dict get $spread $instance_key])} {
      dict set spread $instance_key $figure
    }
  }
  foreach pin [read_lines $top_dir/untimed.txt] {
    set port [lindex [split $pin /] end]
    set group [group_of output $port]
    if {$group eq ""} {
      set group [group_of input $port]
    }
    dict set untimed "$mode [expr {$group eq "" ? $port : $group}]" $pin 1
  }
  dict for {port entry} $budgets {
    if {![dict exists $timed_ports $port]} {
      fault "$mode $corner: [lindex $entry 0] port $port has a budget but no timed path at any instance"
    }
  }
  dict for {key entry} $worst {
    lappend rows [concat $key $entry]
  }
  if {![dict size $worst]} {
    fault "$mode $corner: no figure to compare"
  }
}

# TABLE
# Rows by mode, then in the order of the groups
proc row_rank {row} {
  lassign $row mode group side
  set index [lsearch -exact [lmap {direction pattern} $::groups {set pattern}] $group]
  return [format "%s %02d %s" $mode $index $side]
}
set rows [lsort -command {apply {{a b} {string compare [row_rank $a] [row_rank $b]}}} $rows]

set row_format "%-6s %-10s %-4s %7s %9s %9s %8s  %s"
set lines [list [format $row_format mode ports side budget measured "at clk" margin "set by (pin, path)"]]
foreach row $rows {
  lassign $row mode group side budget figure margin at_clock_pin pin start end
  lappend lines [format $row_format $mode $group -$side [format %.1f $budget] [format %.1f $figure] \
    [format %.1f $at_clock_pin] [format %+.1f $margin] "$pin, $start -> $end"]
  if {$margin < 0} {
    lappend looser [format "LOOSER %s %s -%s: the partition is given %.1f ps, the routed top needs %.1f ps at %s (%.1f ps)" \
      $mode $group $side $budget $figure $pin $margin]
  }
}

lappend lines "" "Worst figure at each instance (ps)"
lappend lines [format "%-6s %-10s %-4s %9s %9s %9s %9s" mode ports side {*}$partitions]
set seen {}
foreach row $rows {
  lassign $row mode group side
  set values {}
  foreach instance $partitions {
    set instance_key [list $mode $group $side $instance]
    lappend values [expr {[dict exists $spread $instance_key] ? [format %.1f [dict get $spread $instance_key]] : "-"}]
  }
  lappend lines [format "%-6s %-10s %-4s %9s %9s %9s %9s" $mode $group -$side {*}$values]
}

if {[dict size $unbudgeted]} {
  lappend lines "" "Timed at the top, no budget in the partition's constraints:"
  dict for {key ports} $unbudgeted {
    lappend lines "  $key ([dict size $ports] ports)"
  }
}

if {[dict size $untimed]} {
  lappend lines "" "No path on the partition's clock at the top:"
  dict for {key pins} $untimed {
    lappend lines "  $key ([dict size $pins] pins)"
  }
}

lappend lines ""
foreach text $faults {
  lappend lines "FAIL $text"
}
foreach text $looser {
  lappend lines $text
}
set verdict [expr {[llength $faults] || [llength $looser] ? "FAIL" : "PASS"}]
lappend lines "port budgets: $verdict"

set table [open $table_path w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
