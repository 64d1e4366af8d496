set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set sources  $::env(SYNTH_SOURCES)
set params   [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set boxes    [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set threads  [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

set_thread_count $threads

source flow/config/asap7.tcl

# LIBRARIES
# The first library sets the units, and macro views come last.
foreach lib $ss_libs {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

set_dont_use $dont_use

# Each constant output gets a tie cell of its own, so the scan stitching
# can take over the scan_out ports that the RTL ties low.
set_tie_cells -high $tie_high -low $tie_low -per_port

# SOURCES
set rtl_options [list -top $top]
foreach param $params {
  lappend rtl_options -parameter $param
}
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# REGISTERS
# Registers pair by name with the RTL, so the RTL-level checks and the
# equivalence proof see every register that the source writes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints may source the sign-off's SDC procedures.
if {[info exists ::env(SYNTH_SDC_DIR)]} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v
if {$boxes eq ""} {
  write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
}
