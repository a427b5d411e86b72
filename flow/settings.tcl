# ASAP7 platform and libraries, shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavours, the first one gives the flops and clock buffers
set vt_list {L SL}
set primary_vt L

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeregfile_64x64}
set macro_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_64x64.lef]

# Macro timing views, typical only
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# Slow corner (SS, 0.63 V, 100 C)
set slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]

# Typical corner (TT, 0.7 V, 25 C)
set typical_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib]

# Fast corner (FF, 0.77 V, 0 C)
set fast_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib]

# Flops are DFFHQN in the primary Vt; DFFHQx4 has no scan twin
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Ties and buffers
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_high_port H
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_low_port L
set buffer_cell BUFx2_ASAP7_75t_L
set buffer_in A
set buffer_out Y
