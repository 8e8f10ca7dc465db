source flow/common.tcl
read_db $build_dir/place_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ISLAND CELLS
# Every island holds the same generic mix. Gate inputs and the flop's data input are tied low by the island's own
# tie cell. Gate outputs are left open, and the flop's output drives the next scan input once the chains are
# stitched. The spare TIEHI gives a late change its constant one.
set island_cells {
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
}

# UNITS
# Islands stand at the middle of the registers of each unit where late changes land. Names are matched without the
# netlist's escapes.
set own_islands {}
if {$level eq "dtc_part"} {
    set units {}
    foreach lane {0 1 2 3} {
        lappend own_islands lane$lane
        lappend units lane$lane [list "g_lane\[$lane\].u_lane.u_status.*" "g_lane\[$lane\].u_lane.u_head.front_*"]
        lappend units window$lane [list "g_lane\[$lane\].u_lane.u_window.*"]
    }
    lappend units allocator [list "u_allocator.*"]
    foreach fifo {0 1 2 3 4 5 6 7} {
        lappend units fifo$fifo [list "g_fifo\[$fifo\].u_fifo.*_pointer*" "g_fifo\[$fifo\].u_fifo.occupancy*" \
            "g_fifo\[$fifo\].u_fifo.full*" "g_fifo\[$fifo\].u_fifo.push*" "g_fifo\[$fifo\].u_fifo.mark*"]
    }
    set coverage_radius 20.0
} else {
    set units {}
    foreach pair {0 1 2 3} {
        foreach output {0 1} {
            set prefix "g_pair\[$pair\].g_output\[$output\]"
            lappend units merge${pair}_$output [list "$prefix.u_merge.*"]
            lappend units output${pair}_$output [list "$prefix.u_output_lane.*"]
        }
        lappend units transport$pair [list "g_pair\[$pair\].u_transport.*"]
    }
    lappend own_islands regfile
    lappend units regfile [list "u_regfile.*" "u_reg_bus.*"]
    set coverage_radius 25.0
}

# Islands closer than this to an earlier one are dropped, so that neighbouring units share one. A lane keeps its
# own, because its stub count and request gating decide what the lane admits, which is where late changes to a
# lane's rules land, and so does the register file, whose flop runs on the configuration clock.
set merge_distance 8.0

# REGISTERS
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend registers [list [plain_name $inst] {*}[centre_um $inst]]
}
puts "spares: [llength $registers] registers"

proc distance {x0 y0 x1 y1} {
    return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

proc nearest_island {x y} {
    set best ""
    foreach {name position} $::islands {
        set d [distance $x $y {*}$position]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

# ISLANDS OF THE UNITS
set islands {}
foreach {unit patterns} $units {
    set xs {}
    set ys {}
    foreach register $registers {
        lassign $register name x y
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no register matches the unit $unit ($patterns)"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set near [nearest_island $x $y]
    if {$near ne "" && $near < $merge_distance && [lsearch -exact $own_islands $unit] < 0} {
        puts "spares: unit $unit ([llength $xs] registers) shares an island [format %.1f $near] um away"
        continue
    }
    lappend islands $unit [list $x $y]
}

# COVERAGE
# The register farthest from every island gets one of its own until no register is farther than the radius.
set index 0
while 1 {
    set farthest ""
    foreach register $registers {
        lassign $register name x y
        set d [nearest_island $x $y]
        if {$farthest eq "" || $d > [lindex $farthest 0]} {
            set farthest [list $d $x $y $name]
        }
    }
    lassign $farthest d x y name
    if {$d <= $coverage_radius} break
    lappend islands cover$index [list $x $y]
    incr index
}
puts "spares: [expr {[llength $islands] / 2}] islands, farthest register [format %.1f $d] um from one ($name)"

# CELLS
# The cells start at the island's centre and the detailed placer puts them on the nearest free sites. The gates and
# ties are kept from repair, which would otherwise remove or resize them. The flop stays free for the clock tree, which
# hangs it on the nearest leaf, and it joins the scan chains when they are stitched.
set scan_enable [$block findNet scan_en]
set core_clock [[$block findBTerm clk] getNet]

# The register file's flop takes the configuration clock from the divider's gate, as the register file does.
proc island_clock {island} {
    if {$island ne "regfile"} {
        return $::core_clock
    }
    set gate [$::block findInst u_clock_divider.u_gate.u_icg]
    if {$gate eq "NULL"} {
        error "spares: no configuration clock gate for the register file's island"
    }
    return [[$gate findITerm GCLK] getNet]
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.txt w]
set total_cells 0
set total_area 0.0
foreach {island position} $islands {
    lassign $position x y
    set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]

    set tie [odb::dbInst_create $block $tie_low spare_${island}_tie]
    set tie_net [odb::dbNet_create $block spare_${island}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set cells [list $tie]

    foreach {kind master_name count} $island_cells {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${island}_$kind$n]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK {$iterm connect [island_clock $island]}
                    SE {$iterm connect $scan_enable}
                    SI {}
                    default {$iterm connect $tie_net}
                }
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }
    $tie_net setDoNotTouch 1

    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
    puts $report [format "island %-12s x %6.1f y %6.1f cells %2d area %.2f um2" $island $x $y [llength $cells] $area]
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $report [format "islands %d cells %d area %.1f um2 share %.2f%% of the standard cell area" \
    [expr {[llength $islands] / 2}] $total_cells $total_area [expr {100.0 * $total_area / $cell_area}]]
puts $report [format "farthest register %.1f um from an island (%s)" $d $name]
close $report

# CHECKPOINT
write_db $build_dir/spares.odb
write_def $build_dir/spares.def
