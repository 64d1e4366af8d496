source flow/config/asap7.tcl
source flow/config/$::env(DESIGN).tcl

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {} {
  foreach lib [concat [set ::${::corner}_libs] $::macro_libs] {
    read_liberty $lib
  }
}

proc read_checkpoint {stage} {
  read_db $::build_dir/$stage.odb
  read_libraries
}

proc save_checkpoint {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# SS timing with 5% on-chip variation
proc setup_timing {} {
  read_sdc $::env(SDC)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  source $::rc_script
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, which stops the drop
  # analysis. These are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
