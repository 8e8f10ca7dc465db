# INPUTS
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(FLAT_WORK)
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name [list FLAT_SDC FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF_$corner FLAT_PART_SPEF_$corner] {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FLAT FAIL: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        exit 1
    }
}
file mkdir $work

# LIBRARIES
# A clock gate held open by its test enable has its falling arc conditioned on that state, which disables the
# default arc, so the timer would pass no rising edge in shift mode. A copy of the sequential view drops the condition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz

    set sequential asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    set handle [open $lib_dir/$sequential]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
        puts "FLAT FAIL: no clock gate arc to mend in $sequential"
        exit 1
    }
    set handle [open $work/$sequential w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $work/$sequential
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dtc_top

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF_$corner)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF_$corner)
}

# CONSTRAINTS
# The committed SDC of the top, in the mode under test. Clocks are propagated once a tree is built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ANNOTATION
# Nets that cross a partition's boundary are annotated by one level only, so the summary is printed, not judged.
with_output_to_variable annotation {report_parasitic_annotation}
puts [string trim $annotation]

# SLACK
with_output_to_variable setup_text {report_worst_slack -max -digits 4}
with_output_to_variable hold_text {report_worst_slack -min -digits 4}
set failed 0
foreach {check text} [list setup $setup_text hold $hold_text] {
    if {![regexp {worst slack (?:max |min )?(\S+)} $text -> slack] || ![string is double -strict $slack]} {
        puts "FLAT FAIL: $mode $corner $check slack could not be read from '[string trim $text]'"
        set failed 1
        continue
    }
    puts [format "FLAT %s %s %s %.1f ps" $mode $corner $check $slack]
    if {$slack < 0} {
        set failed 1
        report_checks -path_delay [dict get {setup max hold min} $check] -format full_clock_expanded -digits 1
    }
}
exit $failed
