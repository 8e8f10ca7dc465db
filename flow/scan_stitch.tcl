source flow/common.tcl
read_db $build_dir/place_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# PORT DRIVERS
# The RTL drives each scan output low through a port buffer from a tie cell. Both are removed where nothing else
# reads them, and the chain's last stage drives the port instead.
proc free_output {block port_name} {
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                return $net
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                set tie [[lindex [$input getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
            }
        }
    }
    return $net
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

# ORDER BY LOCATION
# The scan flops are walked in bands of 4 um from north to south, alternating direction, and the walk is cut into
# eight chains of equal length, so that every chain covers one compact stretch of the block.
set band [expr {4.0 * $dbu}]
set core [$block getCoreArea]
set keyed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int(([$core yMax] - $y) / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along [$inst getName] $inst]
}
set walk [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
set total [llength $walk]

# Synchronizer first stages must not end a chain, since their output may then feed only the second stage.
set first_stages {}
if {[info exists ::env(SYNC_FIRST_STAGES)]} {
    set first_stages $::env(SYNC_FIRST_STAGES)
}

# STITCHING
# SDFH has only QN, so each stage inverts. A lockup latch on the last flop's clock closes every chain, because the
# chain leaves the block here.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lrange $walk $first $last] {lindex $entry 3}]
    set tail [lindex $members end]
    foreach pattern $first_stages {
        if {[string match $pattern [$tail getName]]} {
            set members [lreplace $members end-1 end $tail [lindex $members end-1]]
            break
        }
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }

    set tail [lindex $members end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
    [$lockup findITerm Q] connect [free_output $block "scan_out\[$chain\]"]
    set box [$tail getBBox]
    $lockup setLocation [$box xMax] [$box yMin]
    $lockup setPlacementStatus PLACED

    puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [$tail getName]"
}
close $report
global_connect

# CHECKPOINT
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
