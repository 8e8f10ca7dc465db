# PLACED PARTITION
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FAULTS
# One FIFO is turned to face away from its channel, and one lane pin goes to the east edge.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}
set die [$block getDieArea]
place_pin -pin_name {in_tready[0]} -layer M4 \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]] -force_to_die_boundary

write_def $::env(BAD_DEF_OUT)
