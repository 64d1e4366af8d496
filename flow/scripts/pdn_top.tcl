source flow/scripts/load.tcl

read_checkpoint 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PLL CORNER
# The M8 and M9 mesh leaves the PHY's north-east corner free, so the grid
# is kept off it by a blockage on both layers.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $phy_master} {
    continue
  }
  set box [$inst getBBox]
  set corner [expr {round($pll_corner * $dbu)}]
  foreach layer {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMax] - $corner}] [expr {[$box yMax] - $corner}] [$box xMax] [$box yMax]
  }
}

# CORE GRID
# Rails and M5/M6 straps in the top's own rows, and an M8/M9 mesh over
# the whole die whose M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap

# RESULT BUFFER CHANNEL
# The rows in the pin channel between the two result buffers stop 0.08 um
# short of the next M5 pair, so their east ends hung on 5 um of M2 rail and
# a clock buffer there dropped 1.54% on VSS (run 42). One more M5 pair
# stands in the middle of the channel.
set rbuf_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [string match *u_rbuf* [$inst getName]]} {
    lappend rbuf_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
if {[llength $rbuf_edges] != 4} {
  error "expected two result buffers, found [expr {[llength $rbuf_edges] / 2}]"
}
set rbuf_edges [lsort -integer $rbuf_edges]
set channel_middle [expr {([lindex $rbuf_edges 1] + [lindex $rbuf_edges 2]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {2 * [dict get $m5_strap -width] + [dict get $m5_strap -spacing]}]
add_pdn_stripe -grid core -layer M5 {*}[dict replace $m5_strap \
  -offset [format %.3f [expr {$channel_middle - $core_left - $pair_width / 2.0}]]] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# PARTITIONS
# Each partition draws about 71 mA through its M6 supply pins, which are
# only 0.288 um wide. Over the partitions the M7 straps stand at half the
# core grid's pitch: its own straps, whose grid a macro grid replaces, and
# a second set halfway between them. A macro grid's offset counts from
# the instance's edge, so each instance gets a grid of its own.
set m7_pitch [dict get $m7_strap -pitch]
set m7_core [expr {[[$block getCoreArea] xMin] / double($dbu) + [dict get $m7_strap -offset]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set name [$inst getName]
  set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
  define_pdn_grid -name part_$name -macro -instances $name -voltage_domains CORE
  foreach shift [list 0.0 [expr {$m7_pitch / 2.0}]] {
    set offset [expr {$m7_core + $shift - $left}]
    set offset [expr {$offset - floor($offset / $m7_pitch) * $m7_pitch}]
    add_pdn_stripe -grid part_$name -layer M7 {*}[dict replace $m7_strap -offset [format %.3f $offset]]
  }
  add_pdn_connect -grid part_$name -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid part_$name -layers {M7 M8} -cut_pitch $v8_cut_pitch
}

# PHY
# The M8 straps take the PHY's vertical M7 supply pins.
define_pdn_grid -name phy -macro -cells $phy_master -voltage_domains CORE
add_pdn_connect -grid phy -layers {M7 M8} -cut_pitch $v8_cut_pitch

# SRAMS
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $row_halo $row_halo $row_halo $row_halo] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
