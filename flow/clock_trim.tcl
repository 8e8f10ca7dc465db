source flow/common.tcl
source flow/clock_procs.tcl
read_db $build_dir/route_detail.odb
read_guides $build_dir/route.guide
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# A level may bring settings of the router's own, kept with the tool layer.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
    source $::env(ROUTER_SETTINGS_TCL)
}
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
file mkdir $build_dir/reports

# ROUTED TRUNK
# The trunk's pads were fitted on a global route, whose price for the long trunk nets moved by up to 17 ps with the
# top's placement. Here each chain of pads is fitted again on the extracted layout, to the latest register that the
# partitions' own routed view gives, by swapping the pads' cells. Cells and wires stay where they are, so only the
# pads' own nets are routed again. The tree's own delays are read, without derates, at the slow corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/clock_trim.spef
read_spef $build_dir/clock_trim.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_memory]} {
        lappend partition_pins [$inst findITerm clk]
    }
}
set clock_views [dict create [[[[lindex $partition_pins 0] getInst] getMaster] getName] $::env(PART_LIB)]

# The pads above a tree cell's input, nearest first.
proc trim_pads {inst} {
    set pads {}
    set net [[clock_input $inst] getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_trunk_pad* [$driver getName]]} break
        lappend pads $driver
        set net [[clock_input $driver] getNet]
    }
    return $pads
}

# The chains: each partition's tap and the top region's tap, with the registers each reaches.
set chains {}
foreach iterm $partition_pins {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            dict set chains [[$iterm getInst] getName] [list [$other getInst] $iterm]
        }
    }
}
set top_tap {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_top* [$inst getName]] && [clock_kind $inst] eq "buffer"} {
        set top_tap $inst
    }
}
dict set chains top [list $top_tap [clock_input $top_tap]]

proc chain_latest {chain} {
    lassign $chain tap iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [clock_latest_at $iterm]
    }
    return [clock_latest_below $tap]
}

# OVER-PADDED CHAINS
# The global route fit can pad a partition's chain against another partition that it priced late, so that the padded
# chain ends after every chain without pads. Such a chain aims 5 ps short of the latest chain without pads, as the fit
# did, and loses its pads, nearest the tap first, while the delay that a pad adds between its input and its load
# brings the chain nearer that aim. The net that fed a removed pad then feeds its load and is routed again.
set bare_latest {}
set padded {}
dict for {name chain} $chains {
    if {$name eq "top"} continue
    set pads [trim_pads [lindex $chain 0]]
    if {[llength $pads]} {
        dict set padded $name $pads
    } else {
        lappend bare_latest [chain_latest $chain]
    }
}
set bypassed_nets {}
if {[llength $bare_latest]} {
    set aim [expr {[tcl::mathfunc::max {*}$bare_latest] - 5.0}]
    dict for {name pads} $padded {
        set chain [dict get $chains $name]
        set error [expr {[chain_latest $chain] - $aim}]
        if {$error <= 9.0} continue
        set load [clock_input [lindex $chain 0]]
        set removed 0
        foreach pad $pads {
            set added [expr {[clock_arrival $load] - [clock_arrival [clock_input $pad]]}]
            if {abs($error - $added) >= abs($error)} break
            set source [[clock_input $pad] getNet]
            set pad_net [$load getNet]
            $load disconnect
            $load connect $source
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            lappend bypassed_nets $source
            set error [expr {$error - $added}]
            incr removed
        }
        puts [format "clock trim: %s, %d of %d pads removed, about %.1f ps from the aim of the chains without pads" \
            $name $removed [llength $pads] $error]
    }
}

set latest {}
dict for {name chain} $chains {
    dict set latest $name [chain_latest $chain]
}
set target [tcl::mathfunc::max {*}[lmap name [dict keys $chains] {expr {$name eq "top" ? 0 : [dict get $latest $name]}}]]
dict for {name value} $latest {
    puts [format "clock trim: %s registers at %.1f ps, partitions' latest %.1f ps" $name $value $target]
}

# Every chain but the latest partition's aims 5 ps short of it, as the global route fit did, and is left alone
# within 4 ps of that. A pad's cell is swapped along the ladder while that brings the chain nearer, pad by pad.
# TRIM_TOP_SHORT_PS sets the top region's own aim. The lane ports' budgets count from the mean arrival at the top
# region's registers, so each ps that they come earlier is a ps of hold on every lane input into the partitions,
# which only the routed hold repair at the fast corner can still mend. The register-file derivative aims them at
# the partitions' latest (0 ps short).
set top_short 5.0
if {[info exists ::env(TRIM_TOP_SHORT_PS)]} {
    set top_short $::env(TRIM_TOP_SHORT_PS)
}
set ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set db [ord::get_db]
set swapped {}
dict for {name chain} $chains {
    set short [expr {$name eq "top" ? $top_short : 5.0}]
    set error [expr {$target - $short - [dict get $latest $name]}]
    if {$name ne "top" && [dict get $latest $name] >= $target} continue
    if {abs($error) <= 4.0} continue
    set pads [trim_pads [lindex $chain 0]]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach pad $pads {
            set best [list [[$pad getMaster] getName] $error]
            foreach cell $ladder {
                $pad swapMaster [$db findMaster $cell]
                set after [expr {$target - $short - [chain_latest $chain]}]
                if {abs($after) < abs([lindex $best 1])} {
                    set best [list $cell $after]
                }
            }
            $pad swapMaster [$db findMaster [lindex $best 0]]
            set error [lindex $best 1]
        }
    }
    lappend swapped {*}$pads
    puts [format "clock trim: %s, %d pads, now %.1f ps from its aim" $name [llength $pads] $error]
}

# PLACEMENT AND ROUTING OF THE PADS
set swapped [lsort -unique $swapped]
if {[llength $swapped] || [llength $bypassed_nets]} {
    global_route -start_incremental
    set statuses {}
    foreach inst [$block getInsts] {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus [expr {[lsearch -exact $swapped $inst] >= 0 ? "PLACED" : "LOCKED"}]
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    set nets $bypassed_nets
    foreach pad $swapped {
        foreach iterm [$pad getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -verbose 1

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/clock_trim.spef
    read_spef $build_dir/clock_trim.spef
    dict for {name chain} $chains {
        puts [format "clock trim: %s registers at %.1f ps after the swaps" $name [chain_latest $chain]]
    }
}
puts "clock trim: [llength $swapped] pads swapped"

# CHECKPOINT
# The routed hold repair reads the global route's guides, which still name the nets of removed pads.
file delete -force $build_dir/clock_trim.guide
if {[llength $bypassed_nets]} {
    write_guides $build_dir/clock_trim.guide
}
write_db $build_dir/clock_trim.odb
