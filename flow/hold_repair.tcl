# HOLD CELLS
# The dont-use list bars the kit's delay cells with its other small cells. Hold repair alone may take the RVT ones,
# which give two to three buffers' delay in one cell (plan, Hold repair). HOLD_CELLS overrides the list for trials.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {[info exists ::env(HOLD_CELLS)]} {
    set hold_cells $::env(HOLD_CELLS)
}

# A level may bring settings of the router's own for hold repair, kept with the tool layer.
set hold_repair_options {}
if {[info exists ::env(HOLD_SETTINGS_TCL)] && $::env(HOLD_SETTINGS_TCL) ne ""} {
    source $::env(HOLD_SETTINGS_TCL)
}

# MARGINS
# Each stage repairs hold to a margin over the slack that sign-off should read, in ps. The routed layout's margin is
# the most that our extraction read hold better than sign-off did at any endpoint, ports included. The earlier
# stages add the median of their own estimates' spread and leave the tail to the routed layout, where the spread is
# smallest (plan, Hold repair). Each grade has margins of its own, from its own spread.
set hold_margins {
    g850 {
        dtc_part {cts 7 route_global 7 route 6}
        dtc_top {cts 9 route_global 9 route 8}
    }
    g1000 {
        dtc_part {cts 6 route_global 6 route 5}
        dtc_top {cts 9 route_global 9 route 8}
    }
}

proc hold_margin {stage} {
    return [dict get $::hold_margins $::grade $::level $stage]
}

# Hold cells may not take a path's setup slack below the level's setup target, in ps, at the stages that load the
# slow corner. Without such a bound, delay cells went onto the ends of the partition's window-test paths and cost
# them 28 to 37 ps, and onto the top's lane inputs, which then kept 6.9 ps in sign-off.
set hold_setup_margins {dtc_part 45 dtc_top 50}

proc repair_hold {margin} {
    set cells {}
    if {[llength $::hold_cells]} {
        set cells [get_lib_cells [lmap name $::hold_cells {string cat */ $name}]]
    }
    if {[llength $cells]} {
        unset_dont_use $cells
    }
    set setup_margin [dict get $::hold_setup_margins $::level]
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$::hold_repair_options
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
