source flow/scripts/load.tcl
source flow/scripts/corners.tcl

# GATE ON THE GLOBAL ROUTE
# Detailed routing starts only where setup at global route is above the
# level's floors at both corners.
set setup_floor $route_setup_floor
set summary [open $report_dir/grt.txt]
set grt [dict create {*}[read $summary]]
close $summary
if {[dict get $grt wns_ps] < $setup_floor || [dict get $grt hold_ss_ps] < $route_hold_floor || [dict get $grt hold_ff_ps] < $route_hold_floor} {
  error "timing at global route not near met: $grt"
}

read_checkpoint_corners 5_1_grt
setup_tree_timing
set_dont_use $dont_use

# OUTPUT PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic. An
# output driven straight by a register or a gate, as where a scan chain
# ends on a pin register, gets a buffer that drives the port alone. It is
# put in here, with every other cell locked, so that the clock tree and
# the repairs before it see the same netlist in every run.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_buffer]
    if {[catch {get_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    lappend port_buffers $buffer_name
    puts "output [$bterm getName]: buffer $buffer_name"
  }
}
if {[llength $port_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $port_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(NET_LAYER_HOOK)]} {
  source $::env(NET_LAYER_HOOK)
}
global_route -congestion_iterations 30 -congestion_report_file $report_dir/grt_congestion_again.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check finds
# nothing and no diode is needed. It is run to show that.
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# HOLD ON EXTRACTED WIRES
# At the top the clock trunk's span from the band to the channel crosses
# the spine, which has no row for a buffer. The global route priced that
# wire about 20 ps short at FF (run 41b), so the upper pair's inputs came
# out of detailed routing short of hold. Where the level sets
# routed_hold_margin, hold is repaired once more on the extracted wires,
# in both modes, and only the new cells are placed and routed.
extract_wires 5_route
if {[info exists routed_hold_margin]} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  free_scan_enable
  repair_timing -hold -hold_margin $routed_hold_margin
  if {[info exists shift_hold_repair] && $shift_hold_repair} {
    set ::shift_hold_margin $routed_shift_hold_margin
    repair_shift_hold
  }
  if {[info exists routed_net_derate]} {
    set_timing_derate -late -net_delay $routed_net_derate
  }
  repair_timing -setup -setup_margin $setup_margin
  set_timing_derate -late -net_delay 1.05
  set locked {}
  dict for {name master} $kept {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc_hold.rpt -verbose 1
  extract_wires 5_route
}

# SETUP ON EXTRACTED WIRES
# Where the level sets routed_setup_vt, a register that ends a path still
# short of setup at SS takes that threshold flavour of its own cell, and
# then the register that starts such a path. Flavours share one footprint,
# so no cell or wire moves. Paths from or to ports are left to their
# budgets, which this timer reads pessimistically.
if {[info exists routed_setup_vt]} {
  foreach side {endpoint startpoint} {
    foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
        continue
      }
      set pin [expr {$side eq "endpoint" ? $end : $start}]
      set cell [get_cells -of_objects [get_pins $pin]]
      set master [get_property $cell ref_name]
      regsub {_(L|R|SL)$} $master "_$routed_setup_vt" flavour
      if {$flavour ne $master && [llength [get_lib_cells -quiet */$flavour]]} {
        replace_cell [get_full_name $cell] $flavour
        puts "setup on extracted wires: [get_full_name $cell] $master to $flavour"
      }
    }
  }
}

# Setup and hold left on extracted wires are for the ECO stage.
write_summary route_before_fill

# FILL
# Fillers only: decap cells put in after routing can break spacing to the
# wires. Every gap of every row is filled, the taps stay.
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement

# REPORTS
extract_wires 5_route
setup_tree_timing
write_timing_reports route
write_summary route
save_checkpoint 5_route
