# SCAN ORDER BY CLOCK LEAF
# Once the tree stands, each chain's flops are stitched again leaf by leaf, the leaves that the clock reaches latest
# first, so that every scan stage feeds a flop on its own leaf or on an earlier one and the scan paths need few hold
# cells. A chain keeps its flops, its first flop, which the scan input port feeds, and its last flop, which the
# lockup latch follows. A scan input that sat behind a buffer on a functional net is taken onto its stage's own
# output.
# The next flop of a chain and the net its scan input is on, past the buffers and pairs of inverters that repairs
# put on the way.
proc scan_next_flop {net {inverted 0} {depth 0}} {
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [list [$iterm getInst] $net]
            }
        }
    }
    if {$depth >= 6} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match {[BI][UN][FV]*} $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [scan_next_flop [$output getNet] [expr {$inverted ^ [string match INV* $master]}] \
                    [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

proc scan_order_by_leaf {block chains} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set found [scan_next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        if {$found eq "NULL"} {
            error "scan order: scan_in\[$chain\] reaches no flop"
        }
        set head_net [lindex $found 1]
        set members {}
        while {$found ne "NULL"} {
            set flop [lindex $found 0]
            lappend members $flop
            set found [scan_next_flop [[$flop findITerm QN] getNet]]
        }
        if {[llength $members] < 3} {
            error "scan order: chain $chain has [llength $members] flops"
        }

        set groups {}
        foreach flop [lrange $members 1 end-1] {
            set clock_net [[$flop findITerm CLK] getNet]
            set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
            if {![dict exists $groups $clock_net]} {
                dict set groups $clock_net [list $arrival {}]
            }
            lassign [dict get $groups $clock_net] latest flops
            dict set groups $clock_net [list [expr {max($latest, $arrival)}] [concat $flops [list $flop]]]
        }
        set order [list [lindex $members 0]]
        foreach entry [lsort -real -decreasing -index 0 [dict values $groups]] {
            lappend order {*}[lindex $entry 1]
        }
        lappend order [lindex $members end]

        set previous $head_net
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        puts "scan order: chain $chain, [llength $members] flops on [dict size $groups] clock nets"
    }
}
