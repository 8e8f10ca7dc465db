# TRUNCATION REVISION, LAYOUT
# The revision's partition is the base's routed database with the truncation logic added by flow/eco_part.tcl, and
# finished by the base's own finish stage. Its top is the base top's routed layout, timed with the revision's views.
ECO_PART := $(BUILD)/dtc_part_eco
ECO_TOP := $(BUILD)/dtc_top_eco
ECO_PART_RTL := $(addprefix $(ECO_SRC)/,$(PART_RTL))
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

$(ECO_PART)/final.png: $(ECO_PART)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PART_MACRO_LEFS)" IMAGE_DEF=$(ECO_PART)/final.def IMAGE_FILE=$@ \
	    IMAGE_RESOLUTION=0.1 IMAGE_SIGNALS=1 $(OPENROAD) -exit -no_init flow/image.tcl > $(ECO_PART)/image_final.log 2>&1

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

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_PART)/final.gds flow/gds.py
	GDS_DEF=$(ECO_TOP)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(QUEUE_LEF) $(ECO_PART)/views/dtc_part.lef" \
	    GDS_CELLS="$(CELL_GDS) $(ECO_PART)/final.gds" $(GDS_RUN) > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

dtc_top_eco-gds: $(ECO_TOP)/final.gds
.PHONY: dtc_top_eco-gds
