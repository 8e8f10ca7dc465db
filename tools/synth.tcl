# SETTINGS
lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
# Standard cells come first because the first library sets the time unit (ps), and the register file views (ns) last.
foreach vt {R L} {
    set flavor [dict get {R RVT L LVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach block_lib $::env(BLOCK_LIBS) {
        read_liberty $block_lib
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Flops must have a scan twin with the same drive, so DFFHQx4 is barred along with every flop that has an asynchronous pin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set box_options {}
if {[info exists ::env(BLACK_BOXES)]} {
    foreach box $::env(BLACK_BOXES) {
        lappend box_options -blackbox $box
    }
}
read_rtl -top $top {*}$box_options {*}$rtl_files

# REGISTERS
# Registers keep their RTL names, and constant or duplicate ones stay, so that the reserved status bit and every
# register of the specification reaches the layout.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design
if {[info exists ::env(KEEP_CELLS)]} {
    foreach pattern $::env(KEEP_CELLS) {
        set_dont_touch [get_cells $pattern]
    }
}

# CONSTRAINTS
set ::env(MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
