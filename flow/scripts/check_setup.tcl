source flow/scripts/load.tcl

read_checkpoint 4_place
setup_timing
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained_$::env(SIGNOFF_MODE).txt
