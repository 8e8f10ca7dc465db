source flow/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SINKS
# The clock port is the source of the SDC's clock. Its loads are the clock gates, the register files' clock pins and
# the free registers.
# The 1,000 MHz grade's denser placement and the short outline's wider partition spread the gates' arrivals more
# than the strip's tree at 850 MHz, so both take the finer tree below.
set fine_tree [expr {$grade eq "g1000" || ([info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "short")}]
set clock_port [get_name [lindex [get_property [get_clocks] sources] 0]]
set clock_bterm [$block findBTerm $clock_port]
set gates {}
set macro_pins {}
set free_pins {}
foreach iterm [clock_loads [$clock_bterm getNet]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[clock_kind $inst] eq "gate"} {
        lappend gates $inst
    } else {
        lappend free_pins $iterm
    }
}
puts "clock tree: [llength $gates] gates, [llength $macro_pins] register file clock pins, [llength $free_pins] free registers"

# LEAVES
# A leaf drives at most 24 gated register clock pins from the centre of their group. Free registers lie scattered, so
# their leaves take 16.
set leaf_size 24
set free_leaf_size 16
set leaf_cell BUFx16f_ASAP7_75t_L

# GATED BRANCHES
# Every gate becomes the kit's strongest gate and drives its leaves itself. A gate with more leaves than a third-level
# cell can drive (the window registers' gate) gets a middle level, and hangs one level higher to stay balanced.
set gate_cell ICGx8DC_ASAP7_75t_L
set gate_fanout 5
set third_level {}
set second_level {}
set index 0
foreach gate $gates {
    set leaves [clock_cluster [clock_loads [clock_output_net $gate]] $leaf_size $leaf_cell clock_leaf_gate${index}]
    $gate swapMaster [$db findMaster $gate_cell]
    if {[llength $leaves] > $gate_fanout} {
        clock_cluster $leaves $gate_fanout $leaf_cell clock_middle_gate${index}
        lappend second_level [$gate findITerm CLK]
    } else {
        lappend third_level [$gate findITerm CLK]
    }
    incr index
}

# REGISTER FILES
# The register files' clock pins are taken off the net while the register tree is built, and hung at their planned
# offsets once it is balanced.
foreach iterm $macro_pins {
    $iterm disconnect
}

# FREE BRANCHES
# Free registers take leaves of the same kind, driven in groups of four by a buffer that stands where a gate would,
# so that every register sees four cells.
set free_cell BUFx16f_ASAP7_75t_L
set free_leaves [clock_cluster $free_pins $free_leaf_size $leaf_cell clock_leaf_free]
lappend third_level {*}[clock_cluster $free_leaves 4 $free_cell clock_free]

# REGIONS
# Nine region buffers each drive the third-level cells around them. In the 1,000 MHz grade's denser placement a
# region of nine strong gates spanned 40 um and came 25 ps after the others at its fastest size, so there the regions
# are twelve.
set region_cell BUFx24_ASAP7_75t_L
set region_count 9
if {$fine_tree} {
    set region_count 12
}
set regions [clock_cluster $third_level [expr {int(ceil([llength $third_level] / double($region_count)))}] $region_cell \
    clock_region]

# ROOTS
# Three roots stand side by side just inside the clock pin, each driving a third of the regions, so that no root net
# spans the whole partition.
set root_cell BUFx16f_ASAP7_75t_L
set box [$clock_bterm getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$box yMin] / double($dbu)}]
set roots {}
set index 0
foreach group [clock_split [concat $regions $second_level] 3] {
    set x [expr {$pin_x + 2.0 * ($index - 1)}]
    lappend roots [clock_buffer $root_cell $group [list $x [expr {$pin_y - 1.0}]] clock_root_$index]
    incr index
}
detailed_placement

# BALANCE
# Regions and the third level are evened out first with their cell sizes, then the leaves. The ladders run from the
# fastest cell at their usual load to the slowest. BUFx24 is slower than BUFx16f below about 40 fF. Register leaves
# stop at BUFx5, which keeps the slew at 16 registers under 55 ps.
set_propagated_clock [all_clocks]
set gate_ladder {ICGx8DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set region_ladder {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set buffer_ladder {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set region_cells {}
set third_cells {}
set leaf_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_leaf_* $name]} {
        lappend leaf_cells [list $inst $buffer_ladder]
    } elseif {[string match clock_region* $name]} {
        lappend region_cells [list $inst $region_ladder]
    } elseif {[string match clock_free* $name]} {
        lappend third_cells [list $inst $buffer_ladder]
    } elseif {[lsearch -exact $gates $inst] >= 0} {
        lappend third_cells [list $inst $gate_ladder]
    }
}
# In the 1,000 MHz grade the roots are sized too, since the root that carries the far regions came 10 ps late.
if {$fine_tree} {
    set root_ladder {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
    clock_balance [lmap root $roots {list $root $root_ladder}] 6.0 3
}
clock_balance $region_cells 6.0 3
clock_balance $third_cells 6.0 3

# Third-level cells that the sizes leave more than 15 ps early, those near the clock pin, get a pad ahead of them. In
# the 1,000 MHz grade's denser placement the leaves below them still came 25 ps early at their slowest size, so
# there the pads aim 6 ps short of the median.
set pad_early 15.0
set pad_cells {BUFx4_ASAP7_75t_L}
if {$fine_tree} {
    set pad_early 6.0
    set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
estimate_parasitics -placement
set third_arrivals [lmap pair $third_cells {clock_latest_below [lindex $pair 0]}]
set median [lindex [lsort -real $third_arrivals] [expr {[llength $third_arrivals] / 2}]]
set index 0
set padded 0
foreach pair $third_cells arrival $third_arrivals {
    if {$arrival < $median - $pad_early} {
        if {[llength [clock_pad [clock_input [lindex $pair 0]] $pad_cells [expr {$median - $pad_early}] clock_pad$index]]} {
            incr padded
        }
        incr index
    }
}
puts "clock tree: $padded of $index early third-level cells padded"
clock_balance $third_cells 6.0 3
clock_balance $leaf_cells 4.0 6

# LEAF PADS
# In the 1,000 MHz grade, leaves that stay more than 8 ps early at their slowest size, those of small gates near the
# clock pin, get a pad of their own aimed 4 ps short of the leaves' median.
if {$fine_tree} {
    estimate_parasitics -placement
    set leaf_arrivals [lmap pair $leaf_cells {clock_latest_below [lindex $pair 0]}]
    set median [lindex [lsort -real $leaf_arrivals] [expr {[llength $leaf_arrivals] / 2}]]
    set index 0
    set padded 0
    foreach pair $leaf_cells arrival $leaf_arrivals {
        if {$arrival < $median - 8.0} {
            if {[llength [clock_pad [clock_input [lindex $pair 0]] $pad_cells [expr {$median - 4.0}] clock_leaf_pad$index]]} {
                incr padded
            }
            incr index
        }
    }
    puts "clock tree: $padded of $index early leaves padded"
}

# REGISTER FILE OFFSETS
# The register files are clocked ahead of the registers by the plan's offsets, which spare the hold buffers on their
# inputs. The register tree's third level comes too late for that, so the register files with an offset get a root
# of their own beside the others, which keeps their long wires off the registers' roots, and a branch for every
# four clock pins. Each pin then gets a leaf of its own (25 fF), hung on a branch or a net of the register tree and
# padded from there.
source flow/clock_offsets.tcl
set port_net [$clock_bterm getNet]
set early_pins {}
foreach iterm $macro_pins {
    set master [[[$iterm getInst] getMaster] getName]
    if {[clock_planned_offset dtc_part $master [[$iterm getMTerm] getName]] > 0} {
        $iterm connect $port_net
        lappend early_pins $iterm
    }
}
set branch_inputs [clock_cluster $early_pins 4 BUFx16f_ASAP7_75t_L clock_macro_branch]
clock_buffer BUFx24_ASAP7_75t_L $branch_inputs [list [expr {$pin_x + 4.0}] [expr {$pin_y - 1.0}]] clock_root_macro
foreach iterm $early_pins {
    $iterm disconnect
}
detailed_placement
# The registers' roots are left out, since a leaf wire from them would delay every register.
set offset_drivers {}
foreach driver [clock_free_drivers $port_net] {
    if {[lsearch -exact $roots $driver] < 0} {
        lappend offset_drivers $driver
    }
}
set offset_pads {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set offset_leaves [clock_offset_macros dtc_part clk $port_net $macro_pins $offset_drivers $leaf_cell $offset_pads]
detailed_placement

# Each leaf hung later loads the nets of those hung before it, which in the 1,000 MHz grade left FIFO 7's write clock
# 16 ps later than fitted. There every pin that has drifted more than 5 ps from its plan is fitted again on the
# finished tree, for up to three rounds.
if {$fine_tree} {
    for {set round 0} {$round < 3} {incr round} {
        if {![clock_offset_refit dtc_part clk $macro_pins $offset_leaves $offset_drivers $offset_pads 5.0 $round]} break
        detailed_placement
    }
}
