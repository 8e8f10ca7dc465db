set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# QUERIES
proc find_register {name} {
    set inst [$::block findInst "$name\$_SDFFE_PP0P_"]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the base database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Registers, latches, clock gates and macros end a cone.
proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [llength [output_iterms $inst]] == 0}]
}

# Endpoints that a net reaches through logic, as {instance pin} pairs.
proc net_endpoints {net} {
    set key [$net getName]
    if {[dict exists $::endpoint_memo $key]} {
        return [dict get $::endpoint_memo $key]
    }
    dict set ::endpoint_memo $key {}
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_endpoint $inst]} {
            lappend result [list [$inst getName] [[$iterm getMTerm] getName]]
            continue
        }
        foreach output [output_iterms $inst] {
            lappend result {*}[net_endpoints [$output getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend result [list port [$bterm getName]]
    }
    set result [lsort -unique $result]
    dict set ::endpoint_memo $key $result
    return $result
}

# EDITS
set new_insts {}
set touched_nets {}

proc add_cell {name master_name inputs output_net} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend ::touched_nets $net
    }
    [lindex [output_iterms_of_master $inst] 0] connect $output_net
    lappend ::new_insts $inst
    lappend ::touched_nets $output_net
    return $inst
}

proc output_iterms_of_master {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

proc move_pin {iterm net} {
    lappend ::touched_nets [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# Moves the loads of root that lead to endpoints accepted by the test onto new_net. A gate whose cone reaches both
# kinds of endpoint moves too, and a copy of it, wired from root, keeps the others.
proc split_loads {root new_net test prefix} {
    set ::endpoint_memo {}
    set classes {}
    set todo [list $root]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_endpoint $inst] || [dict exists $classes $inst] || [lsearch -exact $::new_insts $inst] >= 0} continue
            set outputs [output_iterms $inst]
            if {[llength $outputs] != 1} {
                error "eco: [$inst getName] in the cone of [$root getName] has [llength $outputs] outputs"
            }
            set new 0
            set old 0
            foreach endpoint [net_endpoints [[lindex $outputs 0] getNet]] {
                if {[{*}$test {*}$endpoint]} {
                    incr new
                } else {
                    incr old
                }
            }
            if {$old == 0} {
                dict set classes $inst new
            } elseif {$new == 0} {
                dict set classes $inst old
            } else {
                dict set classes $inst mixed
                lappend todo [[lindex $outputs 0] getNet]
            }
        }
    }

    # Plan every connection before the first edit.
    set root_moves {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $::new_insts $inst] >= 0} continue
        if {[is_endpoint $inst]} {
            if {[{*}$test [$inst getName] [[$iterm getMTerm] getName]]} {
                lappend root_moves $iterm
            }
        } elseif {[dict get $classes $inst] ne "old"} {
            lappend root_moves $iterm
        }
    }
    if {[llength $root_moves] == 0} {
        error "eco: no load of [$root getName] leads to the logic that the change feeds"
    }
    set copies {}
    set copy_index 0
    dict for {inst class} $classes {
        if {$class ne "mixed"} continue
        incr copy_index
        set output_net [odb::dbNet_create $::block ${prefix}_copy${copy_index}_out]
        dict set copies $inst [list $output_net ${prefix}_copy${copy_index}]
    }
    set copy_plans {}
    set load_moves {}
    dict for {inst copy} $copies {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [dict exists $copies [$driver getInst]]} {
                set net [lindex [dict get $copies [$driver getInst]] 0]
            }
            lappend inputs [[$iterm getMTerm] getName] $net
        }
        lappend copy_plans [list [lindex $copy 1] [[$inst getMaster] getName] $inputs [lindex $copy 0]]
        foreach iterm [[[lindex [output_iterms $inst] 0] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_endpoint $load]} {
                set keep [expr {![{*}$test [$load getName] [[$iterm getMTerm] getName]]}]
            } else {
                set keep [expr {[dict get $classes $load] eq "old"}]
            }
            if {$keep} {
                lappend load_moves $iterm [lindex $copy 0]
            }
        }
    }

    foreach iterm $root_moves {
        move_pin $iterm $new_net
    }
    foreach plan $copy_plans {
        lassign $plan name master inputs output_net
        set copy [add_cell $name $master $inputs $output_net]
    }
    foreach {iterm net} $load_moves {
        move_pin $iterm $net
    }
    puts "eco: [$root getName]: [llength $root_moves] loads moved to [$new_net getName],\
        [dict size $copies] gates copied, [expr {[llength $load_moves] / 2}] loads kept on the copies"
}

proc functional_endpoint {inst_name pin} {
    return [expr {$pin ne "SI" && ![string match scan_lockup_* $inst_name]}]
}

# Instance names keep the escapes of the netlist (g_lane\[0\]), which are taken off before a comparison.
proc counted_endpoint {lane inst_name pin} {
    if {[string first "g_lane\[$lane\].u_lane.u_status.unmatched" [string map {\\ {}} $inst_name]] == 0} {
        return 0
    }
    return [functional_endpoint $inst_name $pin]
}

proc own_input {flag_name inst_name pin} {
    return [expr {$inst_name eq $flag_name && $pin eq "D"}]
}

# TRUNCATION LOGIC
# The registers have only an inverted output, so every net below carries the complement of its register. Each lane
# gets its limit compare (count of 96 or more), the gated allocator request, the discard of a truncated stub for the
# head queue and the crossing count, and the sticky flag. The unmatched count keeps the plain discard.
global_route -start_incremental

foreach lane {0 1 2 3} {
    set prefix "g_lane\[$lane\].u_lane"
    set request_flop [find_register $prefix.u_head.front_request]
    set discard_flop [find_register $prefix.u_head.front_discard]
    set count5_flop [find_register $prefix.u_status.count\[5\]]
    set count6_flop [find_register $prefix.u_status.count\[6\]]
    set flag_flop [find_register $prefix.u_status.truncated]
    set request_n [pin_net $request_flop QN]
    set discard_n [pin_net $discard_flop QN]
    set count5_n [pin_net $count5_flop QN]
    set count6_n [pin_net $count6_flop QN]
    set flag_n [pin_net $flag_flop QN]
    set name eco_lane$lane

    set at_limit [odb::dbNet_create $block ${name}_at_limit]
    add_cell ${name}_limit NOR2x1p5_ASAP7_75t_L [list A $count6_n B $count5_n] $at_limit
    set truncate_n [odb::dbNet_create $block ${name}_truncate_n]
    add_cell ${name}_truncate OR3x1_ASAP7_75t_L [list A $request_n B $count6_n C $count5_n] $truncate_n

    set request_gated_n [odb::dbNet_create $block ${name}_request_n]
    split_loads $request_n $request_gated_n functional_endpoint ${name}_request
    add_cell ${name}_request OR2x2_ASAP7_75t_L [list A $request_n B $at_limit] $request_gated_n

    set discard_all_n [odb::dbNet_create $block ${name}_discard_n]
    split_loads $discard_n $discard_all_n [list counted_endpoint $lane] ${name}_discard
    add_cell ${name}_discard AND2x2_ASAP7_75t_R [list A $discard_n B $truncate_n] $discard_all_n

    set flag_next_n [odb::dbNet_create $block ${name}_flag_n]
    split_loads $flag_n $flag_next_n [list own_input [$flag_flop getName]] ${name}_flag
    add_cell ${name}_flag AND2x2_ASAP7_75t_R [list A $flag_n B $truncate_n] $flag_next_n
}

# PLACEMENT
# Each new cell starts at the middle of the cells that it connects, and only the new cells are legalized. Every
# other instance is locked for that step and gets its own status back after it.
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [lsearch -exact $new_insts $other_inst] >= 0} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set count [llength $xs]
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / $count)}] [expr {int([tcl::mathop::+ {*}$ys] / $count)}]
    $inst setPlacementStatus PLACED
}

set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement -verbose

foreach inst $new_insts {
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ROUTING
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $new_insts] cells added, [llength $touched_nets] nets to route again"
file mkdir $build_dir/reports
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# CHECKPOINT
write_db $build_dir/route.odb
