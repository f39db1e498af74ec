# ASAP7 kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT first, so flops and clock buffers come from it
set vt_flavors {LVT RVT SLVT}

# Cells that neither synthesis nor repair may pick. DFFHQx4 has no scan twin,
# and the sub-unit drive strengths crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# List the Liberty files of every flavor at one corner (SS, TT or FF)
proc kit_liberty {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Register files have only a typical view
set macro_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
