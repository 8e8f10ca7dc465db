# LIMIT-80 REVISION, LAYOUT
# The revision's partition is the truncation revision's routed database with its limit compares rewired through
# spare cells by flow/limit80_part.tcl, in metal and vias alone, and finished by the base's own finish stage. Its top
# is the base top's routed layout, timed with the revision's views.
LIMIT80_PART := $(BUILD)/dtc_part_limit80
LIMIT80_TOP := $(BUILD)/dtc_top_limit80
dtc_part_limit80_DIR := $(LIMIT80_PART)
dtc_top_limit80_DIR := $(LIMIT80_TOP)
dtc_part_limit80_ENV = LEVEL=dtc_part BUILD_DIR=$(LIMIT80_PART) SDC_FILE=$(PART_SDC) TOP_LAYER=M6 ECO_BASE=$(ECO_PART)/route.odb

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis script on the copy patched to 80. Its netlist is the reference of the revision's equivalence
# check in sign-off, and its stages guide our own proof.
$(LIMIT80_PART)/stamps/synth: FORCE $(LIMIT80_SRC)/applied
	$(call content_stamp,$@,$(SYNTH_SCRIPT) $(PART_SDC) $(LIMIT80_PART_RTL),$(SYNTH_RUN))

$(LIMIT80_PART)/synth.v: $(LIMIT80_PART)/stamps/synth
	$(SYNTH_RUN) dtc_part $(LIMIT80_PART) $(PART_SDC) $(LIMIT80_PART_RTL) > $(LIMIT80_PART)/synth.log 2>&1 || { tail -20 $(LIMIT80_PART)/synth.log; exit 1; }

dtc_part_limit80-synth: $(LIMIT80_PART)/synth.v
.PHONY: dtc_part_limit80-synth

# PARTITION
$(eval $(call layout_stage,dtc_part_limit80,route,flow/limit80_part.tcl,$(ECO_PART)/route.odb,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part_limit80,final,flow/finish.tcl,$(LIMIT80_PART)/route.odb,$(PART_SDC)))

$(LIMIT80_PART)/final.gds: $(LIMIT80_PART)/final.odb flow/gds.py
	GDS_DEF=$(LIMIT80_PART)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(PART_MACRO_LEFS)" GDS_CELLS="$(CELL_GDS)" \
	    $(GDS_RUN) > $(LIMIT80_PART)/gds.log 2>&1 || { tail -20 $(LIMIT80_PART)/gds.log; exit 1; }

dtc_part_limit80-gds: $(LIMIT80_PART)/final.gds
.PHONY: dtc_part_limit80-gds

# One session for each corner, as for the base.
$(LIMIT80_PART)/views/dtc_part_%.lib: $(LIMIT80_PART)/final.odb flow/abstract.tcl $(PART_SDC)
	$(dtc_part_limit80_ENV) CORNER=$* ABSTRACT_SOURCE=final $(PNR_RUN) flow/abstract.tcl > $(LIMIT80_PART)/abstract_$*.log 2>&1 || { tail -20 $(LIMIT80_PART)/abstract_$*.log; exit 1; }

$(LIMIT80_PART)/views/dtc_part.lef: $(LIMIT80_PART)/views/dtc_part_SS.lib

LIMIT80_PART_VIEWS := $(LIMIT80_PART)/views/dtc_part_SS.lib $(LIMIT80_PART)/views/dtc_part_TT.lib \
    $(LIMIT80_PART)/views/dtc_part_FF.lib

dtc_part_limit80-views: $(LIMIT80_PART_VIEWS)
.PHONY: dtc_part_limit80-views

# LAYER COMPARISON
# Cells, fill and wiring of the revision against the truncation revision's final layout, layer by layer, for the
# record. Sign-off's frozen table judges them.
dtc_part_limit80-layers: $(LIMIT80_PART)/final.odb $(ECO_PART)/final.odb scripts/compare_layers.py
	python3 scripts/compare_layers.py $(ECO_PART)/final.def $(LIMIT80_PART)/final.def
.PHONY: dtc_part_limit80-layers

# CHANGES AGAINST THE TRUNCATION REVISION
# No cell may be added or moved, fill included, and the supply wiring must stay, as in check-eco-changes.
LIMIT80_CHANGES = python3 scripts/check_eco_changes.py --level dtc_part --base $(ECO_PART)/final.def --limit 0
LIMIT80_CHANGES_FAILS := $(CHECKS)/limit80_changes_fails

check-limit80-changes: FORCE
	$(LIMIT80_CHANGES) --eco $(LIMIT80_PART)/final.def

# The bad layout is the revision's with 400 more cells and a VDD strap one site east.
check-limit80-changes-fails: FORCE
	@mkdir -p $(LIMIT80_CHANGES_FAILS)
	python3 tests/cases/spread_eco_cells.py $(LIMIT80_PART)/final.def $(LIMIT80_CHANGES_FAILS)/spread.def
	! $(LIMIT80_CHANGES) --eco $(LIMIT80_CHANGES_FAILS)/spread.def > $(LIMIT80_CHANGES_FAILS)/spread.log 2>&1
	grep "^ECO CHANGES FAIL: .* cells added and moved, over the limit of 0" $(LIMIT80_CHANGES_FAILS)/spread.log
	grep "^ECO CHANGES FAIL: supply wiring changed on VDD" $(LIMIT80_CHANGES_FAILS)/spread.log
.PHONY: check-limit80-changes check-limit80-changes-fails

# EQUIVALENCE
# The routed netlist of the revision against the RTL patched to 80, with scan held off.
$(LIMIT80_PART)/final.v: $(LIMIT80_PART)/final.odb flow/write_netlist.tcl
	$(dtc_part_limit80_ENV) NETLIST_STAGE=final $(PNR_RUN) flow/write_netlist.tcl > $(LIMIT80_PART)/write_netlist.log 2>&1 || { tail -20 $(LIMIT80_PART)/write_netlist.log; exit 1; }

$(LIMIT80_PART)/equiv/report.json: $(LIMIT80_PART)/final.v $(LIMIT80_PART)/synth.v tools/equiv.sh tools/equiv.job
	EQUIV_SCAN=stitched $(EQUIV_RUN) dtc_part $(LIMIT80_PART)/final.v $(LIMIT80_PART)/stages $(LIMIT80_PART)/equiv $(LIMIT80_PART_RTL) > $(LIMIT80_PART)/equiv.log 2>&1 || { tail -5 $(LIMIT80_PART)/equiv.log; exit 1; }

dtc_part_limit80-equiv: $(LIMIT80_PART)/equiv/report.json
.PHONY: dtc_part_limit80-equiv

# The proof must also fail against the truncation RTL, which truncates from 96.
dtc_part_limit80-equiv-fails: $(LIMIT80_PART)/final.v $(ECO_PART)/synth.v tools/equiv.sh tools/equiv.job
	! EQUIV_SCAN=stitched $(EQUIV_RUN) dtc_part $(LIMIT80_PART)/final.v $(ECO_PART)/stages $(LIMIT80_PART)/equiv_truncation $(ECO_PART_RTL) > $(LIMIT80_PART)/equiv_truncation.log 2>&1
.PHONY: dtc_part_limit80-equiv-fails

# TOP
# The base top's routed database goes through the base finish stage again, with the revision's partition views.
dtc_top_limit80_ENV = LEVEL=dtc_top BUILD_DIR=$(LIMIT80_TOP) SDC_FILE=$(TOP_SDC) TOP_LAYER=M7 \
    PART_LIB=$(LIMIT80_PART)/views/dtc_part_SS.lib PART_LEF=$(LIMIT80_PART)/views/dtc_part.lef \
    SYNC_FIRST_STAGES="$(TOP_SYNC_STAGES)" ROUTER_SETTINGS_TCL=$(ROUTER_SETTINGS) QUEUE_LEF=$(QUEUE_LEF) \
    FLOORPLAN_SETTINGS_TCL=$(FLOORPLAN_SETTINGS)

$(LIMIT80_TOP)/route.odb: $(TOP)/route.odb
	@mkdir -p $(LIMIT80_TOP)
	cp $< $@

$(eval $(call layout_stage,dtc_top_limit80,final,flow/finish.tcl,$(LIMIT80_TOP)/route.odb,$(TOP_SDC) $(LIMIT80_PART_VIEWS)))

# As for the truncation revision, the frozen table starts from the base top as routed, before its fill.
$(LIMIT80_TOP)/start.def: $(TOP)/route.odb flow/write_def.tcl
	@mkdir -p $(LIMIT80_TOP)
	DEF_DB=$< DEF_FILE=$@ $(PNR_RUN) flow/write_def.tcl > $(LIMIT80_TOP)/start.log 2>&1 || { tail -20 $(LIMIT80_TOP)/start.log; exit 1; }

$(LIMIT80_TOP)/final.gds: $(LIMIT80_TOP)/final.odb $(LIMIT80_PART)/final.gds flow/gds.py
	GDS_DEF=$(LIMIT80_TOP)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(QUEUE_LEF) $(LIMIT80_PART)/views/dtc_part.lef" \
	    GDS_CELLS="$(CELL_GDS) $(LIMIT80_PART)/final.gds" $(GDS_RUN) > $(LIMIT80_TOP)/gds.log 2>&1 || { tail -20 $(LIMIT80_TOP)/gds.log; exit 1; }

dtc_top_limit80-gds: $(LIMIT80_TOP)/final.gds
.PHONY: dtc_top_limit80-gds

# OWN CHECKS OF THE REVISION
# The layout checks of scripts/checks.mk on what sign-off exported and extracted for the revision's levels.
LIMIT80_SIGNOFF := $(BUILD)/signoff
LIMIT80_CHECK_INPUTS = CHECK_STAGE=final CHECKS=$(BUILD)/checks_limit80 \
    dtc_part_NETLIST=$(LIMIT80_SIGNOFF)/dtc_part_limit80/layout/final.v \
    dtc_top_NETLIST=$(LIMIT80_SIGNOFF)/dtc_top_limit80/layout/final.v \
    dtc_part_DEF=$(LIMIT80_SIGNOFF)/dtc_part_limit80/layout/final.def \
    dtc_top_DEF=$(LIMIT80_SIGNOFF)/dtc_top_limit80/layout/final.def \
    dtc_part_SPEF_SS=$(LIMIT80_SIGNOFF)/dtc_part_limit80/parasitics/SS.spef \
    dtc_part_SPEF_FF=$(LIMIT80_SIGNOFF)/dtc_part_limit80/parasitics/FF.spef \
    dtc_top_SPEF_SS=$(LIMIT80_SIGNOFF)/dtc_top_limit80/parasitics/SS.spef \
    dtc_top_SPEF_FF=$(LIMIT80_SIGNOFF)/dtc_top_limit80/parasitics/FF.spef \
    dtc_part_CLOCK_NETLIST=$(LIMIT80_SIGNOFF)/dtc_part_limit80/layout/final.v \
    dtc_top_CLOCK_NETLIST=$(LIMIT80_SIGNOFF)/dtc_top_limit80/layout/final.v \
    dtc_part_CLOCK_SPEF=$(LIMIT80_SIGNOFF)/dtc_part_limit80/parasitics/SS.spef \
    dtc_top_CLOCK_SPEF=$(LIMIT80_SIGNOFF)/dtc_top_limit80/parasitics/SS.spef \
    dtc_top_MACRO_LIBS="$(QUEUE_LIB) $(LIMIT80_PART)/views/dtc_part_SS.lib" \
    dtc_top_MACRO_LEFS="$(QUEUE_LEF) $(LIMIT80_PART)/views/dtc_part.lef"

limit80-own-checks: FORCE
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) -k $(LIMIT80_CHECK_INPUTS) $$check || status=1; done; \
	exit $$status
.PHONY: limit80-own-checks

# SIGN-OFF
# The revision's partition is signed off before its top, whose levels check reads the partition's run. The make
# signoff rule runs this target after the truncation revision.
signoff-part-limit80: $(LIMIT80_PART)/final.gds $(LIMIT80_PART_VIEWS) $(LIMIT80_PART)/synth.v $(ECO_PART)/final.odb
	signoff run signoff/dtc_part_limit80.toml $(SIGNOFF_FLAGS) --out $(LIMIT80_SIGNOFF)/dtc_part_limit80

signoff-top-limit80: $(LIMIT80_TOP)/final.gds $(LIMIT80_TOP)/start.def
	signoff run signoff/dtc_top_limit80.toml $(SIGNOFF_FLAGS) --out $(LIMIT80_SIGNOFF)/dtc_top_limit80

# The revision's grant trace runs on the routed netlist that sign-off exported, as well as on the synthesized one.
LIMIT80_CHECKS := dtc_part_limit80-equiv dtc_part_limit80-equiv-fails check-limit80-changes check-limit80-changes-fails \
    limit80-own-checks limit80-grant-trace-fails
LIMIT80_GRANT_ROUTED := $(LIMIT80_PART)/synth.v $(LIMIT80_SIGNOFF)/dtc_part_limit80/layout/final.v

signoff-limit80:
	@status=0; \
	$(MAKE) signoff-part-limit80 || status=1; \
	$(MAKE) signoff-top-limit80 || status=1; \
	for check in $(LIMIT80_CHECKS); do $(MAKE) -k $$check || status=1; done; \
	$(MAKE) -k limit80-grant-trace LIMIT80_GRANT_NETLISTS="$(LIMIT80_GRANT_ROUTED)" || status=1; \
	exit $$status
.PHONY: signoff-part-limit80 signoff-top-limit80 signoff-limit80

# The limit-80 revision is delivered at 850 MHz on the strip only, with the base queue memory.
ifeq ($(GRADE)-$(OUTLINE)-$(QUEUE),g850-strip-base)
SIGNOFF_PROJECT_CHECKS += signoff-limit80
endif

# LIMIT PATHS
# Worst setup slack from each lane's upper count bits on the routed partition of either revision
# (LIMIT_REVISION=dtc_part_eco or dtc_part_limit80).
LIMIT_REVISION ?= dtc_part_limit80

limit-paths: $(BUILD)/$(LIMIT_REVISION)/final.odb flow/report_limit.tcl
	LEVEL=dtc_part BUILD_DIR=$(BUILD)/$(LIMIT_REVISION) SDC_FILE=$(PART_SDC) $(PNR_RUN) flow/report_limit.tcl > $(BUILD)/$(LIMIT_REVISION)/limit.log 2>&1 || { tail -20 $(BUILD)/$(LIMIT_REVISION)/limit.log; exit 1; }
	@cat $(BUILD)/$(LIMIT_REVISION)/reports/final_limit.txt
.PHONY: limit-paths
