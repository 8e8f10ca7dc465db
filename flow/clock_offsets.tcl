# REGISTER FILE CLOCK OFFSETS
# How far, in ps at the slow corner with no derates, each register file clock pin is planned ahead of the median
# arrival at its level's own registers. The plan derives each value (Hold repair, Register file clock offsets). The
# partition's tables take none: their write pins sit on paths from the configuration bus ports, and from the far
# corners of the partition no tree net reaches their read clock early enough. The top's queues take none: their
# leaves, hung on the balanced tree, made the top's registers later and cost more clock power than they saved.
set clock_offsets {
    dtc_part {
        fakeregfile_64x64 {wclk 50 rclk 40}
        fakeregfile_32x46 {wclk 0 rclk 0}
    }
    dtc_top {
        fakeregfile_128x64 {wclk 0 rclk 0}
        fakeregfile_64x64 {wclk 0 rclk 0}
    }
}

# A pin may land this far short of its plan, or this far beyond it, in ps on the routed layout. The tree is fitted on
# placement estimates, which put the registers' median later and the register files' long leaf wires earlier than
# the routed layout does, so a pin lands short of its plan more often than beyond it. Falling short costs hold
# cells, landing beyond costs setup on the register file's input paths.
set clock_offset_short 25.0
set clock_offset_over 10.0

proc clock_planned_offset {level master pin} {
    set plan [dict get $::clock_offsets $level]
    if {![dict exists $plan $master $pin]} {
        error "clock offsets: no plan for $master/$pin in $level"
    }
    return [dict get $plan $master $pin]
}
