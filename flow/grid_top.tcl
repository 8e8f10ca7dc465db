source flow/common.tcl
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PLACES
# Sign-off lumps each partition's supply current at the middle of its M6 pin straps, so one VDD and VSS pair of M7
# straps stands over the partitions' centre line. Straps 10.8 um apart left up to 2.8 um of narrow M6 there, which
# read 19 mV of the top's drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dtc_part"} {
        set part_box [$inst getBBox]
    }
}
set part_left [expr {[$part_box xMin] / double($dbu)}]
set part_centre [expr {([$part_box xMin] + [$part_box xMax]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {round(fmod($part_centre - 0.384 - $core_left, 10.8) / 0.004) * 0.004}]

# CORE GRID
# Rails and M5/M6 straps as in the partitions, M7 straps sparse enough to leave most tracks to the signals that cross
# the partitions, and an M8/M9 mesh under the bumps. Via pitches on V6 and V8 keep the cuts apart as the rules ask.
# No signal runs above M7, so the mesh takes the widest straps that M8 allows at the rules' spacing, a third of each
# layer for each rail. At half that, the top's static drop read 4.8% on VDD and 7.7% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset $strap_offset
# The 1,000 MHz grade's M8 takes straps half as wide at half the pitch, the same share of the layer, so that each M7
# strap meets the mesh every 3 um instead of 6. So does the short outline's, whose partitions' current comes up
# through M7 straps of a wider partition.
set mesh_width 2.0
set mesh_pitch 6.0
if {$grade eq "g1000" || ([info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "short")} {
    set mesh_width 1.0
    set mesh_pitch 3.0
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_width / 2}] -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 3}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 supply pins take short M7 straps, which join the M8 mesh above. The straps stand in line with
# those of the core grid, because a signal that crosses a partition on M7 cannot step aside there, and a strap that
# starts one track over at the partition's edge leaves it nowhere to go.
set part_offset [expr {fmod($strap_offset + $core_left - $part_left + 10.8, 10.8)}]

# SOUTH PARTITION
# The southernmost partition is 50 um from the first VSS bump row, and sign-off takes its current in at the middle
# of its M6 pins, so nearly all of it rose through the one VSS strap over its centre line. In the 1,000 MHz grade it
# gets a pair of straps on either side of that one. No other partition needs them, and the clock spine, which runs
# beside the central pair over the others, ends at this partition's north edge.
set partition_instances [list -cells dtc_part]
if {$grade eq "g1000"} {
    set south_partition ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dtc_part" &&
            ($south_partition eq "" || [[$inst getBBox] yMin] < [[$south_partition getBBox] yMin])} {
            set south_partition $inst
        }
    }
    set south_centre [expr {$part_centre - 0.384 - $part_left}]
    define_pdn_grid -name south_partition -voltage_domains CORE -macro -instances [$south_partition getName] \
        -halo {0 0 0 1.0}
    add_pdn_stripe -grid south_partition -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset $part_offset
    foreach side {-1 1} {
        add_pdn_stripe -grid south_partition -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -number_of_straps 1 \
            -offset [expr {$south_centre + $side * 1.536}]
    }
    add_pdn_connect -grid south_partition -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid south_partition -layers {M7 M8}
    set others {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dtc_part" && $inst ne $south_partition} {
            lappend others [$inst getName]
        }
    }
    set partition_instances [list -instances $others]
}

# SHORT OUTLINE
# The short outline's partitions stand 67.5 um apart instead of 89.9 um, so each has fewer bump rows, and the VSS drop
# at the southernmost one's centre line read 2.38%. Every partition gets the pairs beside its centre line; the clock
# trunk runs 15 um east of them.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "short"} {
    set centre_offset [expr {$part_centre - 0.384 - $part_left}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dtc_part"} continue
        set grid partition_[$inst getName]
        define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] -halo {0 0 0 1.0}
        add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset $part_offset
        foreach side {-1 1} {
            add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -number_of_straps 1 \
                -offset [expr {$centre_offset + $side * 1.536}]
        }
        add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
        add_pdn_connect -grid $grid -layers {M7 M8}
    }
    set partition_instances {}
}

# The core grid keeps 1 um off each partition's north edge, so that wires into the pins there can leave M5 before
# they pass the ends of the M5 straps.
if {$partition_instances ne {}} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro {*}$partition_instances -halo {0 0 0 1.0}
    add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset $part_offset
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid partitions -layers {M7 M8}
}

# QUEUES
define_pdn_grid -name queues -voltage_domains CORE -macro -cells $queue_macro -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid queues -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $build_dir/grid.odb
write_def $build_dir/grid.def
