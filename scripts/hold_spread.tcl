# INPUTS
set kind $::env(SPREAD_ESTIMATE)
set table $::env(SPREAD_TABLE)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$kind ni {placement global_route extracted}} {
    puts "SPREAD FAIL: estimate $kind is none of placement, global_route, extracted"
    exit 1
}
set work [file dirname $table]
file mkdir $work
set started [clock milliseconds]
proc elapsed {step} {
    puts [format "spread %s: %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# LIBRARIES
# The estimates load both corners as the clock tree and global route stages do, the extraction the fast corner
# alone as the routed hold repair does.
# SPREAD_CORNERS can load another set, to tell the effect of the corners from that of the wires.
set corners [expr {$kind eq "extracted" ? "FF" : "SS FF"}]
if {[info exists ::env(SPREAD_CORNERS)] && $::env(SPREAD_CORNERS) ne ""} {
    set corners $::env(SPREAD_CORNERS)
}
if {"FF" ni $corners} {
    puts "SPREAD FAIL: corners $corners leave out FF"
    exit 1
}
if {[llength $corners] == 1} {
    set ::env(CORNER) FF
    unset -nocomplain ::env(CORNERS)
} else {
    set ::env(CORNERS) $corners
}
# The common setup sets MODE to the flow's own, so the mode asked for is set again before the constraints are read.
source flow/common.tcl
set ::env(MODE) $mode
elapsed "libraries read"

# DESIGN
read_db $build_dir/route.odb
if {$kind eq "global_route"} {
    read_guides $build_dir/route.guide
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set reference [at_mean_arrival clk]
if {[llength $reference] > 2} {
    set reference [get_full_name [lindex $reference end]]
}
puts "spread: $level, estimate $kind, mode $mode, corners $lib_corners, port delays from $reference"
elapsed "design read"

# NETS WITHOUT GUIDES
# Nets made by the routed hold repair came after the guides were written. They are counted and listed, and the
# wire capacitance that the timer gives each of them is written beside its name.
set unguided {}
if {$kind eq "global_route"} {
    set guided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] > 0} {
            incr guided
        } else {
            lappend unguided $net
        }
    }
    puts "spread: $guided signal nets with guides, [llength $unguided] without"
}

# WIRES
switch $kind {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $work/${level}_extracted.spef
        read_spef $work/${level}_extracted.spef
    }
}
elapsed "parasitics"

# ENDPOINTS
# One path per endpoint, the worst early one, searched at the fast corner only.
set fast {}
if {[llength $lib_corners] > 1} {
    set fast {-scene FF}
}
set ends [find_timing_paths -path_delay min {*}$fast -group_path_count 1000000 -endpoint_path_count 1]
elapsed "paths found"
set worst [dict create]
foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
set handle [open $table w]
puts $handle "endpoint\tslack_ps"
dict for {name slack} $worst {
    puts $handle [format "%s\t%.3f" $name $slack]
}
close $handle

# CHECKS
# The table's lowest slack must be the fast corner's worst hold slack.
set lowest [tcl::mathfunc::min {*}[dict values $worst]]
set reported [worst_slack -min {*}$fast]
puts [format "spread: %d paths, %d endpoints, lowest %.3f ps, worst hold at FF %.3f ps" [llength $ends] \
    [dict size $worst] $lowest $reported]
if {abs($lowest - $reported) > 0.001} {
    puts "SPREAD FAIL: the table's lowest slack differs from the worst hold slack"
    exit 1
}
foreach other [lsearch -all -inline -not -exact $lib_corners FF] {
    puts [format "spread: worst hold at %s %.3f ps" $other [worst_slack -min -scene $other]]
}
set worst_endpoint [lindex [lsort -real -stride 2 -index 1 $worst] 0]
if {[string first / $worst_endpoint] >= 0} {
    report_slack {*}$fast -digits 3 [get_pins $worst_endpoint]
}
elapsed "table written"

# WIRES OF THE NETS WITHOUT GUIDES
# The timer's wire capacitance of each, from the global route estimate and then from the placement estimate.
if {[llength $unguided] > 0} {
    set routed {}
    foreach net $unguided {
        lappend routed [get_property [get_nets [$net getName]] wire_capacitance]
    }
    estimate_parasitics -placement
    set handle [open $work/${level}_unguided.tsv w]
    puts $handle "net\tglobal_route_fF\tplacement_fF"
    foreach net $unguided wire $routed {
        set name [$net getName]
        puts $handle "$name\t$wire\t[get_property [get_nets $name] wire_capacitance]"
    }
    close $handle
}
