# ASAP7 kit files, read in place from the installed flow's platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {R L SL}
set cell_lefs [lmap flavor $threshold_flavors {
  set lef "$platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
}]

# Liberty by corner: SS is slow, TT typical, FF fast
proc asap7_libs {corner} {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $::platform_lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::platform_lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend files $::platform_lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $files
}

# cells
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set filler_cells [concat {*}[lmap flavor $threshold_flavors {
  list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor \
    DECAPx2_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx6_ASAP7_75t_$flavor \
    DECAPx10_ASAP7_75t_$flavor
}]]

# Fractional-drive cells crowd the lowest metal, DFFHQx4 has no scan twin and
# the asynchronous flop has no scan flop to become.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*}

# scan flops: each plain flop becomes the scan flop of its drive
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# routing
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
