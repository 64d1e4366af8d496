source flow/config/asap7.tcl

set corner $::env(CORNER)

# NETLIST AT ONE CORNER
foreach lib [concat [corner_libs [string toupper $corner]] [list $sram_lib] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $::env(DESIGN)]} {
  puts "sdc: link_design failed"
  exit 1
}

# CONSTRAINTS
# Every message from here on counts against the file.
puts "sdc: reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "sdc: read_sdc stopped: $message"
  exit 1
}
puts "sdc: read"
report_clock_properties
foreach clock [all_clocks] {
  set sources [get_full_name [get_property $clock sources]]
  puts [format "clock %s %.1f %s" [get_name $clock] [expr {[get_property $clock period]}] $sources]
}
