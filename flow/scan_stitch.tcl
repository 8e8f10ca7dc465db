source flow/common.tcl
read_db $build_dir/spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# PORT DRIVERS
# The RTL drives each scan output low through a port buffer from a tie cell. Both go where nothing else reads them,
# and the port's net is returned for the chain's last stage to drive.
proc free_output {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unread $driver
    }
    return $net
}

# A cell whose outputs drive nothing goes, and so do the tie cells that fed only it.
proc remove_if_unread {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        if {[$pin isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
        if {[$pin isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
            }
        }
    }
}

proc port_net {block port_name} {
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Synchronizer first stages must not end a chain, since their output may feed only the second stage.
set first_stages {}
if {[info exists ::env(SYNC_FIRST_STAGES)]} {
    set first_stages $::env(SYNC_FIRST_STAGES)
}
proc first_stage {inst} {
    foreach pattern $::first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dtc_part"} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lmap entry [lsort -index 0 $partitions] {lindex $entry 1}]

# TAIL FLOPS
# At the top every chain ends on the top flop nearest its scan_out pin, so that the port path stays short in
# functional mode. The chains of the partitions run between the top's own segment and that flop.
set tails {}
if {[llength $partitions]} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set best ""
        foreach flop $scan_flops {
            if {[first_stage $flop] || [dict exists $tails $flop]} continue
            lassign [centre $flop] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        dict set tails $best $chain
    }
}

# ORDER BY LOCATION
# The scan flops are walked in bands of 4 um from north to south, alternating direction, and the walk is cut into
# eight chains of equal length, so that every chain covers one compact stretch of the level.
set band [expr {4.0 * $dbu}]
set core [$block getCoreArea]
set keyed {}
foreach inst $scan_flops {
    if {[dict exists $tails $inst]} continue
    lassign [centre $inst] x y
    set row [expr {int(([$core yMax] - $y) / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along [$inst getName] $inst]
}
set walk [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
set total [llength $walk]

# STITCHING
# SDFH has only QN, so each stage inverts. A lockup latch on the last flop's clock closes the level's own segment,
# because the chain leaves the level there.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lrange $walk $first $last] {lindex $entry 3}]
    if {[first_stage [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block [$flop findITerm QN] "[$flop getName]_scan"]
    }

    set segment_end [lindex $members end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$segment_end findITerm CLK] getNet]
    set box [$segment_end getBBox]
    $lockup setLocation [$box xMax] [$box yMin]
    $lockup setPlacementStatus PLACED
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $previous
    set path "[llength $members] flops, lockup"

    foreach partition $partitions {
        set scan_input [$partition findITerm "scan_in\[$chain\]"]
        set tie_net [$scan_input getNet]
        $scan_input disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            remove_if_unread [[lindex [$tie_net getITerms] 0] getInst]
        }
        $scan_input connect $previous
        set previous [output_net $block [$partition findITerm "scan_out\[$chain\]"] "[$partition getName]_scan_out_$chain"]
        append path ", [$partition getName]"
    }

    set port_net [free_output $block "scan_out\[$chain\]"]
    if {[llength $partitions]} {
        dict for {tail index} $tails {
            if {$index != $chain} continue
            [$tail findITerm SI] connect $previous
            set port [$block findBTerm "scan_out\[$chain\]"]
            $port disconnect
            odb::dbNet_destroy $port_net
            $port connect [output_net $block [$tail findITerm QN] "[$tail getName]_scan"]
            append path ", [$tail getName]"
        }
    } else {
        foreach iterm [$previous getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        odb::dbNet_destroy $previous
    }
    puts $report "chain $chain: $path"
}
close $report
global_connect

# CHECKPOINT
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
