#!/usr/bin/env tclsh

lassign $argv fault dir

proc load {name} {
    global dir
    set channel [open [file join $dir $name]]
    set text [read $channel]
    close $channel
    return $text
}

proc save {name text} {
    global dir
    set channel [open [file join $dir $name] w]
    puts -nonewline $channel $text
    close $channel
}

# Each edit must change the file, or the case would test nothing.
proc edit {name pattern replacement} {
    global fault
    set text [load $name]
    if {[regsub -- $pattern $text $replacement text] != 1} {
        error "$fault: pattern not found in $name"
    }
    save $name $text
}

switch -- $fault {
    obs_over_pins {
        # The fault of an obstruction over the whole outline, pins included
        edit ddr5_phy.lef {(  OBS\n(?:[^\n]*\n)*?      LAYER M5 ;\n)} "\\1        RECT 0.000 0.000 160.000 55.000 ;\n"
    }
    ck_ref_outside_pll {
        edit ddr5_phy.lef {(PIN ck_ref\n(?:[^\n]*\n){4}        RECT )156\.000 54\.616 156\.024} {\1120.000 54.616 120.024}
    }
    stripe_into_pll {
        edit ddr5_phy.lef {(RECT [0-9.]+ 0\.000 [0-9.]+ )34\.500} {\155.000}
    }
    ff_hold_short {
        edit ddr5_phy_ff.lib {(hold_rising ;\n\s+rise_constraint \(scalar\) \{\n\s+values \(")30} {\120}
    }
    ss_output_early {
        edit ddr5_phy_ss.lib {(pin \(dfi_rddata_valid_b_p1\) \{\n(?:[^\n]*\n){6}\s+values \(")260} {\1240}
    }
    tt_pin_dropped {
        edit ddr5_phy_tt.lib {    pin \(dfi_reset_n\) \{\n(?:[^\n]*\n)*?    \}\n} {}
    }
    stale_view {
        # Harmless to every rule, so only the comparison with the
        # generator's output can find it
        edit ddr5_phy.lef {(      LAYER M1 ;\n)} "\\1        RECT 0.000 0.000 1.000 1.000 ;\n"
    }
    default {
        error "unknown case $fault"
    }
}
