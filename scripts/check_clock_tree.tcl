# INPUTS
set level $::env(LEVEL)
foreach name {CLOCK_DEF CLOCK_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "CLOCK FAIL: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        exit 1
    }
}

# LAYOUT AND LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# CONSTRAINTS
# Functional mode at the slow corner, with the tree propagated. Derates are set back to one, so that the figures
# are the tree's own delays.
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# SINK ARRIVALS
# Every rising-edge register and macro clock pin that the clock reaches is a sink, and a divided clock's registers
# count for that clock alone. At the top, the partitions' clock pins are left out, because each partition's own
# tree follows them.
set skew_limit $::env(SKEW_LIMIT_PS)
set latency_limit $::env(LATENCY_LIMIT_PS)
set failures {}
set clocks_seen 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set unread 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq "dtc_part"} continue
        if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp "\\($name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
            dict set arrivals [get_full_name $pin] $late
        } else {
            incr unread
        }
    }
    if {$unread} {
        lappend failures "$unread sinks of $name have no arrival"
    }
    if {![dict size $arrivals]} continue
    incr clocks_seen

    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $sorted 0 1] first_pin earliest
    lassign [lrange $sorted end-1 end] last_pin latest
    set skew [expr {$latest - $earliest}]
    puts "$level $name: [dict size $arrivals] sinks, earliest $first_pin, latest $last_pin"
    puts [format "FIGURE %s %s_insertion_delay %.1f ps (limit at most %s ps)" $level $name $latest $latency_limit]
    puts [format "FIGURE %s %s_skew %.1f ps (limit at most %s ps)" $level $name $skew $skew_limit]
    if {$latest > $latency_limit} {
        lappend failures [format "%s reaches %s after %.1f ps" $name $last_pin $latest]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew is %.1f ps" $name $skew]
    }
}
if {$clocks_seen == 0} {
    lappend failures "no clock reaches a register"
}

# VERDICT
foreach text $failures {
    puts "CLOCK FAIL: $text"
}
if {[llength $failures]} {
    exit 1
}
puts "clock tree: $level meets its skew and insertion limits"
