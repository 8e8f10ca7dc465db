# PATHS
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set ::env(MODE) flow

# LIBRARIES
set vt_flavors {RVT LVT}
if {[info exists ::env(VT_FLAVORS)]} {
    set vt_flavors $::env(VT_FLAVORS)
}
foreach flavor $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
set macros {fakeregfile_32x46 fakeregfile_64x64}
if {$level eq "dtc_top"} {
    set macros {fakeregfile_128x64}
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "dtc_top"} {
    read_liberty $::env(PART_LIB)
}

# CELL CHOICE
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
