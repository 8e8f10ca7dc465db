source flow/common.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(QUEUE_LEF)
read_lef $::env(PART_LEF)
read_verilog $build_dir/synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# SIZES
# Flops are counted at the area of their scan twins. The top region is sized for the top's own cells and queues at
# 52%, and the channels between partitions are left for repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set queue_area 0.0
set partitions {}
set queues {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dtc_part"} {
        lappend partitions $inst
        continue
    }
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set queue_area [expr {$queue_area + $area}]
        lappend queues $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set part_master [[ord::get_db] findMaster dtc_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

set row_height 0.270
set site_width 0.054
set margin 1.08
set west_gap 8.064
set east_inset 2.016
set channel 10.8
set utilization 0.52
# The short outline's die is 42 um wider, so its channels are 8.64 um, which keeps the die within 60,500 um2 at 2:1.
set outline strip
if {[info exists ::env(OUTLINE)]} {
    set outline $::env(OUTLINE)
}
if {$outline eq "short"} {
    set channel 8.64
}
set die_width [expr {$west_gap + $part_width + $east_inset}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set top_height [expr {($cell_area + $queue_area) / $utilization / $core_width}]
set top_height [expr {ceil($top_height / 2.16) * 2.16}]
set strip_height [expr {4 * ($part_height + $channel) + $east_inset}]
set rows [expr {int(ceil(($top_height + $strip_height) / $row_height))}]
puts "floorplan: cells [format %.1f $cell_area] um2, queues [format %.1f $queue_area] um2,\
    top region [format %.1f $top_height] um, core $sites sites x $rows rows"

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS_TCL)] && $::env(FLOORPLAN_SETTINGS_TCL) ne ""} {
    source $::env(FLOORPLAN_SETTINGS_TCL)
}

set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# PARTITIONS
# P0 to P3 stand in a strip under the top region, all in R0, east of the column of lane port buffers, with channels
# of 10.8 um between them (8.64 um on the short outline). Their corners stay on the 0.048 um pitch of M4 and M5, so that the pins of both levels
# share tracks.
set region_bottom [expr {$core_top - $top_height}]
foreach inst $partitions {
    regexp {u_part(\d)} [$inst getName] -> index
    set top_edge [expr {$region_bottom - $channel - $index * ($part_height + $channel)}]
    set y [expr {round(($top_edge - $part_height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list [expr {$die_left + $west_gap}] $y] -orientation R0
}

# OUTPUT QUEUES
# One row across the bottom of the top region, outputs 2j and 2j+1 of pair j facing across a pin channel that holds
# the pair's transport and merge logic.
set queue_master [[ord::get_db] findMaster $queue_macro]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_pin_channel 10.0
set pair_width [expr {2 * $queue_width + $queue_pin_channel}]
set queue_inset 2.0
set pair_gap [expr {($core_right - $core_left - 2 * $queue_inset - 4 * $pair_width) / 3.0}]
set queue_bottom [expr {$region_bottom + 4.32}]
set pair_left {}
for {set pair 0} {$pair < 4} {incr pair} {
    lappend pair_left [expr {$core_left + $queue_inset + $pair * ($pair_width + $pair_gap)}]
}

# On the short outline the row is as wide as the top region, so each pair stands instead over the pins of its return
# bus (xfer_data[64j]) on the partitions' north edge, with at least 4.32 um between pairs.
if {$outline eq "short"} {
    set part_left [expr {$die_left + $west_gap}]
    set pair_left {}
    set previous_right $core_left
    for {set pair 0} {$pair < 4} {incr pair} {
        set mterm [$part_master findMTerm "xfer_data\[[expr {64 * $pair}]\]"]
        set bus_x [expr {$part_left + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2.0 / $dbu}]
        set left [expr {max($bus_x - $pair_width / 2.0, $previous_right + 4.32)}]
        set left [expr {min($left, $core_right - $queue_inset - (4 - $pair) * $pair_width - (3 - $pair) * 4.32)}]
        set left [expr {round($left / 0.054) * 0.054}]
        lappend pair_left $left
        set previous_right [expr {$left + $pair_width}]
    }
}
if {$queue eq "rf64"} {
    source flow/floorplan_queues_rf64.tcl
} else {
    foreach inst $queues {
        regexp {g_pair\D*(\d)\D*g_output\D*(\d)} [$inst getName] -> pair side
        set x [expr {[lindex $pair_left $pair] + $side * ($queue_width + $queue_pin_channel)}]
        set orient [expr {$side == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $queue_bottom] -orientation $orient
    }
}
foreach inst [concat $partitions $queues] {
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# Soft blockages keep global placement of the top's logic out of the channels between the partitions, so that its
# loops stay in the top region. Repair buffers and repeaters may still be legalized there.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set gaps {}
set above $region_bottom
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $partitions] {
    set box [$inst getBBox]
    lappend gaps [list [expr {[$box yMax] / double($dbu)}] $above]
    set above [expr {[$box yMin] / double($dbu)}]
}
lappend gaps [list $core_bottom $above]
foreach gap $gaps {
    lassign $gap bottom top
    set blockage [odb::dbBlockage_create $block [expr {int([$core xMin])}] [expr {int($bottom * $dbu)}] \
        [expr {int([$core xMax])}] [expr {int($top * $dbu)}]]
    $blockage setSoft
}

# PINS
# Each input lane pin faces its partition's pin across the column of port buffers. The output lanes take M4 and M6 by turns on the
# east edge of the top region. Clock, resets, AXI4-Lite and test pins stand on the north edge.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match in_* $name]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $part_master} {
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            place_pin -pin_name $name -layer M4 -location [list $die_left $y] -force_to_die_boundary
        }
    }
}

# LANE PORT BUFFERS
# Every lane port gets a buffer of the top in the column between the west edge and the partitions, in the row of its
# pin. Four slots 1.2 um apart take the pins of one row and its neighbours, so that their vias stack apart.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_width [$buffer_master getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set slot_pitch [expr {int(1.2 * $dbu)}]
set column_left [expr {[$core xMin] + int(0.5 * $dbu)}]
set index 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match in_* $port]} continue
    set port_net [$bterm getNet]
    set partition_pin {}
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getMaster] eq $part_master} {
            set partition_pin $iterm
        }
    }
    set suffix [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master lane_buffer_$suffix]
    set inner_net [odb::dbNet_create $block lane_$suffix]
    $partition_pin disconnect
    $partition_pin connect $inner_net
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $port_net
    } else {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner_net
    }

    set pin_box [$partition_pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMin] < $column_left + $slot_pitch} break
    }
    if {!([$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax])} {
        error "no row west of the partitions holds the pin of $port"
    }
    set site [[$row getSite] getWidth]
    set x [expr {$column_left + ($index % 4) * $slot_pitch}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
    set taken [expr {[dict exists $occupied [$row_box yMin]] ? [dict get $occupied [$row_box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$x < $right && $x + $buffer_width > $left} {
            set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site - 1) / $site) * $site}]
        }
    }
    if {$x + $buffer_width > [$row_box xMax]} {
        error "no free site for the buffer of $port in row [$row getName]"
    }
    dict lappend occupied [$row_box yMin] [list $x [expr {$x + $buffer_width}]]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus FIRM
    incr index
}
puts "lane port buffers: $index"

# Repeaters of the nets between the partitions and the top region would take the free sites of the column and pull
# those nets into it, about 1,800 beside u_part0. Hard blockages over every free span of the column's rows keep later
# cells out of it, and leave the placed buffers and taps outside any blockage.
set column_right [expr {[$die xMin] + int(($west_gap - $halo) * $dbu)}]
set column_top [expr {int($region_bottom * $dbu)}]

proc block_free_spans {row_box left_edge right} {
    set x [expr {max([$row_box xMin], $left_edge)}]
    set right [expr {min([$row_box xMax], $right)}]
    set taken [expr {[dict exists $::occupied [$row_box yMin]] ? [dict get $::occupied [$row_box yMin]] : {}}]
    set count 0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
        lassign $span left span_right
        set left [expr {min($left, $right)}]
        if {$left > $x} {
            odb::dbBlockage_create $::block $x [$row_box yMin] $left [$row_box yMax]
            incr count
        }
        set x [expr {max($x, $span_right)}]
    }
    return $count
}

set blockages 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $column_right || [$row_box yMax] > $column_top} continue
    incr blockages [block_free_spans $row_box [$row_box xMin] $column_right]
}
puts "column blockages: $blockages"

# WEST END
# In the tops on the strip with one queue macro the return nets of pair 0 climb from the partitions to registers at the
# very west end of the top region, and their repeaters then crowd the channel mouths beside the lane pins of the
# column. A hard blockage over the west end of the top region's lowest rows keeps those registers, and with them the
# repeaters, east of the lane pins. The short outline and the register-file derivative route without it.
set west_width 0.0
if {[info exists ::env(TOP_WEST_BLOCKAGE_UM)]} {
    set west_width $::env(TOP_WEST_BLOCKAGE_UM)
}
set west_right [expr {int(($die_left + $west_width) * $dbu)}]
set west_top [expr {int(($region_bottom + $west_width) * $dbu)}]
set blockages 0
if {$west_width > 0} {
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $column_top || [$row_box yMax] > $west_top} continue
        incr blockages [block_free_spans $row_box [$row_box xMin] $west_right]
    }
}
puts "west end blockages: $blockages"

set names {}
for {set output 0} {$output < 8} {incr output} {
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "out_tdata\[[expr {64 * $output + $bit}]\]"
    }
    lappend names "out_tvalid\[$output\]" "out_tlast\[$output\]" "out_tready\[$output\]"
}
set east_pitch [expr {($core_top - $region_bottom - 4.0) / [llength $names]}]
set y [expr {$core_top - 2.0}]
set layer M4
foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $die_right $y] -force_to_die_boundary
    set layer [expr {$layer eq "M4" ? "M6" : "M4"}]
    set y [expr {$y - $east_pitch}]
}

proc place_north_row {names centre pitch top} {
    set x [expr {$centre - [llength $names] * $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $top] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set names {}
foreach pattern {rst_n cfg_rst_n cfg_clk_out cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r*} {
    foreach port [get_ports $pattern] {
        if {[get_name $port] ni $names} {
            lappend names [get_name $port]
        }
    }
}
set centre [expr {($core_left + $core_right) / 2.0}]
place_north_row $names [expr {$centre - 30.0}] 0.192 $die_top
set names {}
foreach pattern {test_mode scan_en scan_in[*] scan_out[*]} {
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
}
place_north_row $names [expr {$centre + 30.0}] 0.192 $die_top
place_pin -pin_name clk -layer M5 -location [list $centre $die_top] -force_to_die_boundary

# CHECKPOINT
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
