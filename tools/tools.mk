# THREADS
THREADS ?= 8

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_RUN = laypnr -exit -no_init -threads $(THREADS)

# EQUIVALENCE
EQUIV_RUN = THREADS=$(THREADS) sh tools/equiv.sh

# SIMULATION
SIM_RUN = poppy sim

# OWN CHECKS
# The checks run with four threads, beside the flow's runs.
CHECK_THREADS ?= 4
CHECK_PNR_RUN = laypnr -exit -no_init -threads $(CHECK_THREADS)
GATE_SIM_RUN = poppy sim --threads $(CHECK_THREADS) -nospecify
REPLACE_EQUIV_RUN = THREADS=$(CHECK_THREADS) sh tools/replace_equiv.sh

# ROUTER SETTINGS
# Commands of the router's own that a level's layout stages source (ROUTER_SETTINGS_TCL).
ROUTER_SETTINGS := tools/router_settings.tcl
FLOORPLAN_SETTINGS := tools/floorplan_settings.tcl
HOLD_SETTINGS := tools/hold_settings.tcl
