# INPUTS
set level $::env(LEVEL)
set layout $::env(SCAN_DEF)
if {$level ni {dtc_top dtc_part}} {
    puts "SCAN PATHS FAIL: no level $level"
    exit 1
}
if {![file isfile $layout]} {
    puts "SCAN PATHS FAIL: no layout $layout"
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
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
read_def $layout

set block [ord::get_db_block]
set findings {}

# CELL ROLES
# A role comes from the cell's Liberty: a register with setup checks on SI and SE is a scan flop, and a cell with a
# D to Q latch arc is a latch. A standard cell without Liberty is of no role, so any path into it fails.
proc cell_role {cell} {
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        lappend arcs "[[$arc_set from] name]>[[$arc_set to] name] [$arc_set role]"
    }
    if {[lsearch -glob $arcs "*Reg Clk to Q"] >= 0 && "CLK>SI setup" in $arcs && "CLK>SE setup" in $arcs} {
        return scan_flop
    }
    if {"D>Q Latch D to Q" in $arcs} {
        return latch
    }
    return other
}

set roles {}
proc role {master} {
    set name [$master getName]
    if {![dict exists $::roles $name]} {
        set cell [sta::find_liberty_cell $name]
        if {$name eq "dtc_part"} {
            dict set ::roles $name partition
        } elseif {[$master isBlock] || $cell in {NULL {}}} {
            dict set ::roles $name other
        } else {
            dict set ::roles $name [cell_role $cell]
        }
    }
    return [dict get $::roles $name]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# FORWARD TRACE
# From a scan output at the top or a scan input in the partition, through buffers and inverters, every load must be
# an SI pin. At the top it may also be the scan input of the same chain on a partition. In the partition it may be
# the level's scan output of the same chain, or a lockup latch whose output ends on those loads alone.
set si_loads 0
set partition_inputs 0
set latches 0
set port_loads 0

proc trace {origin net chain} {
    set work [list $net 0]
    set seen {}
    while {[llength $work]} {
        set work [lassign $work net past_latch]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [drivers $net]] != 1} {
            lappend ::findings "$origin reaches net [$net getName] with [llength [drivers $net]] drivers"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set role [role [$inst getMaster]]
            if {![$iterm isInputSignal]} {
                lappend ::findings "$origin reaches [pin_name $iterm], neither input nor output"
            } elseif {$role in {buffer inverter}} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend work $next $past_latch
                }
            } elseif {$role eq "scan_flop" && $pin eq "SI"} {
                incr ::si_loads
            } elseif {$::level eq "dtc_top" && $role eq "partition" && $pin eq "scan_in\[$chain\]"} {
                incr ::partition_inputs
            } elseif {$::level eq "dtc_part" && $role eq "latch" && $pin eq "D" && !$past_latch} {
                incr ::latches
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend work $next 1
                }
            } else {
                lappend ::findings "$origin reaches [pin_name $iterm] ([[$inst getMaster] getName])"
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            if {$::level eq "dtc_part" && [$bterm getName] eq "scan_out\[$chain\]"} {
                incr ::port_loads
            } else {
                lappend ::findings "$origin reaches port [$bterm getName]"
            }
        }
    }
}

# Scan outputs of the partitions at the top, scan inputs of the level in the partition
set traced 0
if {$level eq "dtc_top"} {
    foreach inst [$block getInsts] {
        if {[role [$inst getMaster]] ne "partition"} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
            incr traced
            if {[$iterm getNet] eq "NULL"} {
                lappend findings "[pin_name $iterm] is open"
                continue
            }
            trace [pin_name $iterm] [$iterm getNet] $chain
        }
    }
} else {
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        incr traced
        if {[$bterm getNet] eq "NULL"} {
            lappend findings "port [$bterm getName] is open"
            continue
        }
        trace "port [$bterm getName]" [$bterm getNet] $chain
    }
}
if {$traced == 0} {
    lappend findings "no scan [expr {$level eq "dtc_top" ? "output of a partition" : "input port"}] to trace"
}

# SCAN ENABLES
# Each SE pin, and at the top each partition's scan_en pin, is followed back through buffers and inverters to the
# level's scan_en port. The setup repair pairs inverters on the enable tree at 1,000 MHz; an odd number of them is
# refused, since scan_en low must select D. A net's source is kept with the number of inverters, mod 2, from it.
set enable_sources {}
proc enable_source {net} {
    set path {}
    set inversions 0
    set tail 0
    while {1} {
        if {[dict exists $::enable_sources [$net getName]]} {
            lassign [dict get $::enable_sources [$net getName]] source tail
            break
        }
        if {[lsearch -index 0 $path [$net getName]] >= 0} {
            set source "a loop through net [$net getName]"
            break
        }
        lappend path [list [$net getName] $inversions]
        set found [drivers $net]
        if {[llength $found] != 1} {
            set source "net [$net getName] with [llength $found] drivers"
            break
        }
        set driver [lindex $found 0]
        if {[string match *dbBTerm* $driver]} {
            set source [expr {[$driver getName] eq "scan_en" ? "" : "port [$driver getName]"}]
            break
        }
        set inst [$driver getInst]
        set role [role [$inst getMaster]]
        if {$role ni {buffer inverter}} {
            set source "[pin_name $driver] ([[$inst getMaster] getName])"
            break
        }
        if {$role eq "inverter"} {
            incr inversions
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            set source "[$inst getName] with an open input"
            break
        }
    }
    foreach entry $path {
        lassign $entry name before
        dict set ::enable_sources $name [list $source [expr {($inversions - $before + $tail) % 2}]]
    }
    return [list $source [expr {($inversions + $tail) % 2}]]
}

set enables 0
set partition_enables 0
foreach inst [$block getInsts] {
    set role [role [$inst getMaster]]
    if {$role eq "scan_flop"} {
        set iterm [$inst findITerm SE]
        incr enables
    } elseif {$role eq "partition"} {
        set iterm [$inst findITerm scan_en]
        incr partition_enables
    } else {
        continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend findings "[$inst getName] has an open scan enable"
        continue
    }
    lassign [enable_source [$iterm getNet]] source odd
    if {$source ne ""} {
        lappend findings "[pin_name $iterm] is driven from $source, not from scan_en through buffers and inverter pairs"
    } elseif {$odd} {
        lappend findings "[pin_name $iterm] is driven from scan_en through an odd number of inverters"
    }
}
if {$enables == 0} {
    lappend findings "no scan flop in $layout"
}

# VERDICT
if {$level eq "dtc_top"} {
    puts "scan paths: $level: $traced partition scan outputs traced, $si_loads SI loads on top flops,\
        $partition_inputs partition scan inputs"
    puts "scan paths: $level: $enables scan flops and $partition_enables partition scan_en pins checked"
} else {
    puts "scan paths: $level: $traced scan input ports traced, $si_loads SI loads, $latches lockup latches,\
        $port_loads scan output ports"
    puts "scan paths: $level: $enables scan flops checked"
}
foreach text $findings {
    puts "SCAN PATHS FAIL: $text"
}
if {[llength $findings]} {
    exit 1
}
puts "scan paths: $level: scan paths end on scan inputs only and every scan enable follows scan_en"
