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
# Flops are counted at the area of their scan twins, which replace them before placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.270
set site_width 0.054

# The core is as tall as four table bands, each a table with room for one keep-out beside the next, and its width
# follows from the area.
set table_master [[ord::get_db] findMaster fakeregfile_32x46]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set band_height [expr {$table_height + 2.4}]
set rows [expr {int(ceil(4 * $band_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# The 1,000 MHz grade keeps the 850 MHz grade's outline, so that both grades fit one place in the chip. Its netlist
# maps to larger cells, so it takes the 850 MHz grade's width (2,199 sites from that grade's netlist) instead of one
# sized from its own area.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1000"} {
    set sites 2199
}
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

# MODULE TABLES
# Each lane's table stands in the lane's band by the west edge, turned MY so that its pins face the datapath to the east.
set table_inset 5.0
set band_height [expr {$core_height / 4.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    regexp {lane\D*(\d)} [$inst getName] -> lane
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$core_top - ($lane + 0.5) * $band_height - $height / 2.0}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $table_inset}] $y] -orientation MY
}

# FIFO CLUSTER
# Two rows of four FIFOs, each pair facing across a pin channel that holds its write stages, full flags and return
# select. The allocator sits in the gap between the pairs, at the centre of the cluster.
set fifo_master [[ord::get_db] findMaster fakeregfile_64x64]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set pin_channel 10.0
set centre_gap 8.0
set row_gap 4.0
set east_inset 4.0
set cluster_width [expr {4 * $fifo_width + 2 * $pin_channel + $centre_gap}]
set cluster_height [expr {2 * $fifo_height + $row_gap}]
set cluster_left [expr {$core_right - $east_inset - $cluster_width}]
set cluster_bottom [expr {$core_bottom + ($core_height - $cluster_height) / 2.0}]
set column_x [list \
    $cluster_left \
    [expr {$cluster_left + $fifo_width + $pin_channel}] \
    [expr {$cluster_left + 2 * $fifo_width + $pin_channel + $centre_gap}] \
    [expr {$cluster_left + 3 * $fifo_width + 2 * $pin_channel + $centre_gap}]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $fifo_master} continue
    regexp {fifo\D*(\d)} [$inst getName] -> fifo
    set column [expr {$fifo % 4}]
    set row [expr {$fifo / 4}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    set y [expr {$cluster_bottom + (1 - $row) * ($fifo_height + $row_gap)}]
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orient
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Lane n uses band n of the west edge, lane 0 at the north. The transport pins of each pin channel stand above it, so
# that the return buses leave the north edge over the cluster.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set west_pitch 0.144
set north_pitch 0.096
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

foreach channel {0 1} {
    set names {}
    foreach fifo [list [expr {2 * $channel}] [expr {2 * $channel + 1}] [expr {2 * $channel + 4}] [expr {2 * $channel + 5}]] {
        lappend names "xfer_pop\[$fifo\]" "xfer_push\[$fifo\]" "xfer_mark\[$fifo\]"
    }
    foreach bus [list $channel [expr {$channel + 2}]] {
        for {set bit 0} {$bit < 64} {incr bit} {
            lappend names "xfer_data\[[expr {64 * $bus + $bit}]\]"
        }
    }
    set centre [expr {[lindex $column_x [expr {2 * $channel + 1}]] - $pin_channel / 2.0}]
    place_north_row $names $centre $north_pitch $die_top
}

set names {}
foreach pattern {rst_n cfg_rst_n scan_en scan_in[*] scan_out[*] reg_wr reg_addr[*] reg_wdata[*] reg_rsel[*] reg_rdata[*] trace_grant[*]} {
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
}
set datapath_centre [expr {($core_left + $table_inset + $cluster_left) / 2.0}]
place_north_row $names $datapath_centre $north_pitch $die_top
place_pin -pin_name clk -layer M5 -location [list [expr {($core_left + $core_right) / 2.0}] $die_top] -force_to_die_boundary

# CHECKPOINT
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
