# Spoils a globally placed partition in three ways that the entry check must refuse: two macros on top of each
# other, a cell's supply pin taken off its net, and an output port that no constraint reaches.
source flow/common.tcl
read_db $build_dir/place_global.odb
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set supply [$inst findITerm VDD]
    if {$supply ne "NULL"} {
        $supply disconnect
        break
    }
}

set net [[lindex $macros 0] findITerm {rdata_out[0]}]
set extra [odb::dbBTerm_create [$net getNet] extra_out]
$extra setIoType OUTPUT

write_db $::env(BAD_DB)
