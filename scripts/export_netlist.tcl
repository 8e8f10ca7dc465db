# DATABASE
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(NETLIST_DB)

# NETLIST
write_verilog $::env(NETLIST_FILE)

# ESTIMATED PARASITICS
# A placed database has no wires yet, so its parasitics are estimated from the cells' locations with the
# platform's layer and wire RC.
if {[info exists ::env(SPEF_FILE)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
