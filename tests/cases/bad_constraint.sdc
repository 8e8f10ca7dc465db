# A constraint that names a port the partition does not have.
source constraints/dtc_part.sdc
set_false_path -to [get_ports no_such_port]
