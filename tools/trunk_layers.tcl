# The clock trunk's nets keep to M6 and M7, where the structure is planned
# and where the estimates price it. Sourced by the clock tree and routing
# stages; a level without a trunk has no such nets.
set trunk_layer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(clock_trunk|scan_clock_leg)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    lappend trunk_layer_nets [$net getName]
  }
}
if {[llength $trunk_layer_nets]} {
  set_net_routing -layers M6-M7 [get_nets $trunk_layer_nets]
  puts "trunk layers: [llength $trunk_layer_nets] nets on M6-M7"
}
