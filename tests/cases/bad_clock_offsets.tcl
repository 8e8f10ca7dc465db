# The plan with no offsets at all, which the built trees must fail.
set clock_offsets {
    dtc_part {
        fakeregfile_64x64 {wclk 0 rclk 0}
        fakeregfile_32x46 {wclk 0 rclk 0}
    }
    dtc_top {
        fakeregfile_128x64 {wclk 0 rclk 0}
    }
}
set clock_offset_short 25.0
set clock_offset_over 10.0

proc clock_planned_offset {level master pin} {
    return [dict get $::clock_offsets $level $master $pin]
}
