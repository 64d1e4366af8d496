source flow/scripts/load.tcl

read_checkpoint 4_place
setup_timing
estimate_parasitics -placement

# PARTITION PORT BUDGETS
# Ideal clocks at the top. An input's figure is its arrival at the partition
# pin; an output's is what the top's path behind the pin asks of it (wire
# and the spine register's setup or hold). SS gives the latest over the
# four instances, FF the earliest.
set side [expr {$corner eq "ff" ? "min" : "max"}]
set period 714.0
set groups {
  input  {row_* cfg_* rst_n out_ready}
  output {out_* row_free*}
}
set results [open $report_dir/port_budgets_$corner.txt w]
foreach {direction patterns} $groups {
  foreach pattern $patterns {
    set figure ""
    set where ""
    set count 0
    foreach inst {u_part0 u_part1 u_part2 u_part3} {
      foreach pin [get_pins $inst/$pattern] {
        if {[get_property $pin direction] ne $direction} {
          continue
        }
        if {$direction eq "input"} {
          set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
        } else {
          set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
        }
        if {$path eq ""} {
          continue
        }
        incr count
        set at_pin ""
        foreach point [get_property $path points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set at_pin [get_property $point arrival]
          }
          set end $point
        }
        if {$direction eq "input"} {
          set value [get_property $end arrival]
        } else {
          # Required time at the pin, turned into an output delay
          set behind [expr {[get_property $end arrival] - $at_pin}]
          set required [expr {[get_property $path required] - $behind}]
          set value [expr {$side eq "max" ? $period - $required : -$required}]
        }
        set later [expr {$side eq "max" ? $value > $figure : $value < $figure}]
        if {$figure eq "" || $later} {
          set figure $value
          set where [get_full_name $pin]
        }
      }
    }
    if {$count == 0} {
      error "no timed path at the $direction pins $pattern"
    }
    puts $results [format "%s %-10s %s %3d pins %7.1f ps at %s" $direction $pattern $side $count $figure $where]
  }
}
close $results
