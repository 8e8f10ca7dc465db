# CLOCK TRACE
# Writes one line for each register and register file clock pin of a level's clk at the slow corner: its arrival,
# its place, and the tree cells that drive it from the clock port down, each with its master, place and output
# arrival. The stage's own wires are used: placement estimates after the clock tree, the written global route after
# global routing, the flow's extraction on the routed layout. scripts/clock_trace.py groups the lines.
# TRACE_STAGE is cts, route_global or final; TRACE_OUT the file written.
set stage $::env(TRACE_STAGE)
if {$stage ni {cts route_global final}} {
    puts "TRACE FAIL: stage $stage is none of cts, route_global, final"
    exit 1
}
source flow/common.tcl
source flow/clock_procs.tcl
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {$stage eq "cts"} {
    estimate_parasitics -placement
} elseif {$stage eq "route_global"} {
    read_guides $build_dir/route.guide
    estimate_parasitics -global_routing
} else {
    read_spef $build_dir/final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc xy_of {inst} {
    set box [$inst getBBox]
    return [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The wire length of a net: routed length where it is routed, otherwise the half perimeter of its pins.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [format "%.1f" [expr {[$wire getLength] / double($::dbu)}]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [clock_pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return 0.0
    }
    return [format "%.1f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The chain of tree cells above a pin, from the port down: name:master:x,y:output arrival:output net length.
set chains {}
proc chain_above {iterm} {
    set key [[$iterm getNet] getName]
    if {[dict exists $::chains $key]} {
        return [dict get $::chains $key]
    }
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set chain [linsert $chain 0 [format "%s:%s:%s:%.1f:%s" [$inst getName] [[$inst getMaster] getName] \
            [xy_of $inst] [clock_arrival $driver] [net_length $net]]]
        set kind [clock_kind $inst]
        if {$kind eq "gate"} {
            set input [$inst findITerm CLK]
        } elseif {$kind eq "buffer"} {
            set input [clock_input $inst]
        } else {
            break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set ::chains $key $chain
    return $chain
}

set out [open $::env(TRACE_OUT) w]
puts $out "# $level $stage clk, arrivals in ps at SS without derates: pin arrival x,y chain"
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set iterm [$inst findITerm [get_name $pin]]
    puts $out "[clock_pin_name $iterm] [format %.1f [clock_arrival $iterm]] [xy_of $inst] [join [chain_above $iterm] { }]"
    incr count
}
# The register files' write clocks, which the timer does not list as register clock pins.
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm wclk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    puts $out "[clock_pin_name $iterm] [format %.1f [clock_arrival $iterm]] [xy_of $inst] [join [chain_above $iterm] { }]"
    incr count
}
close $out
puts "trace: $count clock pins written to $::env(TRACE_OUT)"
