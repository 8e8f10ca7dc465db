# HOLD REPAIR ON THE ROUTED LAYOUT
# laypnr's hold repair also pads every endpoint that meets the margin narrowly; on the routed top that added 2,034
# cells and rerouted 4,067 nets for one endpoint 2 ps short. Only the endpoints that miss the margin are repaired.
set hold_repair_options {-hold_missed_only}
