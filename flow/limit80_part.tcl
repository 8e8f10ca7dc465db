set ::env(CORNERS) {SS FF}
source flow/common.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# QUERIES
proc find_register {name} {
    set inst [$::block findInst "$name\$_SDFFE_PP0P_"]
    if {$inst eq "NULL"} {
        error "limit80: no register $name in the truncation database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "limit80: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc middle {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A spare is free while every data input sits on its island's tie net. A flop's clock, scan enable and scan input
# and output are wired from the start, so only its data input tells.
proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {master_name position} {
    lassign $position x y
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [lsearch -exact $::used_spares $inst] >= 0} continue
        if {![is_free_spare $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "limit80: no free $master_name spare left"
    }
    lappend ::used_spares $best
    puts "limit80: [$best getName] ($master_name), [format %.1f [expr {$best_distance / double($::dbu)}]] um from\
        the logic it serves"
    return $best
}

# The truncation revision's compares of a lane: its limit gate drives the request gating, and its truncate gate the
# discard and the flag. Both must read count bits 6 and 5.
proc compare_gate {name count5_n count6_n} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "limit80: no gate $name in the truncation database"
    }
    foreach net [list $count5_n $count6_n] {
        set reads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst && [$iterm isInputSignal]} {
                set reads 1
            }
        }
        if {!$reads} {
            error "limit80: $name does not read [$net getName]"
        }
    }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# EDITS
# Every connection of a spare moves from its tie net to a signal, and nothing else about a cell changes.
set used_spares {}
set touched_nets {}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# LIMIT OF 80
# The registers have only an inverted output, so the nets carry complements. The truncation revision's limit gate is
# NOR2(count6_n, count5_n), 96 or more. A spare AOI21 of count5_n and count4_n with count6_n gives
# count[6] & (count[5] | count[4]), 80 or more, and takes over the limit net, so the request gating sees one gate as
# before. The old gate stays in place with its output open. A spare inverter gives the truncate gate the limit's
# complement on both of its count inputs.
global_route -start_incremental

foreach lane {0 1 2 3} {
    set prefix "g_lane\[$lane\].u_lane.u_status"
    set count4 [find_register $prefix.count\[4\]]
    set count5 [find_register $prefix.count\[5\]]
    set count6 [find_register $prefix.count\[6\]]
    set count4_n [pin_net $count4 QN]
    set count5_n [pin_net $count5 QN]
    set count6_n [pin_net $count6 QN]
    set limit_gate [compare_gate eco_lane${lane}_limit $count5_n $count6_n]
    set truncate_gate [compare_gate eco_lane${lane}_truncate $count5_n $count6_n]
    set limit_output [output_iterm $limit_gate]
    set at_limit [$limit_output getNet]

    set compare [nearest_spare AOI21x1_ASAP7_75t_R [middle [list $count4 $count5 $count6 $limit_gate]]]
    set inverter [nearest_spare INVx1_ASAP7_75t_R [middle [list $compare $truncate_gate]]]
    foreach inst [list $compare $inverter] {
        $inst setDoNotTouch 0
    }

    lappend touched_nets $at_limit
    $limit_output disconnect
    connect [$compare findITerm A1] $count5_n
    connect [$compare findITerm A2] $count4_n
    connect [$compare findITerm B] $count6_n
    connect [$compare findITerm Y] $at_limit

    set below [odb::dbNet_create $block limit80_lane${lane}_below]
    connect [$inverter findITerm A] $at_limit
    connect [$inverter findITerm Y] $below
    foreach iterm [$truncate_gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in [list $count5_n $count6_n]} {
            connect $iterm $below
        }
    }
}

# The tie nets keep their own protection from repair.
foreach net [lsort -unique $touched_nets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ROUTING
# Only the nets whose pins changed are routed again. No cell is placed, so no cell moves.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "limit80: [llength $used_spares] spares used, [llength $touched_nets] nets to route again:\
    [join [lmap net $touched_nets {$net getName}] {, }]"
file mkdir $build_dir/reports
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# CHECKPOINT
write_db $build_dir/route.odb
