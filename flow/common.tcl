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
set grade g850
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}

# LIBRARIES
# Steps that repair hold read the slow and fast corners together (CORNERS), the others one corner.
set vt_flavors {RVT LVT}
if {[info exists ::env(VT_FLAVORS)]} {
    set vt_flavors $::env(VT_FLAVORS)
}
# The register-file derivative (QUEUE rf64) builds each output queue from two 64x64 register files.
set queue base
if {[info exists ::env(QUEUE)]} {
    set queue $::env(QUEUE)
}
set queue_macro [dict get {base fakeregfile_128x64 rf64 fakeregfile_64x64} $queue]
set macros {fakeregfile_32x46 fakeregfile_64x64}
if {$level eq "dtc_top"} {
    set macros [list $queue_macro]
}
set lib_corners [list $corner]
set corner_option {}
if {[info exists ::env(CORNERS)]} {
    set lib_corners $::env(CORNERS)
    define_corners {*}$lib_corners
}
foreach lib_corner $lib_corners {
    if {[info exists ::env(CORNERS)]} {
        set corner_option [list -corner $lib_corner]
    }
    foreach flavor $vt_flavors {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${flavor}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${lib_corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${flavor}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavor}_${lib_corner}_nldm_220123.lib
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${lib_corner}_nldm_211120.lib.gz
    }
    foreach macro $macros {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
    if {$level eq "dtc_top"} {
        set part_views [file dirname $::env(PART_LIB)]
        read_liberty {*}$corner_option $part_views/dtc_part_${lib_corner}.lib
    }
}

# CELL CHOICE
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
