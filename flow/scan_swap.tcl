source flow/common.tcl
read_db $build_dir/grid.odb

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the register's own name. The scan input stays
# open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to their scan twins"

# CHECKPOINT
write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
