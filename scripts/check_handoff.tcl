# INPUTS
set level $::env(LEVEL)
set views $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "HANDOFF FAIL: $::level: $text"
}

proc compare {what expected found} {
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            fail "port $name of the netlist has no pin in $what"
        } elseif {[dict get $found $name] ne $direction} {
            fail "port $name is $direction in the netlist and [dict get $found $name] in $what"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $expected $name]} {
            fail "pin $name of $what is no port of the netlist"
        }
    }
}

# FILES
set files [list $level.gds $level.lef $level.v $level.pg.v]
foreach corner $corners {
    lappend files ${level}_$corner.lib ${level}_$corner.spef
}
foreach mode $modes {
    foreach corner $corners {
        lappend files ${level}_${mode}_$corner.sdc
    }
}
set present {}
foreach file $files {
    if {![file isfile $views/$file]} {
        fail "$file is missing"
    } elseif {[file size $views/$file] == 0} {
        fail "$file is empty"
    } else {
        lappend present $file
    }
}

# NETLIST PORTS
# The plain netlist gives the signal ports, which every other view must match. The power-aware one adds VDD and VSS.
proc netlist_ports {file module} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "module $module (" $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        return {}
    }
    set ports {}
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} \
        [string range $text $start $end]]
    foreach {line direction high low name} $declarations {
        if {$high eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set ports $name\[$bit\] $direction
        }
    }
    return $ports
}

set ports {}
if {"$level.v" in $present} {
    set ports [netlist_ports $views/$level.v $level]
    if {![dict size $ports]} {
        fail "$level.v holds no module $level with ports"
    }
}
if {"$level.pg.v" in $present && [dict size $ports]} {
    set supplies [dict create VDD inout VSS inout]
    compare $level.pg.v [dict merge $ports $supplies] [netlist_ports $views/$level.pg.v $level]
}

# LEF
# Signal pins must match the ports; the supply pins are VDD and VSS.
if {"$level.lef" in $present && [dict size $ports]} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $views/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$level.lef has no macro $level"
    } else {
        set pins {}
        set supplies {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                dict set supplies [$term getName] [$term getSigType]
            } else {
                dict set pins [$term getName] [string tolower [$term getIoType]]
            }
        }
        compare $level.lef $ports $pins
        if {$supplies ne {VDD POWER VSS GROUND}} {
            fail "the supply pins of $level.lef are '$supplies', not VDD (power) and VSS (ground)"
        }
    }
}

# LIBERTY
# Each corner's library holds the cell under the level's name, and its pins match the ports. A bus is judged by its
# bits.
foreach corner $corners {
    if {"${level}_$corner.lib" ni $present || ![dict size $ports]} {
        continue
    }
    if {[catch {read_liberty $views/${level}_$corner.lib} message]} {
        fail "${level}_$corner.lib cannot be read: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        fail "${level}_$corner.lib has no cell $level in a library ${level}_$corner"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
        if {![$pin has_members]} {
            dict set pins [get_property $pin name] [get_property $pin direction]
        }
    }
    compare ${level}_$corner.lib $ports $pins
}

# PARASITICS
foreach corner $corners {
    set file ${level}_$corner.spef
    if {$file ni $present} {
        continue
    }
    set handle [open $views/$file]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\*SPEF\s} $head] || ![regexp "\\*DESIGN\\s+\"$level\"" $head]} {
        fail "$file has no SPEF header for $level"
    }
}

# CONSTRAINTS
# Each mode's file must hold the core clock and that mode's setting of scan_en.
foreach file [lsearch -all -inline -glob $present *.sdc] {
    if {![regexp {_(func|shift)_[A-Z]+\.sdc$} $file -> mode]} {
        fail "$file names no mode"
        continue
    }
    set handle [open $views/$file]
    set text [read $handle]
    close $handle
    set scan_enable [dict get {func 0 shift 1} $mode]
    if {![regexp -line "^current_design $level\$" $text]} {
        fail "$file is not written for $level"
    }
    if {![regexp -line {^create_clock -name clk } $text]} {
        fail "$file creates no clock clk"
    }
    if {![regexp -line "^set_case_analysis $scan_enable \\\[get_ports \\{scan_en\\}\\\]\$" $text]} {
        fail "$file does not hold scan_en at $scan_enable"
    }
}

# RESULT
if {[llength $failures]} {
    puts "HANDOFF FAIL: $level: [llength $failures] faults in $views"
    exit 1
}
puts "HANDOFF PASS: $level: [llength $files] views in $views, [dict size $ports] signal ports"
