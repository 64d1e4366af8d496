#!/usr/bin/env tclsh

set out_dir [file dirname [file normalize [info script]]]
foreach {option value} $argv {
    switch -- $option {
        -out {set out_dir $value}
        default {error "unknown option $option"}
    }
}
set script_name views/gen_phy_views.tcl

# OUTLINE
# Lengths are integers in nm, which is one LEF database unit.
set width 160000
set height 55000
set pll_west 140000                    ;# north-east PLL corner
set pll_south 35000

# PORTS
# Each entry: name, direction, bus width (0 for a single pin), kind.
set ports {}
lappend ports [list ck_ref input 0 reference_clock]
lappend ports [list dfi_clk input 0 interface_clock]
lappend ports [list clk_core output 0 core_clock]
foreach sub {a b} {
    foreach phase {p0 p1} {
        lappend ports [list dfi_address_${sub}_${phase} input 14 sampled]
        lappend ports [list dfi_cs_n_${sub}_${phase} input 0 sampled]
        lappend ports [list dfi_wrdata_${sub}_${phase} input 80 sampled]
        lappend ports [list dfi_wrdata_en_${sub}_${phase} input 0 sampled]
        lappend ports [list dfi_rddata_${sub}_${phase} output 80 launched]
        lappend ports [list dfi_rddata_valid_${sub}_${phase} output 0 launched]
    }
}
lappend ports [list dfi_reset_n input 0 sampled]

proc bits {name bus_width} {
    if {$bus_width == 0} {
        return [list $name]
    }
    set names {}
    for {set bit 0} {$bit < $bus_width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# PIN ORDER
# West to east: write data, read data, then command and status next to
# dfi_clk. Bit 0 of every bus is its westmost pin.
set write_group {}
set read_group {}
set command_group {}
foreach sub {a b} {
    foreach phase {p0 p1} {
        lappend write_group {*}[bits dfi_wrdata_${sub}_${phase} 80]
        lappend read_group {*}[bits dfi_rddata_${sub}_${phase} 80]
        lappend command_group dfi_cs_n_${sub}_${phase}
        lappend command_group {*}[bits dfi_address_${sub}_${phase} 14]
        lappend command_group dfi_wrdata_en_${sub}_${phase}
        lappend command_group dfi_rddata_valid_${sub}_${phase}
    }
}
lappend command_group dfi_reset_n

# SIGNAL PIN PLACEMENT
# M5 tracks of the platform lie at x = 12 + 48 n. Pins take every fourth
# track, so three free tracks separate neighbours, and groups lie 768 nm
# apart. The macro must be placed at an x that is a multiple of 192 nm to
# keep these pins, and the M7 stripes, on the top's tracks.
set pin_layer M5
set pin_width 24
set pin_length 384
set pin_pitch 192
set group_gap 576
set dfi_clk_x 139404
set pin_x [dict create dfi_clk $dfi_clk_x clk_core 144012 ck_ref 156012]
set cursor $dfi_clk_x
foreach group [list $command_group $read_group $write_group] {
    incr cursor -$group_gap
    foreach name [lreverse $group] {
        incr cursor -$pin_pitch
        dict set pin_x $name $cursor
    }
}

proc pin_rect {center_x} {
    global pin_width pin_length height
    set half [expr {$pin_width / 2}]
    return [list [expr {$center_x - $half}] [expr {$height - $pin_length}] \
                [expr {$center_x + $half}] $height]
}

# SUPPLY STRIPES
# M7 tracks lie at x = 16 + 64 n. Stripes take the widest M7 width of the
# width table, alternate VDD and VSS every 4.8 um, and stop below the PLL
# corner where the top's M8 straps are left out.
set supply_layer M7
set stripe_width 544
set stripe_pitch 9600
set stripe_count 16
set short_stripe_top [expr {$pll_south - 500}]
set supply_rects [dict create VDD {} VSS {}]
foreach {net first_x} {VDD 2384 VSS 7184} {
    for {set index 0} {$index < $stripe_count} {incr index} {
        set center_x [expr {$first_x + $index * $stripe_pitch}]
        set west [expr {$center_x - $stripe_width / 2}]
        set east [expr {$center_x + $stripe_width / 2}]
        set top $height
        if {$east > $pll_west} {
            set top $short_stripe_top
        }
        dict lappend supply_rects $net [list $west 0 $east $top]
    }
}

# OBSTRUCTIONS
# Every routing layer up to M7 is blocked over the outline. The pin layer
# and the layer above are cut back around each signal pin, and M7 around
# each stripe, so the top can reach every pin on its own layer from the
# edge and by a via from above. The technology LEF sets USEMINSPACING OBS
# OFF, so the router holds a wire 72 nm, the wide-metal spacing, from an
# obstruction, and the cut-back is that wide. Obstruction pieces narrower
# than two such spacings are left out, which opens one band along each
# group of pins.
proc grow {rect margin} {
    global width height
    lassign $rect x0 y0 x1 y1
    return [list [expr {max(0, $x0 - $margin)}] [expr {max(0, $y0 - $margin)}] \
                [expr {min($width, $x1 + $margin)}] [expr {min($height, $y1 + $margin)}]]
}

# Splits the outline less the holes into rectangles, one horizontal slab
# at a time, and joins pieces of equal x extent across slabs.
proc outline_minus {holes min_piece} {
    global width height
    set ys [list 0 $height]
    foreach hole $holes {
        lappend ys [lindex $hole 1] [lindex $hole 3]
    }
    set ys [lsort -integer -unique $ys]
    set open [dict create]
    set rects {}
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set bottom [lindex $ys $i]
        set top [lindex $ys [expr {$i + 1}]]
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend cuts [list $x0 $x1]
            }
        }
        set intervals {}
        set cursor 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 - $cursor >= $min_piece} {
                lappend intervals [list $cursor $x0]
            }
            set cursor [expr {max($cursor, $x1)}]
        }
        if {$width - $cursor >= $min_piece} {
            lappend intervals [list $cursor $width]
        }
        set still_open [dict create]
        foreach interval $intervals {
            if {[dict exists $open $interval]} {
                dict set still_open $interval [dict get $open $interval]
            } else {
                dict set still_open $interval $bottom
            }
        }
        dict for {interval start} $open {
            if {![dict exists $still_open $interval]} {
                lappend rects [list [lindex $interval 0] $start [lindex $interval 1] $bottom]
            }
        }
        set open $still_open
    }
    dict for {interval start} $open {
        lappend rects [list [lindex $interval 0] $start [lindex $interval 1] $height]
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $rects]]
}

set signal_pins {}
foreach port $ports {
    lassign $port name direction bus_width kind
    lappend signal_pins {*}[bits $name $bus_width]
}
set clearance 72
set pin_holes {}
foreach name $signal_pins {
    lappend pin_holes [grow [pin_rect [dict get $pin_x $name]] $clearance]
}
set stripe_holes {}
dict for {net rects} $supply_rects {
    foreach rect $rects {
        lappend stripe_holes [grow $rect $clearance]
    }
}
set outline [list 0 0 $width $height]
set obstructions [dict create]
foreach layer {M1 M2 M3 M4} {
    dict set obstructions $layer [list $outline]
}
dict set obstructions M5 [outline_minus $pin_holes [expr {2 * $clearance}]]
dict set obstructions M6 [outline_minus $pin_holes [expr {2 * $clearance}]]
dict set obstructions M7 [outline_minus $stripe_holes [expr {2 * $clearance}]]

# LEF
proc um {length} {
    return [format %.3f [expr {$length / 1000.0}]]
}

proc rect_line {rect} {
    lassign $rect x0 y0 x1 y1
    return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

set lef {}
lappend lef "# Generated by $script_name from the requirements' figures. Do not edit."
lappend lef "VERSION 5.8 ;"
lappend lef "BUSBITCHARS \"\[\]\" ;"
lappend lef "DIVIDERCHAR \"/\" ;"
lappend lef ""
lappend lef "MACRO ddr5_phy"
lappend lef "  CLASS BLOCK ;"
lappend lef "  FOREIGN ddr5_phy 0 0 ;"
lappend lef "  ORIGIN 0 0 ;"
lappend lef "  SIZE [um $width] BY [um $height] ;"
foreach port $ports {
    lassign $port name direction bus_width kind
    set use SIGNAL
    if {[string match *clock $kind]} {
        set use CLOCK
    }
    foreach pin [bits $name $bus_width] {
        lappend lef "  PIN $pin"
        lappend lef "    DIRECTION [string toupper $direction] ;"
        lappend lef "    USE $use ;"
        lappend lef "    PORT"
        lappend lef "      LAYER $pin_layer ;"
        lappend lef [rect_line [pin_rect [dict get $pin_x $pin]]]
        lappend lef "    END"
        lappend lef "  END $pin"
    }
}
foreach {net use} {VDD POWER VSS GROUND} {
    lappend lef "  PIN $net"
    lappend lef "    DIRECTION INOUT ;"
    lappend lef "    USE $use ;"
    lappend lef "    PORT"
    lappend lef "      LAYER $supply_layer ;"
    foreach rect [dict get $supply_rects $net] {
        lappend lef [rect_line $rect]
    }
    lappend lef "    END"
    lappend lef "  END $net"
}
lappend lef "  OBS"
dict for {layer rects} $obstructions {
    lappend lef "      LAYER $layer ;"
    foreach rect $rects {
        lappend lef [rect_line $rect]
    }
}
lappend lef "  END"
lappend lef "END ddr5_phy"
lappend lef ""
lappend lef "END LIBRARY"

set channel [open [file join $out_dir ddr5_phy.lef] w]
puts $channel [join $lef \n]
close $channel

# CORNERS
# Conditions follow the platform's NLDM libraries of each corner. The
# clk_core insertion is 150 ps at SS and scales with the kit's buffer
# delay at the other corners, and so do the output transitions.
set corners {
    ss {condition PVT_0P63V_100C voltage 0.63 temperature 100
        output_delay 260 output_transition 20 clock_insertion 150 clock_transition 20}
    tt {condition PVT_0P7V_25C voltage 0.7 temperature 25
        output_delay 260 output_transition 14 clock_insertion 106 clock_transition 14}
    ff {condition PVT_0P77V_0C voltage 0.77 temperature 0
        output_delay 0 output_transition 11 clock_insertion 79 clock_transition 11}
}
set input_setup 90
set input_hold 30
set input_capacitance 1.0
set output_max_capacitance 46.08
set leakage_pw 1000000

# LIBERTY
proc scalar_group {name value} {
    return [list "        $name (scalar) {" "          values (\"$value\") ;" "        }"]
}

proc pin_body {kind corner} {
    global input_setup input_hold input_capacitance output_max_capacitance
    set body {}
    switch -- $kind {
        reference_clock -
        interface_clock {
            lappend body "      direction : input ;"
            lappend body "      clock : true ;"
            lappend body "      capacitance : $input_capacitance ;"
        }
        sampled {
            lappend body "      direction : input ;"
            lappend body "      capacitance : $input_capacitance ;"
            foreach {type value} [list setup_rising $input_setup hold_rising $input_hold] {
                lappend body "      timing () {"
                lappend body "        related_pin : \"dfi_clk\" ;"
                lappend body "        timing_type : $type ;"
                lappend body {*}[scalar_group rise_constraint $value]
                lappend body {*}[scalar_group fall_constraint $value]
                lappend body "      }"
            }
        }
        launched -
        core_clock {
            set related dfi_clk
            set delay [dict get $corner output_delay]
            set transition [dict get $corner output_transition]
            if {$kind eq "core_clock"} {
                set related ck_ref
                set delay [dict get $corner clock_insertion]
                set transition [dict get $corner clock_transition]
            }
            lappend body "      direction : output ;"
            lappend body "      max_capacitance : $output_max_capacitance ;"
            lappend body "      timing () {"
            lappend body "        related_pin : \"$related\" ;"
            lappend body "        timing_type : rising_edge ;"
            lappend body {*}[scalar_group cell_rise $delay]
            lappend body {*}[scalar_group cell_fall $delay]
            lappend body {*}[scalar_group rise_transition $transition]
            lappend body {*}[scalar_group fall_transition $transition]
            lappend body "      }"
        }
    }
    lappend body "      related_power_pin : VDD ;"
    lappend body "      related_ground_pin : VSS ;"
    return $body
}

foreach {corner_name corner} $corners {
    set condition [dict get $corner condition]
    set voltage [dict get $corner voltage]
    set temperature [dict get $corner temperature]
    set lib {}
    lappend lib "/* Generated by $script_name from the requirements' figures. Do not edit. */"
    lappend lib "library (ddr5_phy_$corner_name) {"
    lappend lib "  delay_model : table_lookup ;"
    lappend lib "  time_unit : \"1ps\" ;"
    lappend lib "  voltage_unit : \"1V\" ;"
    lappend lib "  current_unit : \"1mA\" ;"
    lappend lib "  pulling_resistance_unit : \"1kohm\" ;"
    lappend lib "  leakage_power_unit : \"1pW\" ;"
    lappend lib "  capacitive_load_unit (1, ff) ;"
    lappend lib "  nom_process : 1 ;"
    lappend lib "  nom_temperature : $temperature ;"
    lappend lib "  nom_voltage : $voltage ;"
    lappend lib "  voltage_map (VDD, $voltage) ;"
    lappend lib "  voltage_map (VSS, 0) ;"
    lappend lib "  operating_conditions ($condition) {"
    lappend lib "    process : 1 ;"
    lappend lib "    temperature : $temperature ;"
    lappend lib "    voltage : $voltage ;"
    lappend lib "  }"
    lappend lib "  default_operating_conditions : $condition ;"
    lappend lib "  input_threshold_pct_rise : 50 ;"
    lappend lib "  input_threshold_pct_fall : 50 ;"
    lappend lib "  output_threshold_pct_rise : 50 ;"
    lappend lib "  output_threshold_pct_fall : 50 ;"
    lappend lib "  slew_lower_threshold_pct_rise : 10 ;"
    lappend lib "  slew_upper_threshold_pct_rise : 90 ;"
    lappend lib "  slew_lower_threshold_pct_fall : 10 ;"
    lappend lib "  slew_upper_threshold_pct_fall : 90 ;"
    lappend lib "  slew_derate_from_library : 1 ;"
    lappend lib "  default_max_transition : 320 ;"
    lappend lib "  default_fanout_load : 1 ;"
    lappend lib "  default_cell_leakage_power : 0 ;"
    lappend lib "  default_input_pin_cap : $input_capacitance ;"
    lappend lib "  default_output_pin_cap : 0 ;"
    lappend lib "  default_inout_pin_cap : 0 ;"
    foreach bus_width {14 80} {
        lappend lib "  type (bus$bus_width) {"
        lappend lib "    base_type : array ;"
        lappend lib "    data_type : bit ;"
        lappend lib "    bit_width : $bus_width ;"
        lappend lib "    bit_from : [expr {$bus_width - 1}] ;"
        lappend lib "    bit_to : 0 ;"
        lappend lib "    downto : true ;"
        lappend lib "  }"
    }
    lappend lib "  cell (ddr5_phy) {"
    lappend lib "    area : [expr {$width / 1000 * $height / 1000}] ;"
    lappend lib "    is_macro_cell : true ;"
    lappend lib "    interface_timing : true ;"
    lappend lib "    dont_use : true ;"
    lappend lib "    dont_touch : true ;"
    lappend lib "    cell_leakage_power : $leakage_pw ;"
    lappend lib "    pg_pin (VDD) {"
    lappend lib "      voltage_name : VDD ;"
    lappend lib "      pg_type : primary_power ;"
    lappend lib "    }"
    lappend lib "    pg_pin (VSS) {"
    lappend lib "      voltage_name : VSS ;"
    lappend lib "      pg_type : primary_ground ;"
    lappend lib "    }"
    foreach port $ports {
        lassign $port name direction bus_width kind
        set group [expr {$bus_width == 0 ? "pin" : "bus"}]
        lappend lib "    $group ($name) {"
        if {$bus_width > 0} {
            lappend lib "      bus_type : bus$bus_width ;"
        }
        lappend lib {*}[pin_body $kind $corner]
        lappend lib "    }"
    }
    lappend lib "  }"
    lappend lib "}"

    set channel [open [file join $out_dir ddr5_phy_$corner_name.lib] w]
    puts $channel [join $lib \n]
    close $channel
}
