set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# cell libraries by threshold and corner
proc cell_libraries {vt corner} {
  global lib_dir
  set date [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
  set files {}
  dict for {group stamp} $date {
    set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
    if {[file exists $name.gz]} {
      lappend files $name.gz
    } else {
      lappend files $name
    }
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set memory_names {fakeram_256x64 fakeregfile_32x46 fakeram7_2048x39}

# cells kept out of synthesis: DFFHQx4 has no scan twin, and only DFFHQNx1 swaps one for one with SDFHx1
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* SDF* ICG* DHL* DLL*
  *_ASAP7_75t_R *_ASAP7_75t_SRAM
}

# cells kept out of placement and repair, which may still size scan flops
set dont_use_layout {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* SDFL* ICG* DHL* DLL*
  *_ASAP7_75t_R *_ASAP7_75t_SRAM
}
