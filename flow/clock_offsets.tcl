# REGISTER FILE CLOCK OFFSETS
# How far, in ps at the slow corner with no derates, each register file clock pin is planned ahead of the median
# arrival at its level's own registers. The plan derives each value (Clock tree, Register file clock offsets). The
# tables' write side takes none, because its pins sit on paths from the configuration bus ports.
set clock_offsets {
    dtc_part {
        fakeregfile_64x64 {wclk 70 rclk 60}
        fakeregfile_32x46 {wclk 0 rclk 60}
    }
    dtc_top {
        fakeregfile_128x64 {wclk 70 rclk 55}
    }
}

# The tree may land a pin this far from its planned arrival.
set clock_offset_tolerance 10.0

proc clock_planned_offset {level master pin} {
    set plan [dict get $::clock_offsets $level]
    if {![dict exists $plan $master $pin]} {
        error "clock offsets: no plan for $master/$pin in $level"
    }
    return [dict get $plan $master $pin]
}
