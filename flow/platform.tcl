set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set lib_dir $::env(LIB_DIR)

# LIBERTY AT SS
set liberty_lvt [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set liberty_slvt [list \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib \
  $kit_lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]
set liberty_sequential_lvt $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# LEF
set lef_tech $platform_dir/lef/asap7_tech_1x_201209.lef
set lef_cells [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# CELL CHOICE
# The platform bars the fractional drive strengths to ease congestion; DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
