# LAYOUT
set level $::env(LEVEL)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro_lef $::env(HANDOFF_LEFS) {
    read_lef $macro_lef
}
read_def $::env(HANDOFF_DEF)
file mkdir $out

# NETLISTS
# Cells without a signal pin (fillers, taps and decaps) are left out of both netlists.
if {$view eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
    exit
}

# LIBRARIES
# One corner per session. With several loaded, a timing model gets the slow clock-to-output at every corner, and
# the port budgets refer to one register for all corners.
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz

    # A clock gate held open by its test enable has its falling arc conditioned on that state, and the timer then
    # passes no rising edge, so in shift mode the gated registers would drop out of the mean clock arrival. The
    # constraints are resolved on a copy of the sequential view without that condition.
    set sequential asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    if {$view ne "constraints"} {
        read_liberty $lib_dir/$sequential
        continue
    }
    set handle [open $lib_dir/$sequential]
    set text [read $handle]
    close $handle
    if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        puts "handoff: no clock gate arc to mend in $sequential"
        exit 1
    }
    set mended $::env(HANDOFF_WORK)/$::env(MODE)_$sequential
    set handle [open $mended w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $mended
}
foreach macro_lib $::env(HANDOFF_LIBS) {
    read_liberty $macro_lib
}
if {[info exists ::env(HANDOFF_PART_VIEWS)]} {
    read_liberty $::env(HANDOFF_PART_VIEWS)/dtc_part_$corner.lib
}

# CONSTRAINTS
# The model is written in the flow's own mode, as the partition's views are, and without driving cells on the
# ports, which it would add into every arc. The copy that it reads drops those lines.
set sdc_file $::env(SDC_FILE)
if {$view eq "liberty"} {
    set ::env(MODE) flow
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set sdc_file $::env(HANDOFF_WORK)/${level}_model.sdc
    set handle [open $sdc_file w]
    puts -nonewline $handle $text
    close $handle
}

# PARASITICS
# The port budgets refer to the mean clock arrival of the routed tree, so the extraction is read first. It is read
# again after the constraints, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
set spef $::env(HANDOFF_SPEF_DIR)/$corner.spef
read_spef $spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# SDC OF THE MODE
# The writer names the corner's library on every driving cell, which the committed constraints leave to the timer,
# so that option is taken out.
if {$view eq "constraints"} {
    set sdc_out $out/${level}_$::env(MODE)_$corner.sdc
    write_sdc -no_timestamp -digits 4 $sdc_out
    set handle [open $sdc_out]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set handle [open $sdc_out w]
    puts -nonewline $handle $text
    close $handle
    exit
}

# TIMING MODEL
# At the top, each partition must be timed by its own Liberty cell of this corner.
if {[info exists ::env(HANDOFF_PART_VIEWS)]} {
    foreach instance [get_cells u_part*] {
        set cell [get_full_name [get_property $instance liberty_cell]]
        if {$cell ne "dtc_part_$corner/dtc_part"} {
            puts "handoff: [get_full_name $instance] is timed as '$cell', not as dtc_part_$corner/dtc_part"
            exit 1
        }
    }
    puts "handoff: $level $corner, [llength [get_cells u_part*]] partitions timed as dtc_part_$corner/dtc_part"
}
puts [format "handoff: %s %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $level $corner \
    [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
