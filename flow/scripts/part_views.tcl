source flow/scripts/load.tcl

# Views of the placed partition, or of the routed one (VIEWS_FROM=6_final)
# on propagated clocks and extracted wires
set views_from [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "4_place"}]
read_checkpoint $views_from

# The port drivers stay out of the views, or every arc would count them.
set ::port_drivers 0
if {$views_from ne "4_place"} {
  set ::clock_tree_built 1
}
setup_timing
if {[info exists ::env(VIEW_TIMER_HOOK)]} {
  source $::env(VIEW_TIMER_HOOK)
}
if {$views_from eq "4_place"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/views_$corner.spef
  read_spef $build_dir/views_$corner.spef
}

set views_dir $::env(PART_VIEWS)
file mkdir $views_dir

# The writer's own first line names it and its build, and would change with
# every version, so each view gets the project's header in its place.
proc replace_header {path header} {
  set view_file [open $path]
  set lines [split [read $view_file] \n]
  close $view_file
  if {![string match "*generated-by*" [lindex $lines 0]]} {
    error "$path: no generator line to replace"
  }
  set lines [lreplace $lines 0 0 $header]
  set view_file [open $path w]
  puts -nonewline $view_file [join [lsearch -all -inline -not -glob $lines "*Early times stand in*"] \n]
  close $view_file
}
set lib_header "/* Timing view of sfe_part written by flow/scripts/part_views.tcl. Early (hold) times stand in the timing groups that carry an sdf_cond. */"
set lef_header "# Abstract of sfe_part written by flow/scripts/part_views.tcl"

# Timing views other than SS need only their own corner's session.
if {$corner ne "ss"} {
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  replace_header $views_dir/${design}_$corner.lib $lib_header
  exit
}

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# PIN ACCESS
# The abstract blocks every layer over the whole outline, its own pins
# too. On the pin layers the blockage is pulled back from the south edge
# along the pin band, so the top can reach each pin from below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set band_left $width
set band_right 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set band_left [expr {min($band_left, [$box xMin] / double($dbu))}]
    set band_right [expr {max($band_right, [$box xMax] / double($dbu))}]
  }
}
set pull_back 0.3
set obstruction [format "     RECT  0 %.3f %.3f %.3f ;\n     RECT  0 0 %.3f %.3f ;\n     RECT  %.3f 0 %.3f %.3f ;" \
  $pull_back $width $height \
  [expr {$band_left - 0.5}] $pull_back \
  [expr {$band_right + 0.5}] $width $pull_back]

set lef_file [open $views_dir/$design.lef]
set lef [read $lef_file]
close $lef_file
foreach layer $pin_layers {
  set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;" $layer [format %g $width] [format %g $height]]
  if {[string first $whole $lef] < 0} {
    error "no whole-outline blockage on $layer in the abstract"
  }
  set lef [string map [list $whole "    LAYER $layer ;\n$obstruction"] $lef]
}
set lef_file [open $views_dir/$design.lef w]
puts -nonewline $lef_file $lef
close $lef_file
replace_header $views_dir/$design.lef $lef_header
write_timing_model -library_name ${design}_ss $views_dir/${design}_ss.lib
replace_header $views_dir/${design}_ss.lib $lib_header
