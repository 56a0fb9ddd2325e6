# technology, cells and timing views shared by every stage
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# one corner a session: slow (SS) unless CORNER names fast (FF) or typical (TT)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# the partition's abstract, at the top
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/lpm_pipe.lef
  read_liberty $::env(PARTITION_VIEWS)/lpm_pipe_$corner.lib
}

# wires and the cells that repair may not choose, as in synthesis
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
