# INPUTS
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(FLAT_WORK)
set judge $::env(FLAT_JUDGE)
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name [list FLAT_SDC FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF_$corner FLAT_PART_SPEF_$corner] {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FLAT FAIL: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        exit 1
    }
}
file mkdir $work
set failed 0

# A miss fails the check on the routed levels. On the placed levels it is printed and left unjudged, without the
# first few nets or drivers that the routed levels list with it.
proc miss {text} {
    if {$::judge} {
        puts "FLAT FAIL: $::mode $::corner $text"
        set ::failed 1
    } else {
        puts "FLAT $::mode $::corner $text (dry run, not judged)"
    }
}

proc detail {text} {
    if {$::judge} {
        puts "FLAT FAIL: $::mode $::corner $text"
    }
}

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

# BOUNDARY
# Every pin of a partition is sorted by the cells that its flat net reaches inside and outside that partition. A
# partition whose pins reach no cell inside was not linked to the partition's netlist.
set boundary {}
foreach instance $partitions {
    set linked 0
    foreach pin [get_pins $instance/*] {
        set net [$pin net]
        if {$net eq "NULL"} {
            set net [[$pin term] net]
        }
        set inside 0
        set outside 0
        if {$net ne "NULL"} {
            foreach leaf [sta::net_connected_pins_sorted $net] {
                if {[string match $instance/* [get_full_name $leaf]]} {
                    incr inside
                } else {
                    incr outside
                }
            }
        }
        dict lappend boundary $instance [list [get_full_name $pin] $net $inside $outside]
        incr linked [expr {$inside > 0}]
    }
    if {$linked == 0} {
        puts "FLAT FAIL: $mode $corner no pin of $instance reaches a cell inside it"
        set failed 1
    }
}

# PARASITICS
# The top's SPEF ends each boundary net at the partition pin (*I u_part0:pin) and the partition's, read under the
# instance's path, starts it at the same pin (*P pin), where the timer joins the two networks. Every message of the
# reader is a miss, since it names a net or pin of the SPEF that the netlist lacks, and its wires are dropped.
proc read_parasitics {file args} {
    with_output_to_variable messages {read_spef {*}$args $file}
    foreach line [split [string trim $messages] \n] {
        if {$line ne ""} {
            miss "reading $file: $line"
        }
    }
}

# The part that each level gives a boundary net is the wire capacitance that its SPEF adds to the flat net.
set analysis_corner [sta::cmd_corner]
proc wire_caps {instances} {
    set caps {}
    foreach instance $instances {
        foreach entry [dict get $::boundary $instance] {
            set net [lindex $entry 1]
            dict set caps [lindex $entry 0] [expr {$net eq "NULL" ? 0.0 : [$net wire_capacitance $::analysis_corner max]}]
        }
    }
    return $caps
}

set before [wire_caps $partitions]
read_parasitics $::env(FLAT_TOP_SPEF_$corner)
set after [wire_caps $partitions]
set top_part {}
dict for {pin cap} $after {
    dict set top_part $pin [expr {$cap - [dict get $before $pin]}]
}
set part_part {}
foreach instance $partitions {
    set before [wire_caps $instance]
    read_parasitics $::env(FLAT_PART_SPEF_$corner) -path $instance
    dict for {pin cap} [wire_caps $instance] {
        dict set part_part $pin [expr {$cap - [dict get $before $pin]}]
    }
}

# BOUNDARY NETS
# A level whose cells a boundary net reaches must add its part to it.
set crossing 0
set top_only 0
set inside_only 0
set open 0
set one_level 0
foreach instance $partitions {
    foreach entry [dict get $boundary $instance] {
        lassign $entry pin net inside outside
        if {$inside && $outside} {
            incr crossing
        } elseif {$outside} {
            incr top_only
        } elseif {$inside} {
            incr inside_only
        } else {
            incr open
        }
        set missing {}
        if {$outside && [dict get $top_part $pin] <= 0} {
            lappend missing top
        }
        if {$inside && [dict get $part_part $pin] <= 0} {
            lappend missing partition
        }
        if {$missing ne ""} {
            incr one_level
            if {$one_level <= 20} {
                detail "boundary net at $pin has no part from the [join $missing { and }] SPEF"
            }
        }
    }
}
puts "FLAT $mode $corner boundary: $crossing partition pins reach cells on both levels, $top_only on the top only,\
    $inside_only inside only, $open none"
set limit [expr {$judge ? "(limit 0)" : "(dry run, not judged)"}]
puts "FIGURE flat ${mode}_${corner}_boundary_pins_missing_a_level $one_level $limit"
if {$one_level > 0} {
    miss "$one_level partition pins lack a level's part of their net"
}

# ANNOTATION
# Extraction writes no net for a driver without a load, since it has no wire, so such a driver is listed as
# unannotated and passes. Any other unannotated or partially annotated driver is a miss. This report misses a
# boundary net without its partition part once that partition's SPEF is read, which is why the parts are weighed
# above.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set lists {unannotated {} partial {}}
set counts {}
foreach line [split [string trimright $annotation] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count] && $section eq ""} {
        set section unannotated
        dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] && $section eq "unannotated"} {
        set section partial
        dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        dict lappend lists $section $name
    } else {
        puts "FLAT FAIL: $mode $corner unread annotation line '$line'"
        set failed 1
    }
}
foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $lists $section]]} {
        puts "FLAT FAIL: $mode $corner the annotation report has no complete $section list"
        set failed 1
    }
}

set loadless 0
set unannotated 0
foreach name [dict get $lists unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts "FLAT FAIL: $mode $corner unannotated driver $name is not in the netlist"
        set failed 1
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    set loads [expr {$net eq "NULL" ? 0 : [llength [sta::net_load_pins $net]]}]
    if {$loads == 0} {
        incr loadless
    } else {
        incr unannotated
        if {$unannotated <= 20} {
            detail "driver $name has $loads loads and no parasitics"
        }
    }
}
set partial [llength [dict get $lists partial]]
foreach name [lrange [dict get $lists partial] 0 19] {
    detail "driver $name reaches only some of its loads through the parasitics"
}
puts "FLAT $mode $corner annotation: $loadless drivers without a load carry no parasitics"
set limit [expr {$judge ? "(limit 0)" : "(dry run, not judged)"}]
puts "FIGURE flat ${mode}_${corner}_unannotated_drivers $unannotated $limit"
puts "FIGURE flat ${mode}_${corner}_partially_annotated_drivers $partial $limit"
if {$unannotated > 0} {
    miss "$unannotated drivers with loads have no parasitics"
}
if {$partial > 0} {
    miss "$partial drivers are partially annotated"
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

# SLACK
# Each figure is the worst over every late or early check of the timer, with the SDC's uncertainty and derates.
foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
        puts "FLAT FAIL: $mode $corner $check slack could not be read ('$slack'), or no path is constrained"
        set failed 1
        continue
    }
    set report $work/${mode}_${corner}_$check.txt
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 > $report
    set limit [expr {$judge ? "(limit at least 0 ps)" : "(dry run, not judged)"}]
    puts [format "FIGURE flat %s_%s_%s_slack %.1f ps %s" $mode $corner $check $slack $limit]
    if {$slack < 0} {
        miss [format "%s slack %.1f ps, worst path in %s" $check $slack $report]
    }
}
exit $failed
