# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours, first one for flops and clock buffers
set vt_tags {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set name [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]
      lappend libs {*}[lsort $name]
    }
  }
  return $libs
}
# One corner a session, SS unless the step names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set ss_libs [corner_libs SS]
set tt_libs [corner_libs TT]
set ff_libs [corner_libs FF]

# SRAM
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $lib_dir/fakeram_256x128.lib

# ROWS AND CELLS
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set make_tracks $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# The clock trees take SLVT buffers, whose levels are about 15% faster
# than LVT ones, up to BUFx16f at the root. The scan enable tree stays in
# the first flavour.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set scan_buffer BUFx4_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# CELLS KEPT OUT
# The x1p and xp sizes crowd pins. DFFHQx4 has Q where its scan twin has
# only QN. Flops stay in the first flavour, and the reset synchronizers
# alone take the flop with a clear, which has no scan twin.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* ICG*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL* DLL*
}

# SCAN TWINS
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# TRACKS
# Offset and pitch across each layer's direction, as make_tracks lays them
set track_grid {
  M3 {0.009 0.036}
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}
