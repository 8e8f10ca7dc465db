# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(CHECK_DEF)

set level $::env(LEVEL)
set outline strip
if {[info exists ::env(OUTLINE)]} {
    set outline $::env(OUTLINE)
}
set queue base
if {[info exists ::env(QUEUE)]} {
    set queue $::env(QUEUE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ROUTING LAYERS
# Partitions route in M1 to M6 and carry their supply pins on M6. The top routes signals up to M7.
set signal_top [dict get {dtc_part M6 dtc_top M7} $level]
set supply_top [dict get {dtc_part M6 dtc_top M9} $level]
if {$::env(TOP_LAYER) ne $signal_top} {
    fail "the flow routes $level up to $::env(TOP_LAYER), the target is $signal_top"
}
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$special ? $supply_level : $signal_level}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                fail "net [$net getName] has wiring on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $signal_level} {
                fail "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}

# OUTLINE RATIO
# The short outline is held to about 2:1, and the register-file derivative's taller top region to about 3.67:1.
set ratio_range {}
if {$outline eq "short"} {
    set ratio_range {1.9 2.1}
} elseif {$queue eq "rf64"} {
    set ratio_range {3.3 3.8}
}
if {$level eq "dtc_top" && $ratio_range ne {}} {
    lassign $ratio_range lowest highest
    set ratio [expr {double([$die dy]) / [$die dx]}]
    puts "outline [format %.1f [microns [$die dx]]] x [format %.1f [microns [$die dy]]] um, [format %.2f $ratio]:1"
    if {$ratio < $lowest || $ratio > $highest} {
        fail "the die is [format %.2f $ratio]:1, outside $lowest to $highest"
    }
}

# PIN SIDES
proc side_of {box} {
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box yMin] <= [$::die yMin]} { return south }
    return inside
}

if {$level eq "dtc_part"} {
    set sides {in_* west * north}
    set lane_layers {}
} else {
    set sides {in_* west out_* east * north}
    set lane_layers {out_* {M4 M6}}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set special [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$special} {
                if {$layer ne $supply_top && $level eq "dtc_part"} {
                    fail "supply pin $name is on $layer, not $supply_top"
                }
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > $signal_level} {
                fail "pin $name is on $layer, above $signal_top"
            }
            foreach {pattern side} $sides {
                if {[string match $pattern $name]} break
            }
            if {[side_of $box] ne $side} {
                fail "pin $name is on the [side_of $box] side, not the $side side"
            }
            foreach {pattern layers} $lane_layers {
                if {[string match $pattern $name] && $layer ni $layers} {
                    fail "pin $name is on $layer, not on [join $layers { or }]"
                }
            }
        }
    }
}

# MACRO ORIENTATION
# Pins lie on one long edge: R0 and MX put them west, MY and R180 east. Every FIFO or queue must face another across a
# channel, pins to pins.
proc pins_face {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeregfile_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
set paired_master [dict get {dtc_part fakeregfile_64x64 dtc_top fakeregfile_128x64} $level]
if {$level eq "dtc_top" && $queue eq "rf64"} {
    set paired_master fakeregfile_64x64
}
set minimum_channel 6.0
# The short outline's tables stand in two columns, the east one about 21 um inside the core.
set table_reach [dict get {strip 15.0 short 25.0} $outline]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeregfile_32x46"} {
        if {[pins_face $inst] ne "east"} {
            fail "table $name faces west, away from its datapath"
        }
        if {[microns [expr {[$box xMin] - [$core xMin]}]] > $table_reach} {
            fail "table $name stands more than $table_reach um from the west edge"
        }
        continue
    }
    if {$master ne $paired_master} continue
    set neighbour ""
    foreach other $macros {
        if {$other eq $inst || [[$other getMaster] getName] ne $master} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        if {[pins_face $inst] eq "east" && [$other_box xMin] >= [$box xMax]} {
            set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        } elseif {[pins_face $inst] eq "west" && [$other_box xMax] <= [$box xMin]} {
            set gap [microns [expr {[$box xMin] - [$other_box xMax]}]]
        } else {
            continue
        }
        if {$neighbour eq "" || $gap < $neighbour_gap} {
            set neighbour $other
            set neighbour_gap $gap
        }
    }
    if {$neighbour eq "" || [pins_face $neighbour] eq [pins_face $inst]} {
        fail "$name faces no other $master across a channel"
    } elseif {$neighbour_gap < $minimum_channel} {
        fail "$name faces [$neighbour getName] across [format %.1f $neighbour_gap] um, under $minimum_channel um"
    }
}
if {$level eq "dtc_part"} {
    set rows {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $paired_master} {
            dict incr rows [[$inst getBBox] yMin]
        }
    }
    set fifo_rows [dict get {strip {4 4} short 8} $outline]
    if {[lsort -integer [dict values $rows]] ne $fifo_rows} {
        fail "the FIFOs stand in rows of [join [dict values $rows] {, }], not [join $fifo_rows {, }]"
    }
}

# PARTITION STRIP
# At the top the partitions stand in R0, 8 um inside the west edge beyond the column of lane port buffers, with
# channels of at most 12 um between them.
if {$level eq "dtc_top"} {
    set strip {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dtc_part"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            fail "partition [$inst getName] is turned [$inst getOrient]"
        }
        set inset [microns [expr {[$box xMin] - [$die xMin]}]]
        if {$inset < 7.9 || $inset > 8.2} {
            fail "partition [$inst getName] stands [format %.2f $inset] um inside the west edge"
        }
        lappend strip [list [$box yMin] [$box yMax] [$inst getName]]
    }
    set strip [lsort -integer -index 0 $strip]
    for {set index 1} {$index < [llength $strip]} {incr index} {
        set channel [microns [expr {[lindex $strip $index 0] - [lindex $strip $index-1 1]}]]
        if {$channel > 12.0} {
            fail "the channel under [lindex $strip $index 2] is [format %.1f $channel] um wide"
        }
    }
    if {[llength $strip] != 4} {
        fail "the top holds [llength $strip] partitions"
    }

    # Every lane port meets one buffer of the top in the column, and that buffer meets only a partition pin.
    set column_right [expr {[$die xMin] + int(7.9 * $dbu)}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match in_* $name]} continue
        set loads {}
        if {[$bterm getNet] ne "NULL"} {
            set loads [[$bterm getNet] getITerms]
        }
        set buffer {}
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set buffer $inst
            }
        }
        if {$buffer eq ""} {
            fail "lane port $name meets no single buffer of the top"
            continue
        }
        set box [$buffer getBBox]
        if {[$box xMin] < [$die xMin] || [$box xMax] > $column_right} {
            fail "the buffer of lane port $name stands outside the column west of the partitions"
        }
        set pin [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "Y"}]
        set inner [[$buffer findITerm $pin] getNet]
        set far {}
        foreach iterm [$inner getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend far [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[lsort -unique $far] ne "dtc_part"} {
            fail "the buffer of lane port $name meets [join $far {, }] and not one partition pin"
        }
    }
}

# KEEP-OUTS
# No row and no cell may come within 2 um of a macro.
set halo [expr {2.0 * $dbu - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
            fail "row [$row getName] reaches into the keep-out of [$inst getName]"
            break
        }
    }
}

# UTILIZATION
# Cells, taps and macros over the core, as placed.
if {$level eq "dtc_part"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $area / $core_area}]
    puts "utilization [format %.1f $utilization]%"
    if {abs($utilization - 52.0) > 4.0} {
        fail "utilization is [format %.1f $utilization]%, more than 4 points from 52%"
    }
}

# SCAN CHAINS
# Each chain runs from scan_in[n] through SI and QN of the scan flops, lockup latches and, at the top, the partitions'
# own chains, to scan_out[n].
# Repair may put the next stage behind buffers or inverter pairs that also serve functional loads, so the search
# follows them and takes a stage only behind an even number of inverters.
proc next_stage {net {inverted 0} {depth 0}} {
    set repeaters {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master -> kind]} {
            lappend repeaters [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
        if {$inverted} continue
        if {$pin eq "SI" && [string match SDFH* $master]} {
            return [list flop $inst [[$inst findITerm QN] getNet]]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
            return [list lockup $inst [[$inst findITerm Q] getNet]]
        }
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
            return [list block $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm NULL]
            }
        }
    }
    if {$depth >= 40} {
        return {}
    }
    foreach repeater $repeaters {
        lassign $repeater output parity
        if {$output eq "NULL"} continue
        set stage [next_stage $output $parity [expr {$depth + 1}]]
        if {$stage ne {}} {
            return $stage
        }
    }
    return {}
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] starts no chain"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set stage [next_stage $net]
        if {$stage eq {}} break
        lassign $stage kind object net
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "flop"} {
            incr length
            dict set chained [$object getName] $chain
            set last [$object getName]
        }
        if {$net eq "NULL"} break
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] stops at net [expr {$net eq "NULL" ? "-" : [$net getName]}] after $length flops"
    }
    if {[info exists ::env(SYNC_FIRST_STAGES)]} {
        foreach pattern $::env(SYNC_FIRST_STAGES) {
            if {[string match $pattern $last]} {
                fail "chain $chain ends on the synchronizer stage $last"
            }
        }
    }
    lappend lengths $length
    puts "chain $chain: $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    }
}
if {[llength $lengths] == 8} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > max(1, $longest / 100)} {
        fail "chain lengths run from $shortest to $longest flops"
    }
}
if {$scan_flops == 0} {
    fail "the layout holds no scan flop"
}

# VERDICT
foreach text [lrange $failures 0 49] {
    puts "FAIL $text"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
