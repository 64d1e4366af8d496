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
# Every row_, cfg_ and out_ port, out_ready and rst_n meets a register of
# the top at the partition's pins. The figures cover the routed tops of
# runs 42 and 43 (propagated trees, extracted wires): the latest over the
# four instances at SS for -max, the earliest at FF for -min, in either
# mode, with about 20 ps to spare. out_ at -max and scan_in in function
# mode come from the routed tops of runs 44 and 45, which asked 569.1 and
# 348.7 ps. cfg_, rst_n and row_free's -min come from the routed top of
# run 54, which asked 465.1, 381.8 and 7.0 ps at u_part1, and out_'s -min
# from the routed top of run 56, which asked 22.3 ps in shift mode at
# u_part0. out_ keeps only 5 ps at -max, because its registers stand
# behind a clock gate and launch about 40 ps after the mean edge at SS,
# while at FF they launch before it, so a -min below 0 made hold repair
# buffer every out_ pin. A negative -min lets the data change before the
# partition's mean clock edge, because the top's registers are clocked
# ahead of it.
set input_latest    {row_* 330 cfg_* 480 rst_n 395 out_ready 200}
set input_earliest  {row_* 0 cfg_* 25 rst_n 25 out_ready -10}
set output_required {out_* 575 row_free* 500}
set output_hold     {out_* 0 row_free* 0}
set scan_in_earliest -20
set scan_in_latest 370
set partition_edge [at_mean_arrival $partition_clock]

if {$timing_mode eq "func"} {
    # ROW, PROGRAM AND RESULT PORTS
    foreach {ports latest} $input_latest {
        set_input_delay {*}$partition_edge -max $latest [get_ports $ports -filter "direction == input"]
    }
    foreach {ports earliest} $input_earliest {
        set_input_delay {*}$partition_edge -min $earliest [get_ports $ports -filter "direction == input"]
    }
    foreach {ports required} $output_required {
        set_output_delay {*}$partition_edge -max $required [get_ports $ports -filter "direction == output"]
    }
    foreach {ports hold} $output_hold {
        set_output_delay {*}$partition_edge -min $hold [get_ports $ports -filter "direction == output"]
    }

    # SCAN PORTS
    # scan_en is 0 in function mode, so no chain samples scan_in and scan_out
    # carries nothing. Shift mode times them. Here they keep only a bound, half
    # the shift period, as at the top's ports that they run to. scan_in also
    # takes a -max figure, because every timed input needs one, but the
    # bound decides its setup. Its hold keeps the shift figure: the
    # timing views are written in this mode, the top needs their hold arcs
    # at scan_in for its shift paths, and the layout flow repairs hold in
    # this mode only.
    set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
    set_input_delay {*}$partition_edge -max $scan_in_latest [get_ports scan_in*]
    set_input_delay {*}$partition_edge -min $scan_in_earliest [get_ports scan_in*]
} else {
    # SHIFT PORTS
    # The tester takes 4 ns at the top's ports and the wire across the die up
    # to 1 ns more, so every port gets half the shift period. Hold depends on
    # the trees alone and keeps the functional figures.
    set shift_inputs [get_ports {rst_n row_* cfg_* out_* scan_in*} -filter "direction == input"]
    set shift_outputs [get_ports {row_* out_* scan_out*} -filter "direction == output"]
    set_input_delay {*}$partition_edge -max 5000 $shift_inputs
    set_output_delay {*}$partition_edge -max 5000 $shift_outputs
    foreach {ports earliest} $input_earliest {
        set_input_delay {*}$partition_edge -min $earliest [get_ports $ports -filter "direction == input"]
    }
    foreach {ports hold} $output_hold {
        set_output_delay {*}$partition_edge -min $hold [get_ports $ports -filter "direction == output"]
    }

    # The chains enter from the top's own flops, and the scan outputs take
    # the earliest figure of the data outputs.
    set_input_delay {*}$partition_edge -min $scan_in_earliest [get_ports scan_in*]
    set_output_delay {*}$partition_edge -min [tcl::mathfunc::min {*}[dict values $output_hold]] [get_ports scan_out*]
}
