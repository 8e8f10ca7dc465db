# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
if {![file isfile $::env(FIGURE_DEF)]} {
    puts "FIGURES FAIL: no layout $::env(FIGURE_DEF)"
    exit 1
}
read_def $::env(FIGURE_DEF)

set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc figure {name value unit limit text} {
    puts [format "FIGURE %s %s %.2f %s (limit %s)" $::level $name $value $unit $limit]
    if {$text ne ""} {
        lappend ::failures $text
    }
}

# CELL COUNT
# Fillers and decaps only fill rows, so they count neither as cells nor as used area.
set cells 0
set slvt_cells 0
set lvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
    if {[string match *_ASAP7_75t_L $name]} {
        incr lvt_cells
    }
}
if {$cells == 0} {
    puts "FIGURES FAIL: $::env(FIGURE_DEF) holds no standard cell"
    exit 1
}

# THRESHOLD MIX
set slvt_limit $::env(SLVT_LIMIT_PCT)
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts "$level: $slvt_cells SLVT and $lvt_cells LVT cells of $cells"
puts [format "FIGURE %s lvt_share %.2f %% (no limit)" $level [expr {100.0 * $lvt_cells / $cells}]]
figure slvt_share $slvt_share % "at most $slvt_limit %" \
    [expr {$slvt_share > $slvt_limit ? "SLVT cells are [format %.1f $slvt_share] % of the cells" : ""}]

# UTILIZATION
# Standard cells, taps and macros over the core area of the partition. The target is the floorplan's, so it is
# judged on the placed partition before the clock tree; on a later layout the figure is only printed.
if {$level eq "dtc_part"} {
    set target $::env(UTILIZATION_PCT)
    set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used_area / ([$core dx] * double([$core dy]))}]
    set low [expr {$target - $tolerance}]
    set high [expr {$target + $tolerance}]
    if {$::env(JUDGE_UTILIZATION)} {
        figure utilization $utilization % "$low to $high %" \
            [expr {$utilization < $low || $utilization > $high ? "utilization is [format %.1f $utilization] %" : ""}]
    } else {
        puts [format "FIGURE %s utilization_of_this_layout %.2f %% (not judged, the target is the placed one)" $level $utilization]
    }
}

# CHANNELS
# The partitions stand in a column, and each channel is the gap between one partition's north edge and the south
# edge of the next.
if {$level eq "dtc_top"} {
    set channel_limit $::env(CHANNEL_LIMIT_UM)
    set column {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dtc_part"} {
            set box [$inst getBBox]
            lappend column [list [$box yMin] [$box yMax] [$inst getName]]
        }
    }
    if {[llength $column] != 4} {
        lappend failures "the top holds [llength $column] partitions, not four"
    }
    set column [lsort -integer -index 0 $column]
    for {set index 1} {$index < [llength $column]} {incr index} {
        lassign [lindex $column $index-1] - below_top below_name
        lassign [lindex $column $index] above_bottom - above_name
        set width [expr {($above_bottom - $below_top) / double($dbu)}]
        figure "channel_${below_name}_${above_name}" $width um "at most $channel_limit um" \
            [expr {$width > $channel_limit || $width < 0 ? "the channel between $below_name and $above_name is [format %.2f $width] um" : ""}]
    }
}

# VERDICT
foreach text $failures {
    puts "FIGURES FAIL: $text"
}
if {[llength $failures]} {
    exit 1
}
puts "figures: $level meets its utilization, channel and threshold limits"
