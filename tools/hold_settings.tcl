# HOLD REPAIR
# laypnr's hold repair also pads every endpoint that meets the margin narrowly; on the routed top that added 2,034
# cells and rerouted 4,067 nets for one endpoint 2 ps short. Every stage's hold repair (flow/hold_repair.tcl) keeps
# to the endpoints that miss the margin.
set hold_repair_options {-hold_missed_only}
