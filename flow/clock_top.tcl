source flow/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINKS
# The partitions are the blocks on the clock net that are no memory. Their clock pins are sorted from north to south.
set clock_port [get_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set partition_pins {}
foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_memory]} {
        lappend partition_pins [list $iterm [lindex [clock_pin_xy $iterm] 1]]
    }
}
set partition_pins [lmap pair [lsort -real -decreasing -index 1 $partition_pins] {lindex $pair 0}]
puts "clock tree: [llength $partition_pins] partition clock pins"

# TOP REGION
# The tree builder makes the top region's own tree (registers, gates, the configuration clock's divider and the
# queues) with the partitions' pins taken off the net, so that it balances the top's sinks among themselves. The
# trunk then delays that tree as a whole to the partitions' registers.
foreach iterm $partition_pins {
    $iterm disconnect
}
if {![info exists clock_tree_options]} {
    set clock_tree_options {}
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$clock_tree_options

# ROOT
# The trunk's root stands just inside the clock pin. It drives a tap for the top region's tree and the spine.
set root_cell BUFx24_ASAP7_75t_L
set box [$clock_bterm getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$box yMin] / double($dbu)}]
set top_loads [clock_loads $clock_net]
set root [clock_buffer $root_cell $top_loads [list $pin_x [expr {$pin_y - 1.0}]] clock_trunk_root]
clock_place $root [list $pin_x [expr {$pin_y - 1.0}]]
set top_tap [clock_buffer BUFx16f_ASAP7_75t_L $top_loads [list $pin_x [expr {$pin_y - 3.0}]] clock_trunk_top]
clock_place $top_tap [list $pin_x [expr {$pin_y - 3.0}]]
set trunk_net [clock_output_net $root]
foreach iterm $partition_pins {
    $iterm connect $trunk_net
}

# SPINE
# The spine runs south on M7 over the partitions' clock pins. A repeater stands in the channel over a partition's
# pin wherever the next pin lies more than 220 um from the last driver. Long segments pay here: on the 459 um die one
# repeater over u_part1 brought u_part3's pin about 40 ps earlier than one in every channel (global route estimate).
set spine_cell BUFx24_ASAP7_75t_L
set segment 220.0
set driver_y $pin_y
set repeaters {}
for {set index 0} {$index < [llength $partition_pins]} {incr index} {
    set next [lindex $partition_pins $index+1]
    if {$next eq "" || $driver_y - [lindex [clock_pin_xy $next] 1] <= $segment} continue
    lassign [clock_pin_xy [lindex $partition_pins $index]] x y
    set loads [lrange $partition_pins $index end]
    set repeater [clock_buffer $spine_cell $loads [list $x [expr {$y + 2.0}]] clock_trunk_spine$index]
    clock_place $repeater [list $x [expr {$y + 2.0}]]
    lappend repeaters $repeater
    set driver_y $y
}
puts "clock tree: [llength $repeaters] spine repeaters"

# TAPS
# Each partition's clock pin is driven by a tap of its own in the channel over it, so that every pin sees a sharp
# edge from the same cell whatever wire the spine brings to it.
set tap_cell BUFx12f_ASAP7_75t_L
set taps {}
set index 0
foreach iterm $partition_pins {
    lassign [clock_pin_xy $iterm] x y
    set tap [clock_buffer $tap_cell [list $iterm] [list [expr {$x + 2.0}] [expr {$y + 1.0}]] clock_trunk_tap$index]
    clock_place $tap [list [expr {$x + 2.0}] [expr {$y + 1.0}]]
    lappend taps $tap
    incr index
}
detailed_placement

# PADS
# Every partition's tap, and the top region's tap, is padded until the registers behind it come as late as the
# latest partition's registers, which are reached through the view's latest clock tree path at the pin's slew. The
# partitions' arrivals come from a global route that each pad updates, since placement estimates price the spine's
# long wires as thin ones on lower layers. The top region's tree has short wires, which placement estimates follow
# to a few ps where the global route's are 25 ps late, so its pads are fitted on placement estimates.
set_propagated_clock [all_clocks]
set clock_views [dict create [[[[lindex $partition_pins 0] getInst] getMaster] getName] $::env(PART_LIB)]
global_route -allow_congestion
set clock_estimate global_routing
clock_estimate
set latest [lmap iterm $partition_pins {clock_latest_at $iterm}]
foreach iterm $partition_pins arrival $latest {
    set pin [get_pins [clock_pin_name $iterm]]
    puts [format "clock tree: %s at %.1f ps with a slew of %.1f ps, its registers at %.1f ps (global route)" \
        [clock_pin_name $iterm] [get_property $pin arrival_max_rise] [get_property $pin slew_max] $arrival]
}
set latest_index [lindex [lsort -real -indices $latest] end]
set target [lindex $latest $latest_index]
set pad_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The other partitions aim 5 ps short of the latest, since a pad's steps and the route's spread are of that size and
# the latest partition sets the insertion delay.
set index 0
foreach tap $taps iterm $partition_pins {
    if {$index != $latest_index} {
        lassign [clock_pin_xy $iterm] x y
        clock_pad [clock_input $tap] $pad_cells [expr {$target - 5.0}] clock_trunk_pad$index \
            [list [expr {$x + 4.0}] [expr {$y + 4.0}] 2.0]
    }
    incr index
}

set clock_estimate placement
set top_input [clock_input $top_tap]
set top_before [clock_latest_at $top_input]
clock_pad $top_input $pad_cells $target clock_trunk_pad_top [list [expr {$pin_x + 2.0}] [expr {$pin_y - 3.0}] 2.0]
puts [format "clock tree: partitions' registers at %.1f ps (global route), the top's at %.1f ps before its pads and\
    %.1f ps after (placement)" $target $top_before [clock_latest_at $top_input]]
detailed_placement
