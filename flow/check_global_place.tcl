source flow/common.tcl
set check_db $build_dir/place_global.odb
if {[info exists ::env(CHECK_DB)]} {
    set check_db $::env(CHECK_DB)
}
read_db $check_db
set ::env(MODE) $::env(CHECK_MODE)
set failures {}

# CONSTRAINTS
# Every SDC command must find what it names, so any warning of the timer while the file is read fails.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
        lappend failures "constraint: $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Scan inputs stay open until the chains are stitched, so pins without a net are no endpoints yet.
set block [ord::get_db_block]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $endpoint_report \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
    }
    incr unconstrained
    if {$unconstrained <= 20} {
        lappend failures "unconstrained endpoint: $inst_name/$pin_name"
    }
}
foreach line [split $endpoint_report \n] {
    if {[regexp {^\s*(\S+)$} $line -> port_name] && [$block findBTerm $port_name] ne "NULL"} {
        incr unconstrained
        lappend failures "unconstrained endpoint: port $port_name"
    }
}
puts "unconstrained endpoints with a net: $unconstrained"

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set legal {R0}
    if {[$master getSymmetryX]} {
        lappend legal MX
    }
    if {[$master getSymmetryY]} {
        lappend legal MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend legal R180
    }
    if {$orient ni $legal} {
        lappend failures "macro $name has orientation $orient, the master allows $legal"
    }
    foreach {other ox0 oy0 ox1 oy1} $macro_boxes {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name $x0 $y0 $x1 $y1
}
puts "macros checked: [expr {[llength $macro_boxes] / 5}]"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[llength [$net getSWires]] == 0} {
        lappend failures "supply net [$net getName] has no grid"
    }
}
puts "supply pins off their net: $open_supplies"

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "global placement entry check: [llength $failures] failures in mode $::env(CHECK_MODE)"
    exit 1
}
puts "global placement entry check: clean in mode $::env(CHECK_MODE)"
