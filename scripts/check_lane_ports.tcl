# INPUTS
set level $::env(LEVEL)
set layout $::env(LANE_DEF)
set reach_limit $::env(LANE_REACH_UM)
if {$level ni {dtc_top dtc_part}} {
    puts "LANE PORTS FAIL: no level $level"
    exit 1
}
if {![file isfile $layout]} {
    puts "LANE PORTS FAIL: no layout $layout"
    exit 1
}

# LAYOUT AND LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}
set checked 0
set unused 0

proc lane_port {name} {
    return [regexp {^in_(tdata|tvalid|tlast|tready)\[(\d+)\]$} $name]
}

proc is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ni {NULL {}} && [$cell is_buffer]}]
}

# TOP
# Each lane port must meet exactly one pin, the same lane pin of its own partition, a short wire away.
if {$level eq "dtc_top"} {
    set longest 0.0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![lane_port $name]} continue
        regexp {^in_(\w+)\[(\d+)\]$} $name -> field index
        set width [expr {$field eq "tdata" ? 256 : 4}]
        set partition [expr {$index / $width}]
        set pin_name "in_$field\[[expr {$index % $width}]\]"
        incr checked
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend findings "$name has no net"
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            lappend findings "$name meets [llength $iterms] pins, not one"
            continue
        }
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[$inst getName] ne "u_part$partition" || [[$iterm getMTerm] getName] ne $pin_name} {
            lappend findings "$name meets [$inst getName]/[[$iterm getMTerm] getName], not u_part$partition/$pin_name"
            continue
        }
        set port_box [$bterm getBBox]
        set pin_box [$iterm getBBox]
        set reach [expr {(abs([$port_box xCenter] - [$pin_box xCenter]) + abs([$port_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
        if {$reach > $longest} {
            set longest $reach
        }
        if {$reach > $reach_limit} {
            lappend findings [format "%s runs %.1f um to its partition pin, more than %s um" $name $reach $reach_limit]
        }
    }
    puts [format "lane ports: %d traced at the top, longest wire %.1f um" $checked $longest]
}

# PARTITION
# Each lane input that is read must meet a single buffer, and in_tready must come from a buffer that drives it alone.
if {$level eq "dtc_part"} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![lane_port $name]} continue
        incr checked
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend findings "$name has no net"
            continue
        }
        set iterms [$net getITerms]
        if {[string match in_tready* $name]} {
            set driver_found 0
            foreach iterm $iterms {
                if {[$iterm isOutputSignal]} {
                    set driver_found 1
                    if {![is_buffer [$iterm getInst]]} {
                        lappend findings "$name is driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]), not a buffer"
                    }
                }
            }
            if {!$driver_found} {
                lappend findings "$name has no driver"
            }
            if {[llength $iterms] != 1} {
                lappend findings "$name meets [llength $iterms] pins, not its buffer alone"
            }
            continue
        }
        if {[llength $iterms] == 0} {
            incr unused
            continue
        }
        if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
            set first [lindex $iterms 0]
            lappend findings "$name meets [llength $iterms] pins, first [[$first getInst] getName] ([[[$first getInst] getMaster] getName]), not one buffer"
        }
    }
    puts "lane ports: $checked traced in the partition, $unused inputs read by nothing"
}

# VERDICT
if {$checked == 0} {
    puts "LANE PORTS FAIL: no lane port found in $layout"
    exit 1
}
foreach finding $findings {
    puts "LANE PORTS FAIL: $finding"
}
if {[llength $findings]} {
    exit 1
}
puts "lane ports: $level passes"
