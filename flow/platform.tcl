# ASAP7 library set

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set vt_tags {R L SL}

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_256x32.lef]

# timing views by corner
proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $libs
}

# The SRAM views are typical only, so the same file serves both corners.
set sram_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

# Sizes x1p and xp are barred for congestion, as in the platform. The scan
# and gate cells stay usable here, because the layout swaps flops to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Fill cells of every Vt, since the filler placer matches each gap's
# implant. The decaps stay out, because their M1 can break spacing to
# routed wires once the route is done.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# layer map and cell layouts for the stream-out
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl
