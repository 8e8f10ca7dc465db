# ABSTRACT
set level $::env(LEVEL)
set lef $::env(PINS_LEF)
if {![file isfile $lef]} {
    puts "PINS FAIL: $lef is missing"
    exit 1
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "PINS FAIL: $lef has no macro $level"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# PIN GROUPS
# A pin belongs to the edge nearest its shapes' centre. Spans run along the edge, in um from the west or south
# corner.
set groups {}
set supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    set layers {}
    set boxes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend layers [$layer getName]
            }
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    set layers [lsort -unique $layers]
    if {[$term getSigType] in {POWER GROUND}} {
        set vertical 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            incr vertical [expr {$y1 - $y0 > $x1 - $x0}]
        }
        dict set supplies $name [list [string tolower [$term getSigType]] [llength $boxes] $vertical [join $layers ,]]
        continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$width - $x}]] \
        [list south $y] [list north [expr {$height - $y}]]]] 0 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    regsub {\[\d+\]$} $name {} group
    set key [list $group $edge]
    if {![dict exists $groups $key]} {
        dict set groups $key [list [string tolower [$term getIoType]] 0 {} $along $along]
    }
    lassign [dict get $groups $key] direction count group_layers low high
    dict set groups $key [list $direction [incr count] [lsort -unique [concat $group_layers $layers]] \
        [expr {min($low, $along)}] [expr {max($high, $along)}]]
}

# TABLE
set table [open $::env(PINS_TABLE) w]
puts $table [format "%s: outline %.3f x %.3f um, from %s" $level $width $height $lef]
puts $table ""
set rule "====================  ========  =====  =====  ==========  =========  ========="
puts $table $rule
puts $table [format "%-20s  %-8s  %5s  %-5s  %-10s  %9s  %9s" group dir pins edge layers "from um" "to um"]
puts $table $rule
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key group edge
    lassign [dict get $groups $key] direction count layers low high
    puts $table [format "%-20s  %-8s  %5d  %-5s  %-10s  %9.3f  %9.3f" $group $direction $count $edge [join $layers ,] \
        $low $high]
}
puts $table $rule
dict for {name supply} $supplies {
    lassign $supply use shapes vertical layers
    puts $table [format "%s: %s pin, %d shapes on %s, %d of them running north to south" $name $use $shapes $layers \
        $vertical]
}
close $table
