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
    error "sfe_top.sdc: mode $timing_mode is neither func nor shift"
}

set_cmd_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name ck_ref -period 357 [get_ports ck_ref]

if {$timing_mode eq "func"} {
    # The PHY's PLL divides ck_ref by two and drives the core tree from its clk_core pin.
    create_generated_clock -name clk_core -source [get_ports ck_ref] -divide_by 2 [get_pins u_phy/clk_core]

    create_clock -name pclk -period 5000 [get_ports pclk]

    # Forwarded clk_core for the memory controller, a leaf of the core tree.
    create_generated_clock -name ctrl_clk -source [get_pins u_phy/clk_core] -master_clock clk_core -divide_by 1 [get_ports ctrl_clk]
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]

    # In shift the core tree carries scan_clk, and ctrl_clk forwards it.
    create_generated_clock -name ctrl_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports ctrl_clk]
}

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE PINS
set test_value [expr {$timing_mode eq "shift"}]

# Both pins are static in each mode, and test_mode selects the clock at u_core_clock_mux and u_apb_clock_mux.
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# The idle clock port is held low in each mode. Synthesis maps the clock
# muxes to gates with a consensus term, through which it would otherwise
# reach the trees as data.
if {$timing_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_clk]
} else {
    set_case_analysis 0 [get_ports pclk]

    # The PLL's output is deselected at u_core_clock_mux as well. Held low, it
    # is not timed as data into the mux against scan_clk.
    set_case_analysis 0 [get_pins u_phy/clk_core]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS
# Set port_drivers to 0 to leave them out, as for timing views, which would
# otherwise count the driver's delay into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT LOADS
set_load 5 [all_outputs]

# BUDGET REFERENCE
# Port budgets count from the register nearest the mean clock arrival at
# the top's own registers, where ctrl_clk is balanced. A flat timing
# session of both levels names the partitions' registers in
# port_reference_skip, since their later arrivals would move the mean.
proc port_edge {clock} {
    if {![info exists ::port_reference_skip]} {
        return [at_mean_arrival $clock]
    }
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set skip 0
        foreach pattern $::port_reference_skip {
            if {[string match $pattern $name]} {
                set skip 1
                break
            }
        }
        if {!$skip} {
            dict set arrivals $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        }
    }
    if {![dict size $arrivals]} {
        error "port_edge: no register of $clock outside $::port_reference_skip"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set aim [expr {$mean + ([info exists ::port_reference_offset] ? $::port_reference_offset : 0.0)}]
    set nearest ""
    set gap 1e30
    dict for {name arrival} $arrivals {
        if {abs($arrival - $aim) < $gap} {
            set gap [expr {abs($arrival - $aim)}]
            set nearest $name
        }
    }
    set ::port_reference_chosen($clock) [list $nearest [dict get $arrivals $nearest] $mean [dict size $arrivals]]
    return [list -clock $clock -reference_pin [get_pins $nearest]]
}

if {$timing_mode eq "func"} {
    # DFI PASS-THROUGH
    set core_edge [port_edge clk_core]
    set mc_inputs [get_ports mc_* -filter "direction == input"]
    set mc_outputs [get_ports mc_* -filter "direction == output"]
    set_input_delay {*}$core_edge -max 320 $mc_inputs
    set_input_delay {*}$core_edge -min 0 $mc_inputs
    set_output_delay {*}$core_edge -max 320 $mc_outputs
    set_output_delay {*}$core_edge -min 0 $mc_outputs

    # RESULT STREAM
    set res_outputs [get_ports res_* -filter "direction == output"]
    set_input_delay {*}$core_edge -max 355 [get_ports res_ready]
    set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
    set_output_delay {*}$core_edge -max 285 $res_outputs
    set_output_delay {*}$core_edge -min 0 $res_outputs

    # SCAN PORTS
    # scan_en is 0 in function mode, so no chain samples scan_in and scan_out
    # carries nothing. Shift mode times them. Here they keep only a bound, half
    # the shift period, since at 714 ps the wire across the die does not fit.
    set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]

    # APB
    set apb_edge [port_edge pclk]
    set apb_inputs [get_ports apb_* -filter "direction == input"]
    set apb_outputs [get_ports apb_* -filter "direction == output"]
    set_input_delay {*}$apb_edge -max 2500 $apb_inputs
    set_input_delay {*}$apb_edge -min 0 $apb_inputs
    set_output_delay {*}$apb_edge -max 2500 $apb_outputs
    set_output_delay {*}$apb_edge -min 0 $apb_outputs

    # ASYNCHRONOUS RESETS
    # rst_n and presetn fall at any time and rise through u_core_reset_sync and
    # u_apb_reset_sync, so one clk_core period bounds them in place of a budget.
    set_max_delay -ignore_clock_latency 714 -from [get_ports {rst_n presetn}]
    set_false_path -hold -from [get_ports {rst_n presetn}]

    # APB TO CORE CROSSING
    # Register accesses cross by a request and acknowledge handshake. The data
    # of either direction is held until the far side's two-stage synchronizer
    # has passed the request or the acknowledge, which takes at least two of
    # its periods, so one clk_core period bounds each path and hold is not checked.
    set_max_delay -ignore_clock_latency 714 -from [get_clocks pclk] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 714 -from [get_clocks clk_core] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
} else {
    # SHIFT PORTS
    # The tester holds both asynchronous resets high while the chains shift,
    # since the synchronizers are bypassed in test mode and a reset would
    # clear the chains' flops. It drives and samples every other data port
    # on scan_clk and takes 4 ns of the period at each.
    set_case_analysis 1 [get_ports {rst_n presetn}]
    set scan_edge [port_edge scan_clk]
    set shift_inputs [get_ports {mc_* res_* apb_* scan_in*} -filter "direction == input"]
    set shift_outputs [get_ports {mc_* res_* apb_* scan_out*} -filter "direction == output"]
    set_input_delay {*}$scan_edge -max 4000 $shift_inputs
    set_input_delay {*}$scan_edge -min 0 $shift_inputs
    set_output_delay {*}$scan_edge -max 4000 $shift_outputs
    set_output_delay {*}$scan_edge -min 0 $shift_outputs
}
