# Kit and block views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lefs [list]

# LVT is the main flavour; repair_timing may swap cells to SLVT
set cell_lefs [list]
set liberty_files [list]
foreach flavour {L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach group {AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz OA_${flavour}VT_SS_nldm_211120.lib.gz SEQ_${flavour}VT_SS_nldm_220123.lib SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}

# Level views
if {$level eq "lsu_slice"} {
  lappend macro_lefs $platform_dir/lef/fakeram7_64x256.lef
  lappend liberty_files $platform_dir/lib/NLDM/fakeram7_64x256.lib
}
if {$level eq "tarland_lsu"} {
  foreach block {lsu_slice lsu_frontend} {
    lappend macro_lefs $::env(BLOCKS_DIR)/$block/$::env(REVISION)/$block.lef
    lappend liberty_files $::env(BLOCKS_DIR)/$block/$::env(REVISION)/$block.lib
  }
}

# Read timing views
suppress_message STA 1212
foreach file $liberty_files {
  read_liberty $file
}

# Keep the flow off the cells that the platform bars
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
