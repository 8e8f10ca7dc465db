# INPUTS
# At the top, the partitions' netlist and parasitics are linked into all four instances, so that every register of
# the chip is reached through both levels' trees.
set level $::env(LEVEL)
set inputs {CLOCK_NETLIST CLOCK_SPEF}
set flat [expr {$level eq "dtc_top"}]
if {$flat} {
    lappend inputs CLOCK_PART_NETLIST CLOCK_PART_SPEF
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "CLOCK FAIL: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        exit 1
    }
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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

# NETLISTS AND PARASITICS
# Every message of the parasitics reader names a net or pin that the netlist lacks, so it fails the check.
proc read_parasitics {file args} {
    with_output_to_variable messages {read_spef {*}$args $file}
    foreach line [split [string trim $messages] \n] {
        if {$line ne ""} {
            puts "CLOCK FAIL: reading $file: $line"
            exit 1
        }
    }
}

if {$flat} {
    read_verilog $::env(CLOCK_PART_NETLIST)
}
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_parasitics $::env(CLOCK_SPEF)
set partitions {}
if {$flat} {
    set partitions [get_cells -filter "ref_name == $::env(CLOCK_PART_MODULE)"]
    if {![llength $partitions]} {
        puts "CLOCK FAIL: no instance of $::env(CLOCK_PART_MODULE) in $::env(CLOCK_NETLIST)"
        exit 1
    }
    foreach partition $partitions {
        read_parasitics $::env(CLOCK_PART_SPEF) -path [get_full_name $partition]
    }
}

# CONSTRAINTS
# Functional mode at the slow corner, with the tree propagated. Derates are set back to one, so that the figures
# are the tree's own delays.
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# SINKS
# Every rising-edge register and macro clock pin that the clock reaches is a sink, and a divided clock's registers
# count for that clock alone. At the top these include the partitions' registers, and the latest of each
# partition's registers and of the top's own is printed beside its clock pin. Register file clock pins stand ahead
# of the registers by design: they are held to their planned offsets and left out of the register skew.
set skew_limit $::env(SKEW_LIMIT_PS)
set latency_limit $::env(LATENCY_LIMIT_PS)
set offsets_file flow/clock_offsets.tcl
if {[info exists ::env(CLOCK_OFFSETS_TCL)]} {
    set offsets_file $::env(CLOCK_OFFSETS_TCL)
}
source $offsets_file
set failures {}
set clocks_seen 0
set macros_seen 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set macro_arrivals {}
    set unread 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || $late >= 1e6} {
            incr unread
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match fakeregfile_* $master]} {
            dict set arrivals [get_full_name $pin] $late
        }
    }

    # The timer lists a register file by its read clock alone, so both clock pins are taken by name.
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
        set master [get_property $cell ref_name]
        foreach pin_name {wclk rclk} {
            set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
            if {$pin eq "" || $name ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $late] || $late >= 1e6} {
                incr unread
                continue
            }
            dict set macro_arrivals [get_full_name $pin] [list $master $late]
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
    puts "$level $name: [dict size $arrivals] registers, earliest $first_pin, latest $last_pin"
    set own $arrivals
    set own_macros $macro_arrivals
    foreach partition $partitions {
        set prefix [get_full_name $partition]/
        set inside [dict filter $own key $prefix*]
        set own_macros [dict remove $own_macros {*}[dict keys [dict filter $own_macros key $prefix*]]]
        if {![dict size $inside]} continue
        set clock_pin [get_pins $prefix$::env(CLOCK_PART_PIN)]
        puts [format "%s %s: clock pin at %.1f ps, registers from %.1f to %.1f ps" $prefix $name \
            [get_property $clock_pin arrival_max_rise] [tcl::mathfunc::min {*}[dict values $inside]] \
            [tcl::mathfunc::max {*}[dict values $inside]]]
        set own [dict remove $own {*}[dict keys $inside]]
    }
    if {[llength $partitions] && [dict size $own]} {
        puts [format "%s %s: own registers from %.1f to %.1f ps" $level $name [tcl::mathfunc::min {*}[dict values $own]] \
            [tcl::mathfunc::max {*}[dict values $own]]]
    }
    foreach {pin entry} $macro_arrivals {
        set latest [expr {max($latest, [lindex $entry 1])}]
    }
    puts [format "FIGURE %s %s_insertion_delay %.1f ps (limit at most %s ps)" $level $name $latest $latency_limit]
    puts [format "FIGURE %s %s_skew %.1f ps (limit at most %s ps)" $level $name $skew $skew_limit]
    if {$latest > $latency_limit} {
        lappend failures [format "%s reaches a sink after %.1f ps" $name $latest]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew is %.1f ps" $name $skew]
    }

    # REGISTER FILE OFFSETS
    if {![dict size $own_macros]} continue
    set own_values [lsort -real [dict values $own]]
    set median [lindex $own_values [expr {[llength $own_values] / 2}]]
    foreach {pin entry} $own_macros {
        lassign $entry master late
        set planned [clock_planned_offset $level $master [lindex [split $pin /] end]]
        set offset [expr {$median - $late}]
        incr macros_seen
        puts [format "FIGURE %s offset %s %.1f ps ahead (plan %.1f ps, from %.1f to %.1f ps)" $level $pin $offset \
            $planned [expr {$planned - $clock_offset_short}] [expr {$planned + $clock_offset_over}]]
        if {$offset < $planned - $clock_offset_short || $offset > $planned + $clock_offset_over} {
            lappend failures [format "%s is %.1f ps ahead of the registers' median, planned %.1f ps" $pin $offset $planned]
        }
    }
}
if {[dict size [dict get $clock_offsets $level]] && $macros_seen == 0} {
    lappend failures "the plan gives offsets for $level but no register file clock pin was found"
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
