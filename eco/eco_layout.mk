# TRUNCATION REVISION, LAYOUT
# The revision's partition is the base's routed database with the truncation logic added by flow/eco_part.tcl, and
# finished by the base's own finish stage. Its top is the base top's routed layout, timed with the revision's views.
ECO_PART := $(PART_BUILD)/dtc_part_eco
ECO_TOP := $(BUILD)/dtc_top_eco
dtc_part_eco_DIR := $(ECO_PART)
dtc_top_eco_DIR := $(ECO_TOP)
dtc_part_eco_ENV = LEVEL=dtc_part BUILD_DIR=$(ECO_PART) SDC_FILE=$(PART_SDC) TOP_LAYER=M6 ECO_BASE=$(PART)/route.odb

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis script on the patched copy. Its netlist is the reference of the revision's equivalence check in
# sign-off, and its stages guide our own proof.
$(ECO_PART)/stamps/synth: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$@,$(SYNTH_SCRIPT) $(PART_SDC) $(ECO_PART_RTL),$(SYNTH_RUN))

$(ECO_PART)/synth.v: $(ECO_PART)/stamps/synth
	$(SYNTH_RUN) dtc_part $(ECO_PART) $(PART_SDC) $(ECO_PART_RTL) > $(ECO_PART)/synth.log 2>&1 || { tail -20 $(ECO_PART)/synth.log; exit 1; }

dtc_part_eco-synth: $(ECO_PART)/synth.v
.PHONY: dtc_part_eco-synth

# PARTITION
$(eval $(call layout_stage,dtc_part_eco,route,flow/eco_part.tcl,$(PART)/route.odb,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part_eco,final,flow/finish.tcl,$(ECO_PART)/route.odb,$(PART_SDC)))

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb flow/gds.py
	GDS_DEF=$(ECO_PART)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(PART_MACRO_LEFS)" GDS_CELLS="$(CELL_GDS)" \
	    $(GDS_RUN) > $(ECO_PART)/gds.log 2>&1 || { tail -20 $(ECO_PART)/gds.log; exit 1; }

dtc_part_eco-gds: $(ECO_PART)/final.gds
.PHONY: dtc_part_eco-gds

# One session for each corner, as for the base.
$(ECO_PART)/views/dtc_part_%.lib: $(ECO_PART)/final.odb flow/abstract.tcl $(PART_SDC)
	$(dtc_part_eco_ENV) CORNER=$* ABSTRACT_SOURCE=final $(PNR_RUN) flow/abstract.tcl > $(ECO_PART)/abstract_$*.log 2>&1 || { tail -20 $(ECO_PART)/abstract_$*.log; exit 1; }

$(ECO_PART)/views/dtc_part.lef: $(ECO_PART)/views/dtc_part_SS.lib

ECO_PART_VIEWS := $(ECO_PART)/views/dtc_part_SS.lib $(ECO_PART)/views/dtc_part_TT.lib $(ECO_PART)/views/dtc_part_FF.lib

dtc_part_eco-views: $(ECO_PART_VIEWS)
.PHONY: dtc_part_eco-views

# EQUIVALENCE
# The routed netlist of the revision against the patched RTL, with scan held off.
$(ECO_PART)/final.v: $(ECO_PART)/final.odb flow/write_netlist.tcl
	$(dtc_part_eco_ENV) NETLIST_STAGE=final $(PNR_RUN) flow/write_netlist.tcl > $(ECO_PART)/write_netlist.log 2>&1 || { tail -20 $(ECO_PART)/write_netlist.log; exit 1; }

$(ECO_PART)/equiv/report.json: $(ECO_PART)/final.v $(ECO_PART)/synth.v tools/equiv.sh tools/equiv.job
	EQUIV_SCAN=stitched $(EQUIV_RUN) dtc_part $(ECO_PART)/final.v $(ECO_PART)/stages $(ECO_PART)/equiv $(ECO_PART_RTL) > $(ECO_PART)/equiv.log 2>&1 || { tail -5 $(ECO_PART)/equiv.log; exit 1; }

dtc_part_eco-equiv: $(ECO_PART)/equiv/report.json
.PHONY: dtc_part_eco-equiv

# TOP
# The base top's routed database goes through the base finish stage again, with the revision's partition views.
dtc_top_eco_ENV = LEVEL=dtc_top BUILD_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) TOP_LAYER=M7 \
    PART_LIB=$(ECO_PART)/views/dtc_part_SS.lib PART_LEF=$(ECO_PART)/views/dtc_part.lef \
    SYNC_FIRST_STAGES="$(TOP_SYNC_STAGES)" ROUTER_SETTINGS_TCL=$(ROUTER_SETTINGS) QUEUE_LEF=$(QUEUE_LEF) \
    FLOORPLAN_SETTINGS_TCL=$(FLOORPLAN_SETTINGS)

$(ECO_TOP)/route.odb: $(TOP)/route.odb
	@mkdir -p $(ECO_TOP)
	cp $< $@

$(eval $(call layout_stage,dtc_top_eco,final,flow/finish.tcl,$(ECO_TOP)/route.odb,$(TOP_SDC) $(ECO_PART_VIEWS)))

# The frozen table of the revision's top starts from the base top as routed, before its fill, so that sign-off
# compares every cell, pin and wire of the top with the revision's and finds only the fill added.
$(ECO_TOP)/start.def: $(TOP)/route.odb flow/write_def.tcl
	@mkdir -p $(ECO_TOP)
	DEF_DB=$< DEF_FILE=$@ $(PNR_RUN) flow/write_def.tcl > $(ECO_TOP)/start.log 2>&1 || { tail -20 $(ECO_TOP)/start.log; exit 1; }

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_PART)/final.gds flow/gds.py
	GDS_DEF=$(ECO_TOP)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(QUEUE_LEF) $(ECO_PART)/views/dtc_part.lef" \
	    GDS_CELLS="$(CELL_GDS) $(ECO_PART)/final.gds" $(GDS_RUN) > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

dtc_top_eco-gds: $(ECO_TOP)/final.gds
.PHONY: dtc_top_eco-gds

# CHANGES AGAINST THE BASE
# Cells added and moved in the partition, fill included, against the statement's 400, and the supply wiring, which
# must not change. Both layouts are taken as they stand.
ECO_CELL_LIMIT := 400
ECO_CHANGES = python3 scripts/check_eco_changes.py --level dtc_part --base $(PART)/final.def --limit $(ECO_CELL_LIMIT)
ECO_CHANGES_FAILS := $(CHECKS)/eco_changes_fails

check-eco-changes: FORCE
	$(ECO_CHANGES) --eco $(ECO_PART)/final.def

# The bad layout is the revision's with 400 more cells and a VDD strap one site east. A missing layout fails too.
check-eco-changes-fails: FORCE
	@mkdir -p $(ECO_CHANGES_FAILS)
	python3 tests/cases/spread_eco_cells.py $(ECO_PART)/final.def $(ECO_CHANGES_FAILS)/spread.def
	! $(ECO_CHANGES) --eco $(ECO_CHANGES_FAILS)/spread.def > $(ECO_CHANGES_FAILS)/spread.log 2>&1
	grep "^ECO CHANGES FAIL: .* cells added and moved, over the limit of $(ECO_CELL_LIMIT)" $(ECO_CHANGES_FAILS)/spread.log
	grep "^ECO CHANGES FAIL: supply wiring changed on VDD" $(ECO_CHANGES_FAILS)/spread.log
	! $(ECO_CHANGES) --eco $(ECO_CHANGES_FAILS)/missing.def > $(ECO_CHANGES_FAILS)/missing.log 2>&1
	grep "^ECO CHANGES FAIL: no layout" $(ECO_CHANGES_FAILS)/missing.log
.PHONY: check-eco-changes check-eco-changes-fails

# The proof must also fail against the base RTL, which never truncates.
dtc_part_eco-equiv-fails: $(ECO_PART)/final.v $(PART)/synth.v tools/equiv.sh tools/equiv.job
	! EQUIV_SCAN=stitched $(EQUIV_RUN) dtc_part $(ECO_PART)/final.v $(PART)/stages $(ECO_PART)/equiv_base $(PART_RTL) > $(ECO_PART)/equiv_base.log 2>&1
.PHONY: dtc_part_eco-equiv-fails

# OWN CHECKS OF THE REVISION
# The layout checks of scripts/checks.mk on what sign-off exported and extracted for the revision's levels.
ECO_SIGNOFF := $(BUILD)/signoff
ECO_PART_SIGNOFF := $(PART_SIGNOFF)
ECO_OWN_CHECKS := check-scan-flush check-reset-known/netlist check-flat-timing check-figures check-clock-tree check-scan-paths
ECO_CHECK_INPUTS = CHECK_STAGE=final CHECKS=$(BUILD)/checks_eco \
    dtc_part_NETLIST=$(ECO_PART_SIGNOFF)/dtc_part_eco/layout/final.v dtc_top_NETLIST=$(ECO_SIGNOFF)/dtc_top_eco/layout/final.v \
    dtc_part_DEF=$(ECO_PART_SIGNOFF)/dtc_part_eco/layout/final.def dtc_top_DEF=$(ECO_SIGNOFF)/dtc_top_eco/layout/final.def \
    dtc_part_SPEF_SS=$(ECO_PART_SIGNOFF)/dtc_part_eco/parasitics/SS.spef dtc_part_SPEF_FF=$(ECO_PART_SIGNOFF)/dtc_part_eco/parasitics/FF.spef \
    dtc_top_SPEF_SS=$(ECO_SIGNOFF)/dtc_top_eco/parasitics/SS.spef dtc_top_SPEF_FF=$(ECO_SIGNOFF)/dtc_top_eco/parasitics/FF.spef \
    dtc_part_CLOCK_NETLIST=$(ECO_PART_SIGNOFF)/dtc_part_eco/layout/final.v dtc_top_CLOCK_NETLIST=$(ECO_SIGNOFF)/dtc_top_eco/layout/final.v \
    dtc_part_CLOCK_SPEF=$(ECO_PART_SIGNOFF)/dtc_part_eco/parasitics/SS.spef dtc_top_CLOCK_SPEF=$(ECO_SIGNOFF)/dtc_top_eco/parasitics/SS.spef \
    dtc_top_MACRO_LIBS="$(QUEUE_LIB) $(ECO_PART)/views/dtc_part_SS.lib" \
    dtc_top_MACRO_LEFS="$(QUEUE_LEF) $(ECO_PART)/views/dtc_part.lef"

eco-own-checks: FORCE
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) -k $(ECO_CHECK_INPUTS) $$check || status=1; done; \
	exit $$status
.PHONY: eco-own-checks

# SIGN-OFF
# The revision's partition is signed off before its top, whose levels check reads the partition's run. The make
# signoff rule runs this target after the base levels and their checks. The frozen tables start from the base's
# final layouts.
signoff-part-eco: $(ECO_PART)/final.gds $(ECO_PART_VIEWS) $(ECO_PART)/synth.v $(PART)/final.odb
	signoff run signoff/dtc_part$(CONFIG_SUFFIX)_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_PART_SIGNOFF)/dtc_part_eco

signoff-top-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/start.def $(ECO_SRC)/applied
	signoff run signoff/dtc_top$(CONFIG_SUFFIX)_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/dtc_top_eco

# The short outline's revision signs off with the strip's design files (designs/dtc_part_eco.json and
# designs/dtc_top_eco.json), which name the strip's patched sources, so it brings those up to date first.
ifeq ($(OUTLINE),short)
build/eco/src/applied: FORCE
	$(MAKE) --no-print-directory OUTLINE=strip GRADE=g850 eco-src

signoff-part-eco signoff-top-eco: build/eco/src/applied
endif

# The revision's grant trace (eco/eco.mk) runs on the routed netlist that sign-off exported, as well as on the
# synthesized one.
# The register-file derivative's revision signs off its top alone, over the strip's revised partition and its
# checks, and runs the layout checks of both levels.
ECO_CHECKS := dtc_part_eco-equiv dtc_part_eco-equiv-fails check-eco-changes check-eco-changes-fails eco-own-checks \
    eco-grant-trace-fails
ECO_GRANT_ROUTED := $(ECO_PART)/synth.v $(ECO_PART_SIGNOFF)/dtc_part_eco/layout/final.v
ifeq ($(QUEUE),rf64)
ECO_CHECKS := eco-own-checks
endif

signoff-eco:
	@status=0; \
	$(if $(filter rf64,$(QUEUE)),,$(MAKE) signoff-part-eco || status=1;) \
	$(MAKE) signoff-top-eco || status=1; \
	for check in $(ECO_CHECKS); do $(MAKE) -k $$check || status=1; done; \
	$(if $(filter rf64,$(QUEUE)),,$(MAKE) -k eco-grant-trace ECO_GRANT_NETLISTS="$(ECO_GRANT_ROUTED)" || status=1;) \
	exit $$status
.PHONY: signoff-part-eco signoff-top-eco signoff-eco

SIGNOFF_PROJECT_CHECKS += signoff-eco
