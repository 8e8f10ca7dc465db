# PLACES
proc clock_pin_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [clock_pin_xy $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# NETS AND PINS
proc clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_arrival {iterm} {
    set arrival [get_property [get_pins [clock_pin_name $iterm]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "clock tree: no arrival at [clock_pin_name $iterm]"
    }
    return $arrival
}

# CELL KINDS
# A tree cell is a buffer, an inverter or a clock gate, whose clock input clocks no register of its own. Everything
# else on a clock net, blocks included, is a sink.
set clock_kinds {}

proc clock_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::clock_kinds $name]} {
        return [dict get $::clock_kinds $name]
    }
    set kind sink
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {![$master isBlock] && $cell ne ""} {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind buffer
        } else {
            foreach port [get_lib_pins -of_objects $cell] {
                if {[get_property $port direction] eq "input" && [get_property $port is_clock]
                    && ![get_property $port is_register_clock]} {
                    set kind gate
                }
            }
        }
    }
    dict set ::clock_kinds $name $kind
    return $kind
}

# BUFFERS
# A buffer goes in ahead of pins that share one net. Its nets are marked as clock nets, so that estimates and the
# router take them on the clock layers.
proc clock_buffer {cell iterms xy name} {
    set pins [lmap iterm $iterms {get_pins [clock_pin_name $iterm]}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $xy -buffer_name $name -net_name ${name}_net]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    [[clock_input $inst] getNet] setSigType CLOCK
    [clock_output_net $inst] setSigType CLOCK
    return $inst
}

# A trunk cell is put on the row nearest a point, on the nearest site where it overlaps no fixed cell, and fixed there,
# so that legalizing moves the cells around it and not the trunk.
proc clock_place {inst xy} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $xy x y
    set x [expr {int($x * $dbu)}]
    set y [expr {int($y * $dbu)}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $row $distance]
        }
    }
    if {$best eq ""} {
        error "clock tree: no row at $xy"
    }
    set row [lindex $best 0]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set fixed {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend fixed [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set free 1
            foreach span $fixed {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "clock tree: no free site near $xy"
}

# Cuts pins into count groups of equal size, across the longer side of their box each time.
proc clock_split {iterms count} {
    if {$count <= 1 || [llength $iterms] <= 1} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [concat [list $iterm] [clock_pin_xy $iterm]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [clock_split [lrange $sorted 0 $cut-1] $first] \
        [clock_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# One buffer for each group of at most size pins, at the group's centre. Returns the buffers' inputs.
proc clock_cluster {iterms size cell prefix} {
    set count [expr {int(ceil([llength $iterms] / double($size)))}]
    set inputs {}
    set index 0
    foreach group [clock_split $iterms $count] {
        set inst [clock_buffer $cell $group [clock_centroid $group] ${prefix}_$index]
        lappend inputs [clock_input $inst]
        incr index
    }
    return $inputs
}

# BALANCE
# The latest arrival at the registers below a tree cell.
proc clock_latest_below {inst} {
    set latest 0.0
    foreach iterm [clock_loads [clock_output_net $inst]] {
        set load [$iterm getInst]
        if {[clock_kind $load] ne "sink"} {
            set latest [expr {max($latest, [clock_latest_below $load])}]
        } else {
            set latest [expr {max($latest, [clock_latest_at $iterm])}]
        }
    }
    return $latest
}

# Each cell whose registers the clock reaches more than tolerance before the median is stepped one size down its
# ladder (fastest first), and each that is more than tolerance after it one size up, for some rounds. Cells come
# as pairs of instance and ladder.
proc clock_balance {cells tolerance rounds} {
    set db [ord::get_db]
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [lmap pair $cells {clock_latest_below [lindex $pair 0]}]
        set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
        set changed 0
        foreach pair $cells arrival $arrivals {
            lassign $pair inst ladder
            set index [lsearch -exact $ladder [[$inst getMaster] getName]]
            if {$index < 0} continue
            if {$arrival < $median - $tolerance && $index < [llength $ladder] - 1} {
                incr index
            } elseif {$arrival > $median + $tolerance && $index > 0} {
                incr index -1
            } else {
                continue
            }
            $inst swapMaster [$db findMaster [lindex $ladder $index]]
            incr changed
        }
        puts [format "clock tree: balance round %d, median %.1f ps, spread %.1f ps, %d cells resized" $round $median \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $changed]
        if {$changed == 0} break
    }
}

# PADS
# The latest arrival at the registers that a pin feeds: below it for a tree cell, at the pin for a sink, and inside
# for a block whose Liberty view clock_views names (a dictionary of master and file).
set clock_views {}

proc clock_latest_at {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[clock_kind $inst] ne "sink"} {
        return [clock_latest_below $inst]
    }
    set arrival [clock_arrival $iterm]
    if {[dict exists $::clock_views $master]} {
        set slew [get_property [get_pins [clock_pin_name $iterm]] slew_max]
        set arrival [expr {$arrival + [clock_view_latency [dict get $::clock_views $master] [[$iterm getMTerm] getName] max $slew]}]
    }
    return $arrival
}

# Parasitics come from placement, or from a global route that each edit updates (clock_estimate global_routing).
set clock_estimate placement

proc clock_estimate {} {
    estimate_parasitics -$::clock_estimate
}

proc clock_edit {phase} {
    if {$::clock_estimate eq "global_routing"} {
        global_route -${phase}_incremental
    }
}

# Buffers go in ahead of a pin one at a time while the registers that it feeds stay earlier than target. Each pad
# takes the cell of the list that brings them nearest the target, and a pad that brings them no nearer is taken out
# again. Pads stand at the pin, or fixed in a row from a point {x y step} eastwards. Returns the pads.
proc clock_pad {iterm cells target name {place {}}} {
    set db [ord::get_db]
    set pads {}
    clock_estimate
    set error [expr {$target - [clock_latest_at $iterm]}]
    while {$error > 0.0 && [llength $pads] < 8} {
        set xy [clock_pin_xy $iterm]
        if {$place ne ""} {
            lassign $place x y step
            set xy [list [expr {$x + [llength $pads] * $step}] $y]
        }
        clock_edit start
        set pad [clock_buffer [lindex $cells 0] [list $iterm] $xy ${name}_[llength $pads]]
        if {$place ne ""} {
            clock_place $pad $xy
        }
        clock_edit end
        set best {}
        foreach cell $cells {
            $pad swapMaster [$db findMaster $cell]
            clock_estimate
            set after [expr {$target - [clock_latest_at $iterm]}]
            if {$best eq "" || abs($after) < abs([lindex $best 1])} {
                set best [list $cell $after]
            }
        }
        if {abs([lindex $best 1]) >= abs($error)} {
            clock_edit start
            set source [[clock_input $pad] getNet]
            set padded [clock_output_net $pad]
            $iterm disconnect
            $iterm connect $source
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $padded
            clock_edit end
            clock_estimate
            break
        }
        $pad swapMaster [$db findMaster [lindex $best 0]]
        lappend pads $pad
        set error [lindex $best 1]
    }
    return $pads
}

# VIEWS
# The latest or earliest clock tree path of a block's clock pin in its Liberty view, at an input slew in ps.
proc clock_view_latency {lib_file pin_name kind slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start >= 0} {
        set start [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    }
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock tree: no ${kind}_clock_tree_path on $pin_name in $lib_file"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> slews]} {
        error "clock tree: no template $template in $lib_file"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    set i 0
    while {$i < [llength $slews] - 2 && $slew > [lindex $slews $i+1]} {
        incr i
    }
    lassign [lrange $slews $i $i+1] low high
    lassign [lrange $values $i $i+1] at_low at_high
    return [expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}]
}

# REPORT
# One line for each level and kind of tree cell, and one for each group of sinks by depth, gates passed and kind.
proc clock_walk {net depth gates} {
    upvar #0 clock_cell_rows cell_rows clock_sink_rows sink_rows
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set kind [clock_kind $inst]
        if {$kind eq "sink"} {
            set kind [expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : "register"}]
            lappend sink_rows [list $depth $gates $kind [clock_arrival $iterm]]
            continue
        }
        set output [clock_output_net $inst]
        if {$output eq "NULL"} continue
        set driver {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        lappend cell_rows [list [expr {$depth + 1}] $kind [[$inst getMaster] getName] [clock_arrival $iterm] \
            [clock_arrival $driver] [llength [clock_loads $output]]]
        clock_walk $output [expr {$depth + 1}] [expr {$gates + ($kind eq "gate")}]
    }
}

proc clock_report_levels {port_name channel} {
    global clock_cell_rows clock_sink_rows
    set clock_cell_rows {}
    set clock_sink_rows {}
    clock_walk [[[ord::get_db_block] findBTerm $port_name] getNet] 0 0
    puts $channel "Tree cells below $port_name, arrivals in ps at the slow corner"
    puts $channel [format "%-6s %-7s %6s %7s %8s %8s %8s  %s" level kind count fanout "in min" "in max" "out max" cells]
    set groups {}
    foreach row $clock_cell_rows {
        dict lappend groups [lrange $row 0 1] $row
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        set rows [dict get $groups $key]
        set masters {}
        foreach row $rows {
            dict incr masters [lindex $row 2]
        }
        set fanout [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 5}]] / double([llength $rows])}]
        puts $channel [format "%-6s %-7s %6d %7.1f %8.1f %8.1f %8.1f  %s" {*}$key [llength $rows] $fanout \
            [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]] \
            [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]] $masters]
    }
    puts $channel ""
    puts $channel "Sinks below $port_name"
    puts $channel [format "%-6s %-6s %-20s %6s %8s %8s" cells gates kind count min max]
    set groups {}
    foreach row $clock_sink_rows {
        dict lappend groups [lrange $row 0 2] [lindex $row 3]
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        set values [dict get $groups $key]
        puts $channel [format "%-6s %-6s %-20s %6d %8.1f %8.1f" {*}$key [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# OFFSETS
# The median arrival at the level's own registers on a clock, register files and partitions left out.
proc clock_register_median {clock_name} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        error "clock tree: no register arrivals on $clock_name"
    }
    return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

proc clock_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Tree buffers below a net that no clock gate stands ahead of, leaves, pads and register file cells left out. A pad
# is a weak cell that a register file's leaf would slow, with every register below it.
proc clock_free_drivers {net} {
    set drivers {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[clock_kind $inst] ne "buffer"} continue
        set output [clock_output_net $inst]
        if {$output eq "NULL"} continue
        if {![string match *leaf* [$inst getName]] && ![string match clock_offset* [$inst getName]]
            && ![string match clock_pad* [$inst getName]]} {
            lappend drivers $inst
        }
        lappend drivers {*}[clock_free_drivers $output]
    }
    return $drivers
}

# A register file's leaf is hung on the latest free tree net that still reaches the pin before its planned arrival,
# a near one before a far one, and then padded up to that arrival. A net that brings the pin too late teaches the
# leaf's true delay, and the next is tried. Up to 30 nets are tried, because in a denser placement the free nets near
# a table can all come too late, and only the region and branch nets further down the list leave room for a pad.
# Returns the arrival reached.
proc clock_offset_leaf {leaf drivers target name pad_cells} {
    set input [clock_input $leaf]
    set sink [lindex [clock_loads [clock_output_net $leaf]] 0]
    lassign [clock_pin_xy $sink] sink_x sink_y
    clock_edit start
    $input disconnect
    clock_edit end
    clock_estimate
    set ranked {}
    foreach driver $drivers {
        set output [clock_output_iterm $driver]
        set arrival [clock_arrival $output]
        lassign [clock_pin_xy $output] x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        lappend ranked [list $driver [expr {$arrival + 0.1 * $distance}] [expr {$arrival - 0.3 * $distance}]]
    }
    set leaf_delay 20.0
    set tries 0
    foreach entry [lsort -real -decreasing -index 2 $ranked] {
        lassign $entry driver early
        if {$early + $leaf_delay > $target + 5.0 || $tries >= 30} continue
        incr tries
        clock_edit start
        $input connect [clock_output_net $driver]
        clock_edit end
        clock_estimate
        set reached [clock_latest_at $sink]
        if {$reached <= $target + 2.0} {
            clock_pad $input $pad_cells $target $name
            clock_estimate
            return [clock_latest_at $sink]
        }
        puts [format "clock tree: %s on %s reaches %.1f ps, target %.1f ps" [clock_pin_name $sink] [$driver getName] \
            $reached $target]
        clock_edit start
        $input disconnect
        clock_edit end
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 4] {
        puts [format "clock tree: %s could hang on %s, reached from about %.1f ps" [clock_pin_name $sink] \
            [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    set earliest [lindex [lsort -real -index 1 $ranked] 0]
    error [format "clock tree: no tree net early enough for %s (target %.1f ps, earliest net %s at %.1f ps)" \
        [clock_pin_name $sink] $target [[lindex $earliest 0] getName] [lindex $earliest 1]]
}

# Register file clock pins, taken off the clock net while the register tree was built, each get a leaf of their own
# and are brought to their planned offsets ahead of the registers' median arrival. The leaf goes in on the clock
# port's net and moves to its tree net at once. Returns the leaves.
proc clock_offset_macros {level clock_name port_net pins drivers leaf_cell pad_cells} {
    clock_estimate
    set median [clock_register_median $clock_name]
    set leaves {}
    set index 0
    foreach iterm $pins {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set planned [clock_planned_offset $level $master $pin]
        set target [expr {$median - $planned}]
        $iterm connect $port_net
        set leaf [clock_buffer $leaf_cell [list $iterm] [clock_pin_xy $iterm] clock_leaf_macro$index]
        set reached [clock_offset_leaf $leaf $drivers $target clock_offset_pad$index $pad_cells]
        puts [format "clock tree: %s planned %.1f ps ahead of the registers' median %.1f ps, reached %.1f ps ahead" \
            [clock_pin_name $iterm] $planned $median [expr {$median - $reached}]]
        lappend leaves $leaf
        incr index
    }
    return $leaves
}

# Takes the pads above a register file's leaf away, so that the leaf hangs on the net that fed them.
proc clock_offset_unpad {leaf} {
    set input [clock_input $leaf]
    set net [$input getNet]
    while {$net ne "NULL"} {
        set pad {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq "" || ![string match clock_offset_pad* [$pad getName]]} break
        set source [[clock_input $pad] getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input connect $source
        set net $source
    }
}

# Every register file pin whose offset lies more than tolerance from its plan is fitted again: its pads are taken
# away and its leaf is hung and padded afresh. Returns the number of pins fitted again.
proc clock_offset_refit {level clock_name pins leaves drivers pad_cells tolerance round} {
    clock_estimate
    set median [clock_register_median $clock_name]
    set refitted 0
    set index 0
    foreach iterm $pins leaf $leaves {
        set master [[[$iterm getInst] getMaster] getName]
        set planned [clock_planned_offset $level $master [[$iterm getMTerm] getName]]
        set achieved [expr {$median - [clock_latest_at $iterm]}]
        if {abs($achieved - $planned) > $tolerance} {
            clock_edit start
            clock_offset_unpad $leaf
            clock_edit end
            set reached [clock_offset_leaf $leaf $drivers [expr {$median - $planned}] clock_offset_pad${index}r$round \
                $pad_cells]
            puts [format "clock tree: round %d, %s was %.1f ps ahead, planned %.1f ps, fitted again to %.1f ps ahead" \
                $round [clock_pin_name $iterm] $achieved $planned [expr {$median - $reached}]]
            incr refitted
        }
        incr index
    }
    return $refitted
}
