source flow/config/asap7.tcl
source flow/config/$::env(DESIGN).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The window has no size in batch mode, so the area is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
# Cells are under a pixel at this size, so the placement shows as density.
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
