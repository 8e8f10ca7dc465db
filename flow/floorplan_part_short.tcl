# PARTITION FLOORPLAN OF THE SHORT OUTLINE
# The short outline's partition is wider and shorter than the strip's (plan, Short outline). Its west edge holds two
# table columns instead of four bands, and its eight FIFOs stand in one row of four facing pairs instead of a 2 x 2
# cluster of pairs. The netlist, its area and the utilization are those of the strip.
source flow/common.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog $build_dir/synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# CORE SIZE
# Flops are counted at the area of their scan twins, which replace them before placement. The core is 56.7 um tall
# (210 rows): with the top region above and channels of 8.64 um, that height brings the top die to 2:1, and it holds
# two tables above each other in a column and one FIFO row with 14.35 um of logic above and below it. The width
# follows from the area at 52%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.52
set row_height 0.270
set site_width 0.054
set rows 210
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core $sites sites x $rows rows"

# DIE AND ROWS
set margin 1.08
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS_TCL)] && $::env(FLOORPLAN_SETTINGS_TCL) ne ""} {
    source $::env(FLOORPLAN_SETTINGS_TCL)
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set core_middle [expr {($core_top + $core_bottom) / 2.0}]

# MODULE TABLES
# Two columns of two tables, all turned MY so that their pins face the datapath to the east. The outer lanes' tables
# (0 and 3) stand in the west column at the core's north and south ends; the inner lanes' tables (1 and 2) stand in
# the east column on either side of the middle, so that the inner lanes' input slices sit between the west column's
# tables. The 10 um between the columns carry the west column's read data and its registers.
set table_master [$db findMaster fakeregfile_32x46]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_inset 5.0
set column_gap 10.0
set table_end_space 2.16
set table_middle_space 1.2
set west_column [expr {$core_left + $table_inset}]
set east_column [expr {$west_column + $table_width + $column_gap}]
set table_places [dict create \
    0 [list $west_column [expr {$core_top - $table_end_space - $table_height}]] \
    1 [list $east_column [expr {$core_middle + $table_middle_space}]] \
    2 [list $east_column [expr {$core_middle - $table_middle_space - $table_height}]] \
    3 [list $west_column [expr {$core_bottom + $table_end_space}]]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $table_master} continue
    regexp {lane\D*(\d)} [$inst getName] -> lane
    place_macro -macro_name [$inst getName] -location [dict get $table_places $lane] -orientation MY
}

# FIFO ROW
# Eight FIFOs in one row against the east edge: FIFOs 2j and 2j+1 share return bus j and face each other across pin
# channel j, which holds their write stages, full flags and the bus's return register. The pairs stand back to back
# 4 um apart, and the allocator sits at the row's middle, where the gap is 8 um.
set fifo_master [$db findMaster fakeregfile_64x64]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set pin_channel 10.0
set pair_gap 4.0
set centre_gap 8.0
set east_inset 4.0
set pair_width [expr {2 * $fifo_width + $pin_channel}]
set row_width [expr {4 * $pair_width + 2 * $pair_gap + $centre_gap}]
set row_left [expr {$core_right - $east_inset - $row_width}]
set row_bottom [expr {$core_middle - $fifo_height / 2.0}]
set pair_left {}
set x $row_left
foreach gap [list $pair_gap $centre_gap $pair_gap 0] {
    lappend pair_left $x
    set x [expr {$x + $pair_width + $gap}]
}
set channel_centre [lmap left $pair_left {expr {$left + $fifo_width + $pin_channel / 2.0}}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $fifo_master} continue
    regexp {fifo\D*(\d)} [$inst getName] -> fifo
    set pair [expr {$fifo / 2}]
    set side [expr {$fifo % 2}]
    set x [expr {[lindex $pair_left $pair] + $side * ($fifo_width + $pin_channel)}]
    set orient [expr {$side == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts "floorplan: FIFO row [format %.1f $row_width] um from x = [format %.1f $row_left] um, table columns at\
    [format %.1f $west_column] and [format %.1f $east_column] um"

# ROWS AND TAPS
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Lane n takes band n of the four bands of the west edge, lane 0 at the north. Each pin channel's transport pins stand
# above it on the north edge, and the register bus, scan and reset pins over the datapath west of the FIFO row. The
# clock pin stands over the row's middle gap, clear of the transport pins, so that the top's trunk and the M7 supply
# straps over the partitions' centre line do not share tracks.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set west_pitch 0.144
set north_pitch 0.096
set band_height [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "in_tdata\[[expr {64 * $lane + $bit}]\]"
    }
    lappend names "in_tvalid\[$lane\]" "in_tlast\[$lane\]" "in_tready\[$lane\]"
    set centre [expr {$core_top - ($lane + 0.5) * $band_height}]
    set y [expr {$centre + [llength $names] * $west_pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $die_left $y] -force_to_die_boundary
        set y [expr {$y - $west_pitch}]
    }
}

proc place_north_row {names centre pitch top} {
    set x [expr {$centre - [llength $names] * $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $top] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

for {set bus 0} {$bus < 4} {incr bus} {
    set names {}
    foreach fifo [list [expr {2 * $bus}] [expr {2 * $bus + 1}]] {
        lappend names "xfer_pop\[$fifo\]" "xfer_push\[$fifo\]" "xfer_mark\[$fifo\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names "xfer_data\[[expr {64 * $bus + $bit}]\]"
    }
    place_north_row $names [lindex $channel_centre $bus] $north_pitch $die_top
}

set names {}
foreach pattern {rst_n cfg_rst_n scan_en scan_in[*] scan_out[*] reg_wr reg_addr[*] reg_wdata[*] reg_rsel[*] reg_rdata[*] trace_grant[*]} {
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
}
set datapath_centre [expr {($east_column + $table_width + $row_left) / 2.0}]
place_north_row $names $datapath_centre $north_pitch $die_top
set row_middle [expr {[lindex $pair_left 1] + $pair_width + $centre_gap / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $row_middle $die_top] -force_to_die_boundary

# CHECKPOINT
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
