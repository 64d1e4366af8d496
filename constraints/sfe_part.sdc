# MODE
# Sign-off names the mode in SIGNOFF_MODE. Synthesis and the layout flow read
# this file without it and get the functional mode.
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
    error "sfe_part.sdc: mode $timing_mode is neither func nor shift"
}

set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCKS
# The top's clock muxes put clk_core or scan_clk on the partition's clk port.
if {$timing_mode eq "func"} {
    create_clock -name clk_core -period 714 [get_ports clk]
    set partition_clock clk_core
} else {
    create_clock -name scan_clk -period 10000 [get_ports clk]
    set partition_clock scan_clk
}

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE PINS
set test_value [expr {$timing_mode eq "shift"}]

# Both pins are static in each mode, as at the top's ports that drive them.
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS
# Set port_drivers to 0 to leave them out, as for the timing views, which would
# otherwise count the driver's delay into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT LOADS
set_load 5 [all_outputs]

# PORT BUDGETS
# Every row_, cfg_ and out_ port and rst_n meets a register of the top's
# spine at the pair's pins. These are floorplan estimates, to be replaced by
# figures measured on the placed top.
set input_latest 160     ;# farthest instance
set input_earliest -5    ;# nearest instance
set output_required 80   ;# farthest instance
set output_hold -45      ;# nearest instance
set partition_edge [at_mean_arrival $partition_clock]

if {$timing_mode eq "func"} {
    # ROW, PROGRAM AND RESULT PORTS
    set data_inputs [get_ports {rst_n row_* cfg_* out_*} -filter "direction == input"]
    set data_outputs [get_ports {row_* out_*} -filter "direction == output"]
    set_input_delay {*}$partition_edge -max $input_latest $data_inputs
    set_input_delay {*}$partition_edge -min $input_earliest $data_inputs
    set_output_delay {*}$partition_edge -max $output_required $data_outputs
    set_output_delay {*}$partition_edge -min $output_hold $data_outputs

    # SCAN PORTS
    # scan_en is 0 in function mode, so no chain samples scan_in and scan_out
    # carries nothing. Shift mode times them. Here they keep only a bound, half
    # the shift period, as at the top's ports that they run to.
    set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
} else {
    # SHIFT PORTS
    # The tester takes 4 ns at the top's ports and the wire across the die up
    # to 1 ns more, so every port gets half the shift period. Hold depends on
    # the trees alone and keeps the functional figures.
    set shift_inputs [get_ports {rst_n row_* cfg_* out_* scan_in*} -filter "direction == input"]
    set shift_outputs [get_ports {row_* out_* scan_out*} -filter "direction == output"]
    set_input_delay {*}$partition_edge -max 5000 $shift_inputs
    set_input_delay {*}$partition_edge -min $input_earliest $shift_inputs
    set_output_delay {*}$partition_edge -max 5000 $shift_outputs
    set_output_delay {*}$partition_edge -min $output_hold $shift_outputs
}
