source flow/config/asap7.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set partitions {u_part0 u_part1 u_part2 u_part3}

# RESULT FILE
# Every figure goes into result.txt as it is found. A session that stops
# early leaves an error line there and exits non-zero.
file mkdir $out_dir
set result [open $out_dir/result.txt w]

proc record {key value} {
  puts $::result "$key $value"
  flush $::result
}

proc stop {reason} {
  record error $reason
  close $::result
  puts "flat timing $::mode $::corner: $reason"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
  return $path
}

set faults {}
record mode $mode
record corner $corner
record level $::env(FLAT_LEVEL)
foreach {key variable} {top_netlist TOP_NETLIST top_spef TOP_SPEF part_netlist PART_NETLIST part_spef PART_SPEF constraints TOP_SDC} {
  record $key $::env($variable)
}
set start [clock seconds]
# OpenSTA's own shell takes its thread count on the command line.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# LIBRARIES
# The sequential libraries are run-time copies with the clock gates' CLK
# to GCLK condition taken out. With it, OpenSTA passes no clock edge
# through a gate whose SE pin is held at 1, which leaves every register
# behind a gate untimed in shift.
set libraries {}
foreach lib [corner_libs [string toupper $corner]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(FLAT_LIB_DIR)/[file tail $lib]
  }
  lappend libraries [require $lib]
}
lappend libraries [require $sram_lib]
lappend libraries [require [string map [list _ss.lib _$corner.lib] $::env(PHY_LIB)]]
foreach lib $libraries {
  read_liberty $lib
}

# NETLISTS
read_verilog [require $::env(PART_NETLIST)]
read_verilog [require $::env(TOP_NETLIST)]
if {![link_design sfe_top]} {
  stop "link_design failed"
}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq "" || ![get_property [get_cells $instance] is_hierarchical]} {
    stop "$instance is not linked to the partition's netlist"
  }
}

# Cells without Liberty stay empty boxes. Only pinless ones (fill and taps)
# may stay so.
set empty_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $instance ref_name]
  if {![dict exists $empty_boxes $master]} {
    dict set empty_boxes $master [llength [get_pins -quiet -of_objects $instance]]
  }
}
set unknown_cells {}
dict for {master pins} $empty_boxes {
  if {$pins > 0} {
    lappend unknown_cells $master
  }
}
record empty_boxes [dict keys $empty_boxes]
if {[llength $unknown_cells]} {
  stop "cells with pins but no Liberty: $unknown_cells"
}

# PARASITICS
if {[catch {
  read_spef [require $::env(TOP_SPEF)]
  foreach instance $partitions {
    read_spef -path $instance [require $::env(PART_SPEF)]
  }
} message]} {
  stop "read_spef: $message"
}
record read_s [expr {[clock seconds] - $start}]

# ANNOTATION
# A driver without parasitics counts only where its net has a load. An
# output whose net reaches nothing (an adder's unused carry) is left out.
proc net_has_load {name} {
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set own_pins 1
  } elseif {$port ne ""} {
    set net [get_nets -quiet $name]
    set own_pins 0
  } else {
    stop "annotation report names $name, which is neither a pin nor a port"
  }
  if {$net eq ""} {
    return 0
  }
  if {[llength [get_pins -quiet -of_objects $net]] > $own_pins} {
    return 1
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set counts {}
set section ""
set unannotated {}
set partial {}
set annotation [open $out_dir/annotation.txt]
foreach line [split [read $annotation] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
    dict set counts unannotated $count
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
    dict set counts partial $count
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
    lappend $section [string map {\\ {}} $name]
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "annotation report line not understood: $line"
  }
}
close $annotation
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  stop "annotation report lacks its counts"
}
set missing $partial
set unloaded 0
foreach name $unannotated {
  if {[net_has_load $name]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}

# The timer counts a net that crosses a partition's edge as annotated as soon
# as its driver's side is. Both sides of every such net are therefore looked
# up in the files: the top's net by name, the partition's by its port. The
# four instances share one file, so u_part0 stands for all of them.
proc spef_names {path} {
  if {[catch {exec grep -E {^\*(D_NET|P|[0-9]+) } $path} text]} {
    stop "no nets found in $path"
  }
  set ids {}
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(\S+)} $line -> key value]} {
      continue
    }
    switch -- $key {
      *D_NET {
        lappend found net $value
      }
      *P {
        lappend found port $value
      }
      default {
        dict set ids $key $value
      }
    }
  }
  set names {net {} port {}}
  foreach {kind name} $found {
    if {[dict exists $ids $name]} {
      set name [dict get $ids $name]
    }
    dict set names $kind [string map {\\ {}} $name] 1
  }
  return $names
}

# Flat drivers and loads of the nets, from report_net
proc net_ends {nets report_path} {
  file delete $report_path
  foreach net $nets {
    report_net $net >> $report_path
  }
  set ends {}
  set report [open $report_path]
  foreach line [split [read $report] \n] {
    if {[regexp {^Net (\S+)} $line -> net]} {
      dict set ends $net {driver {} load {}}
      set section ""
      continue
    }
    switch -- $line {
      "Driver pins" {
        set section driver
      }
      "Load pins" {
        set section load
      }
      "Hierarchical pins" {
        set section ""
      }
      default {
        if {$section ne "" && [regexp {^ (\S+) } $line -> pin]} {
          dict with ends $net {
            lappend $section $pin
          }
        }
      }
    }
  }
  close $report
  return $ends
}

set top_names [spef_names $::env(TOP_SPEF)]
set part_names [spef_names $::env(PART_SPEF)]
set outer_nets {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set outer [get_nets -quiet -of_objects $pin]
    if {$outer ne ""} {
      dict lappend outer_nets [get_full_name $outer] [get_full_name $pin]
    }
  }
}
set ends [net_ends [dict keys $outer_nets] $out_dir/boundary_nets.txt]

set boundary_nets 0
dict for {net pins} $outer_nets {
  if {![dict exists $ends $net]} {
    stop "report_net gave nothing for $net"
  }
  set drivers [dict get $ends $net driver]
  set loads [dict get $ends $net load]
  if {![llength $drivers] || ![llength $loads]} {
    continue
  }
  incr boundary_nets
  if {![dict exists $top_names net [string map {\\ {}} $net]]} {
    lappend missing "$net to [join $pins {, }] (top side)"
  }
  foreach pin [lsearch -all -inline -glob $pins u_part0/*] {
    set port [string range $pin [string length u_part0/] end]
    if {![llength [lsearch -all -glob [concat $drivers $loads] u_part0/*]]} {
      continue
    }
    incr boundary_nets
    if {![dict exists $part_names port [string map {\\ {}} $port]]} {
      lappend missing "$pin (partition side)"
    }
  }
}
record boundary_nets_checked $boundary_nets
if {!$boundary_nets} {
  stop "no net found across a partition's edge"
}
record unannotated_loaded [llength $missing]
record unannotated_unloaded $unloaded
set missing_file [open $out_dir/unannotated.txt w]
puts $missing_file [join $missing \n]
close $missing_file
if {[llength $missing]} {
  lappend faults "nets with a load but no parasitics: [llength $missing]"
}

# CONSTRAINTS
# The top's file, read as sign-off reads it: the mode in SIGNOFF_MODE, and
# the tree built once both levels have one. Until the top has its own tree
# the clocks stay ideal at both levels.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(CLOCK_TREE)
record clock_tree $::clock_tree_built

# The port budgets count from the top's own registers, as in the top's
# session, where the partitions are macros and stay out of the mean.
set ::port_reference_skip [lmap instance $partitions {string cat $instance /*}]
if {[info exists ::env(FLAT_REFERENCE_OFFSET)]} {
  set ::port_reference_offset $::env(FLAT_REFERENCE_OFFSET)
  record reference_offset_ps $::port_reference_offset
}
if {[catch {source [require $::env(TOP_SDC)]} message]} {
  stop "constraints: $message"
}
if {$::clock_tree_built} {
  if {![array exists ::port_reference_chosen] || ![array size ::port_reference_chosen]} {
    stop "the constraints chose no port budget reference"
  }
  foreach clock [lsort [array names ::port_reference_chosen]] {
    lassign $::port_reference_chosen($clock) pin arrival mean count
    record reference_$clock "$pin [format %.1f $arrival] ps, mean [format %.1f $mean] ps over $count registers"
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# 5% OCV everywhere and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# CLOCKED REGISTERS
check_setup -verbose -no_clock > $out_dir/no_clock.txt
set unclocked 0
set report [open $out_dir/no_clock.txt]
foreach line [split [read $report] \n] {
  if {[regexp {(\d+) .*unclocked} $line -> count]} {
    incr unclocked $count
  }
}
close $report
record unclocked_register_pins $unclocked
if {$unclocked} {
  lappend faults "register clock pins without a clock: $unclocked"
}

# SLACK
# Setup at SS, hold at both corners. A path crosses a partition's boundary
# where it passes one of its pins other than the clock.
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] in {input output} && [get_property $pin lib_pin_name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
record boundary_pins [llength $boundary]

set sides {min}
if {$corner eq "ss"} {
  set sides {max min}
}
set report_options {-format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1}

foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  record ${check}_wns [format %.1f [sta::worst_slack -$side]]
  record ${check}_tns [format %.1f [sta::total_negative_slack -$side]]
  record ${check}_violations [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack {*}$report_options > $out_dir/${check}_worst.rpt
  report_checks -path_delay $side -format end -slack_max 0 -group_path_count 1000 > $out_dir/${check}_violators.rpt

  # Crossing paths
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    stop "no $check path crosses a partition boundary"
  }
  set worst [get_property [lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  record crossing_${check}_wns [format %.1f $worst]
  report_checks -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack {*}$report_options > $out_dir/crossing_${check}_worst.rpt

  set violations 0
  set total 0.0
  if {$worst < 0} {
    foreach end [find_timing_paths -through $boundary -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      incr violations
      set total [expr {$total + [get_property $end slack]}]
    }
  }
  record crossing_${check}_violations $violations
  record crossing_${check}_tns [format %.1f $total]

  # Worst path across each partition's boundary, and at the ports
  foreach instance $partitions {
    set pins {}
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] in {input output} && [get_property $pin lib_pin_name] ne "clk"} {
        lappend pins $pin
      }
    }
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      stop "no $check path crosses $instance"
    }
    record crossing_${check}_wns_$instance [format %.1f [get_property [lindex $paths 0] slack]]
    report_checks -through $pins -path_delay $side -group_path_count 1 -sort_by_slack {*}$report_options > $out_dir/crossing_${check}_$instance.rpt
  }
  set inputs [get_ports -filter "direction == input"]
  set outputs [get_ports -filter "direction == output"]
  report_checks -from $inputs -path_delay $side -group_path_count 5 -sort_by_slack {*}$report_options > $out_dir/inputs_${check}.rpt
  report_checks -to $outputs -path_delay $side -group_path_count 5 -sort_by_slack {*}$report_options > $out_dir/outputs_${check}.rpt
}

# ONE REPORT FOR THE SESSION
set report [open $out_dir/report.txt w]
puts $report "Flat timing, mode $mode, corner $corner, slack in ps\n"
close $report
exec cat $out_dir/result.txt >> $out_dir/report.txt
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set parts [list ${check}_worst.rpt crossing_${check}_worst.rpt]
  foreach instance $partitions {
    lappend parts crossing_${check}_$instance.rpt
  }
  lappend parts inputs_${check}.rpt outputs_${check}.rpt ${check}_violators.rpt
  foreach part $parts {
    set report [open $out_dir/report.txt a]
    puts $report "\n==== [string toupper $check]: [file rootname $part]\n"
    close $report
    exec cat $out_dir/$part >> $out_dir/report.txt
  }
}

record run_s [expr {[clock seconds] - $start}]
foreach fault $faults {
  record fault $fault
}
record status done
close $result
if {[llength $faults]} {
  puts "flat timing $mode $corner: [join $faults {, }]"
  exit 1
}
