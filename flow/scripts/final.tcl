source flow/scripts/load.tcl
source flow/scripts/corners.tcl

read_checkpoint_corners 5_route
setup_tree_timing

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_checkpoint 6_final
write_verilog $build_dir/6_final.v

# TIMING ON EXTRACTED WIRES
# The constraints are read again on the extracted wires, as sign-off reads
# them, so that the port budgets count from the same mean arrival.
extract_wires 6_final
read_sdc $::env(SDC)
write_timing_reports final
write_summary final

# CHECKS
# The router's own count of violations and the wiring check come from the
# hook.
check_placement
if {[info exists ::env(ROUTE_CHECK_HOOK)]} {
  source $::env(ROUTE_CHECK_HOOK)
}
