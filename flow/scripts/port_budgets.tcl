source flow/config/asap7.tcl

set level $::env(BUDGET_LEVEL)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out_dir $::env(BUDGET_OUT)
set partitions {u_part0 u_part1 u_part2 u_part3}

# RESULT FILE
# A session that cannot finish leaves an error line and exits non-zero.
file mkdir $out_dir
set result [open $out_dir/result.txt w]

proc record {args} {
  puts $::result [join $args " "]
  flush $::result
}

proc stop {reason} {
  record error $reason
  close $::result
  puts "port budgets $::level $::mode $::corner: $reason"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
  return $path
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

record level $level
record mode $mode
record corner $corner
foreach {key variable} {netlist NETLIST spef SPEF constraints SDC} {
  record $key $::env($variable)
}

# LIBRARIES
# The sequential libraries are the flat timing's run-time copies, whose
# clock gates pass a clock edge with SE held at 1 (shift mode).
set libraries {}
foreach lib [corner_libs [string toupper $corner]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(FLAT_LIB_DIR)/[file tail $lib]
  }
  lappend libraries [require $lib]
}
lappend libraries [require $sram_lib]
if {$level eq "top"} {
  lappend libraries [require [string map [list _ss.lib _$corner.lib] $::env(PHY_LIB)]]
  lappend libraries [require $::env(PART_LIB)]
}
foreach lib $libraries {
  read_liberty $lib
}

# DESIGN AND PARASITICS
set design [expr {$level eq "top" ? "sfe_top" : "sfe_part"}]
read_verilog [require $::env(NETLIST)]
if {![link_design $design]} {
  stop "link_design $design failed"
}
if {[catch {read_spef [require $::env(SPEF)]} message]} {
  stop "read_spef: $message"
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set annotation [open $out_dir/annotation.txt]
set text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "annotation report lacks its counts"
}
# A driver without parasitics counts only where its net has a load (an
# adder's unused carry and the unused low APB address bits have none).
set missing {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set others 1
  } else {
    set net [get_nets -quiet $name]
    set others 0
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
    lappend missing $name
  }
}
record unannotated_drivers $unannotated
record unannotated_with_load [llength $missing]
record partially_annotated_drivers $partial
if {[llength $missing] || $partial > 0} {
  stop "drivers with a load but no parasitics: [concat $missing] and $partial partially annotated"
}

# CONSTRAINTS
# Read as sign-off reads them on the routed level, with the tree built.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source [require $::env(SDC)]} message]} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]
set clock_name [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
set side [expr {$corner eq "ff" ? "min" : "max"}]

# PARTITION SESSION
# The partition's own budgets as its constraints set them, and the latency
# of the register that they count from. The latency is taken from the clock
# port's load, so that the port driver of the constraints stays out, and
# the top's session gives the rest up to the instance's clk pin.
if {$level eq "partition"} {
  set reference [at_mean_arrival $clock_name]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    stop "the constraints gave no reference register for $clock_name"
  }
  set register [lindex $reference $at+1]
  set clock_net [get_nets clk]
  set clock_loads [get_pins -of_objects $clock_net -filter "direction == input"]
  if {[llength $clock_loads] != 1} {
    stop "the clock port drives [llength $clock_loads] pins, not one"
  }
  set clock_load [lindex $clock_loads 0]
  foreach edge {max min} {
    set latency($edge) [expr {[get_property $register arrival_${edge}_rise] - [get_property $clock_load arrival_${edge}_rise]}]
  }
  record reference [get_full_name $register]
  record clock_load [get_full_name $clock_load]
  record latency_late [format %.1f $latency(max)]
  record latency_early [format %.1f $latency(min)]

  set_cmd_units -time ps
  write_sdc -no_timestamp $out_dir/effective.sdc
  set sdc [open $out_dir/effective.sdc]
  set budgets [open $out_dir/budgets.txt w]
  set count 0
  foreach line [split [read $sdc] \n] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction value options port]} {
      continue
    }
    if {![string match "*-reference_pin*" $options]} {
      stop "$direction delay on $port has no reference register"
    }
    set sides {}
    foreach bound {min max} {
      if {[string match "*-$bound *" $options]} {
        lappend sides $bound
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach bound $sides {
      puts $budgets "$port $direction $bound $value"
      incr count
    }
  }
  close $sdc
  close $budgets
  record budgets $count
  if {!$count} {
    stop "no port budget found in the constraints"
  }
  record status done
  close $result
  exit 0
}

# TOP SESSION
# Each figure counts from the clock edge at the instance's clk pin, as the
# partition sees it: the capture edge with the top's pessimism removal for
# an input, the launch edge for an output. Uncertainty is set to 0, because
# the partition's constraints add their own.
set_clock_uncertainty 0 [all_clocks]
set clock [get_clocks $clock_name]
set period [expr {[get_property $clock period]}]
record period_ps [format %.1f $period]

set figures [open $out_dir/figures.txt w]
set timed 0
set untimed {}
foreach instance $partitions {
  set clock_pin [get_pins $instance/clk]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  record clock_pin_$instance "late [format %.1f $clock_late] early [format %.1f $clock_early]"

  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port in {clk test_mode scan_en} || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 8 -endpoint_path_count 8]
    } else {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 8 -endpoint_path_count 2]
    }
    set figure ""
    set start ""
    set end ""
    foreach path $paths {
      set target [$path target_clk]
      if {$target eq "NULL" || [get_name $target] ne $clock_name} {
        continue
      }
      set required [ps [$path data_required_time]]
      set margin [ps [$path margin]]
      set pin_arrival ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set pin_arrival [get_property $point arrival]
        }
        set last $point
      }
      if {$pin_arrival eq ""} {
        continue
      }
      if {$direction eq "input"} {
        # The capture edge at the clk pin: required time less the view's setup or hold arc
        if {$side eq "max"} {
          set edge [expr {$required + $margin - $period}]
        } else {
          set edge [expr {$required - $margin}]
        }
        set value [expr {$pin_arrival - $edge}]
      } else {
        # What the top's path behind the pin asks, turned into an output delay
        set behind [expr {[get_property $last arrival] - $pin_arrival}]
        set pin_required [expr {$required - $behind}]
        if {$side eq "max"} {
          set value [expr {$period + $clock_late - $pin_required}]
        } else {
          set value [expr {$clock_early - $pin_required}]
        }
      }
      set worse [expr {$side eq "max" ? $value > $figure : $value < $figure}]
      if {$figure eq "" || $worse} {
        set figure $value
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$figure eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    incr timed
    puts $figures [format "%s %s %s %s %.1f %s %s" $instance $port $direction $side $figure $start $end]
  }
}
close $figures
record pins_timed $timed
record pins_untimed [llength $untimed]
set untimed_file [open $out_dir/untimed.txt w]
puts $untimed_file [join $untimed \n]
close $untimed_file
if {!$timed} {
  stop "no path through a partition pin on $clock_name"
}
record status done
close $result
