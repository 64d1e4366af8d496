source flow/config/asap7.tcl

set corner $::env(CORNER)
set out_file $::env(ARCS_OUT)

# ONE CORNER
# Either the routed level on its parasitics, or its timing view as the one
# cell of a wrapper, as the top would read it.
foreach lib [concat [corner_libs [string toupper $corner]] [list $sram_lib] $::env(VIEW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $::env(DESIGN)]} {
  puts "liberty arcs: link_design failed"
  exit 1
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS AS THE VIEW WAS WRITTEN
# The function mode behind the tree, without the port drivers, so that
# every port switches in 0 ps and every output drives the constraints'
# load. The port budgets and the uncertainty are then replaced by zero
# delays from the clock port, so that each slack reads as the arc itself.
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
set clock [get_clocks $::env(CLOCK)]
unset_clock_uncertainty -setup -hold $clock

set inputs {}
foreach pattern $::env(ARC_INPUTS) {
  lappend inputs {*}[get_ports -quiet $pattern -filter "direction == input"]
}
set outputs {}
foreach pattern $::env(ARC_OUTPUTS) {
  lappend outputs {*}[get_ports -quiet $pattern -filter "direction == output"]
}
if {![llength $inputs] || ![llength $outputs]} {
  puts "liberty arcs: no ports match $::env(ARC_INPUTS) or $::env(ARC_OUTPUTS)"
  exit 1
}
unset_input_delay $inputs
unset_output_delay $outputs
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# ARCS BY PORT AND EDGE
# Setup and hold at an input are the capturing edge's time less the slack,
# since the data leaves the port at 0. Clock to output is the arrival.
set period [$clock period]
set arcs [open $out_file w]
puts $arcs "port\tarc\tedge\tps"
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {arc delay_type} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set capture [expr {[[$end target_clk_edge] time] + ($arc eq "setup" ? $period : 0)}]
        set value [expr {($capture - [$end slack]) * 1e12}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts $arcs [format "%s\t%s\t%s\t%.2f" $name $arc $edge $worst]
      }
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {arc delay_type} {clock_to_output_max max clock_to_output_min min} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_unconstrained]} {
          puts $arcs [format "%s\t%s\t%s\t%.2f" $name $arc $edge [expr {[$end data_arrival_time] * 1e12}]]
          break
        }
      }
    }
  }
}
close $arcs

# A few whole paths for the record
set sample_input [lindex $inputs 0]
set sample_output [lindex $outputs 0]
report_checks -from $sample_input -path_delay min_max -format full_clock_expanded > $::env(ARCS_REPORT)
report_checks -to $sample_output -path_delay min_max -format full_clock_expanded >> $::env(ARCS_REPORT)
puts "liberty arcs: [llength $inputs] inputs and [llength $outputs] outputs measured at $corner"
