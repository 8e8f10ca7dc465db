include tools/tools.mk

# SPEED GRADE
# GRADE=g1000 builds the 1,000 MHz grade from the same RTL and scripts, in a build folder of its own, and signs it
# off with the configurations named *_g1000. The constraints read the grade from the environment.
GRADE ?= g850
BUILD := build
CONFIG_SUFFIX :=
ifeq ($(GRADE),g1000)
BUILD := build/g1000
CONFIG_SUFFIX := _g1000
export GRADE
endif

# OUTLINE
# OUTLINE=short builds the 850 MHz grade on the short outline of about 2:1, from the same RTL, constraints and
# budgets, in a build folder of its own, and signs it off with the configurations named *_short. The default is the
# strip of 3.5:1. The short outline's partition has a floorplan script of its own; the other scripts read the outline
# from the environment.
OUTLINE ?= strip
PART_FLOORPLAN_SCRIPT := flow/floorplan_part.tcl
ifeq ($(OUTLINE),short)
ifneq ($(GRADE),g850)
$(error the short outline is built at 850 MHz only)
endif
BUILD := build/short
CONFIG_SUFFIX := _short
PART_FLOORPLAN_SCRIPT := flow/floorplan_part_short.tcl
export OUTLINE
endif

# QUEUE MEMORY
# QUEUE=rf64 builds the register-file derivative of the 850 MHz grade on the strip, whose eight output queues each
# hold two 64x64 register files instead of one 128x64, into build/rf64, and signs it off with the configurations
# named *_rf64. Its partitions are the strip's own, built and signed off under build/.
QUEUE ?= base
PART_BUILD = $(BUILD)
ifeq ($(QUEUE),rf64)
ifneq ($(GRADE)-$(OUTLINE),g850-strip)
$(error the register-file derivative is built at 850 MHz on the strip only)
endif
BUILD := build/rf64
PART_BUILD := build
CONFIG_SUFFIX := _rf64
export QUEUE
else ifneq ($(QUEUE),base)
$(error unknown queue memory $(QUEUE))
endif
PART_SIGNOFF = $(PART_BUILD)/signoff
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.PHONY: all ci model FORCE dtc_part dtc_top check-floorplan check-floorplan-top check-floorplan-fails \
    check-floorplan-top-fails

all: dtc_part

# The checks of every landing, summed up in one line.
ci:
	bash scripts/ci.sh

# The crossing-order protocol model; it runs outside CI and needs the rumur package.
model:
	bash model/protocol/run.sh

# CONTENT STAMPS
# A stage runs again when the sha256 of its inputs' contents or of its command changes, whatever the files' dates.
# The stamp file is rewritten only when the sum differs, so make sees it as new only then.
# Each make writes its sum into a file of its own first, so that makes that run side by side can check one stage.
define content_stamp
	@mkdir -p $(dir $(1))
	@sum=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$sum; \
	    if cmp -s $$sum $(1); then rm $$sum; else mv $$sum $(1); fi
endef

# A layout stage: level, stage name, script, checkpoint it starts from, other inputs.
# Each level's folder is LEVEL_DIR; the register-file derivative's top stands in build/rf64 over the strip's
# partitions in build/.
define layout_stage
$($(1)_DIR)/stamps/$(2): FORCE $(4) $(5)
	$$(call content_stamp,$$@,$(3) flow/common.tcl $(4) $(5),$$(PNR_RUN) $$($(1)_ENV))

$($(1)_DIR)/$(2).odb: $($(1)_DIR)/stamps/$(2)
	$$($(1)_ENV) $$(PNR_RUN) $(3) > $($(1)_DIR)/$(2).log 2>&1 || { tail -20 $($(1)_DIR)/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# CLOCK TREE
CLOCK_SCRIPTS := flow/clock_procs.tcl flow/clock_part.tcl flow/clock_top.tcl flow/clock_offsets.tcl
HOLD_SCRIPTS = flow/hold_repair.tcl $(HOLD_SETTINGS)
CTS_SCRIPTS = $(CLOCK_SCRIPTS) flow/scan_order.tcl $(HOLD_SCRIPTS)

# PARTITION
PART := $(PART_BUILD)/dtc_part
dtc_part_DIR := $(PART)
PART_SDC := constraints/dtc_part.sdc
PART_RTL := $(shell tclsh scripts/rtl_files.tcl dtc_part)
PART_MACRO_LEFS := $(PLATFORM)/lef/fakeregfile_32x46.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
dtc_part_ENV = LEVEL=dtc_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) TOP_LAYER=M6 FLOORPLAN_SETTINGS_TCL=$(FLOORPLAN_SETTINGS) \
    HOLD_SETTINGS_TCL=$(HOLD_SETTINGS)

$(PART)/stamps/synth: FORCE
	$(call content_stamp,$@,$(SYNTH_SCRIPT) $(PART_SDC) $(PART_RTL),$(SYNTH_RUN))

$(PART)/synth.v: $(PART)/stamps/synth
	$(SYNTH_RUN) dtc_part $(PART) $(PART_SDC) $(PART_RTL) > $(PART)/synth.log 2>&1 || { tail -20 $(PART)/synth.log; exit 1; }

dtc_part-synth: $(PART)/synth.v
.PHONY: dtc_part-synth

$(eval $(call layout_stage,dtc_part,floorplan,$(PART_FLOORPLAN_SCRIPT),$(PART)/synth.v,$(PART_SDC) $(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,dtc_part,grid,flow/grid_part.tcl,$(PART)/floorplan.odb,))
$(eval $(call layout_stage,dtc_part,scan_swap,flow/scan_swap.tcl,$(PART)/grid.odb,))
$(eval $(call layout_stage,dtc_part,place_global,flow/place_global.tcl,$(PART)/scan_swap.odb,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part,spares,flow/spares.tcl,$(PART)/place_global.odb,))
$(eval $(call layout_stage,dtc_part,scan_stitch,flow/scan_stitch.tcl,$(PART)/spares.odb,))
$(eval $(call layout_stage,dtc_part,place,flow/place_detail.tcl,$(PART)/scan_stitch.odb,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part,cts,flow/cts.tcl,$(PART)/place.odb,$(PART_SDC) $(CTS_SCRIPTS)))
$(eval $(call layout_stage,dtc_part,route_global,flow/route_global.tcl,$(PART)/cts.odb,$(PART_SDC) $(HOLD_SCRIPTS)))
$(eval $(call layout_stage,dtc_part,route_detail,flow/route_detail.tcl,$(PART)/route_global.odb,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part,route,flow/route_hold.tcl,$(PART)/route_detail.odb,$(PART_SDC) $(HOLD_SCRIPTS)))
$(eval $(call layout_stage,dtc_part,final,flow/finish.tcl,$(PART)/route.odb,$(PART_SDC)))

$(PART)/stamps/report: FORCE $(PART)/place.odb
	$(call content_stamp,$@,flow/report_placed.tcl flow/common.tcl $(PART)/place.odb $(PART_SDC),$(PNR_RUN))

$(PART)/reports/place_summary.txt: $(PART)/stamps/report
	$(dtc_part_ENV) $(PNR_RUN) flow/report_placed.tcl > $(PART)/report.log 2>&1 || { tail -20 $(PART)/report.log; exit 1; }

dtc_part-report: $(PART)/reports/place_summary.txt
	@cat $<
.PHONY: dtc_part-report

$(PART)/place.png: $(PART)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PART_MACRO_LEFS)" IMAGE_DEF=$(PART)/place.def IMAGE_FILE=$@ \
	    IMAGE_RESOLUTION=0.1 $(OPENROAD) -exit -no_init flow/image.tcl > $(PART)/image.log 2>&1

dtc_part-image: $(PART)/place.png
.PHONY: dtc_part-image

$(PART)/final.png: $(PART)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(PART_MACRO_LEFS)" IMAGE_DEF=$(PART)/final.def IMAGE_FILE=$@ \
	    IMAGE_RESOLUTION=0.1 IMAGE_SIGNALS=1 $(OPENROAD) -exit -no_init flow/image.tcl > $(PART)/image_final.log 2>&1

dtc_part: dtc_part-report dtc_part-image

# GDS
# The cells keep their own layouts as instances. The register files have no layout, so their cells stay empty.
GDS_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_RUN = GDS_TECH=$(GDS_TECH) GDS_ALLOW_EMPTY='^fake' klayout -zz -r flow/gds.py

$(PART)/final.gds: $(PART)/final.odb flow/gds.py
	GDS_DEF=$(PART)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(PART_MACRO_LEFS)" GDS_CELLS="$(CELL_GDS)" \
	    $(GDS_RUN) > $(PART)/gds.log 2>&1 || { tail -20 $(PART)/gds.log; exit 1; }

dtc_part-gds: $(PART)/final.gds
.PHONY: dtc_part-gds

$(PART)/equiv/report.json: $(PART)/synth.v tools/equiv.sh tools/equiv.job
	$(EQUIV_RUN) dtc_part $(PART)/synth.v $(PART)/stages $(PART)/equiv $(PART_RTL) > $(PART)/equiv.log 2>&1 || { tail -5 $(PART)/equiv.log; exit 1; }

dtc_part-equiv: $(PART)/equiv/report.json
.PHONY: dtc_part-equiv

# ENTRY CHECKS OF THE GLOBAL PLACEMENT
# Every mode's constraints must match, every endpoint with a net must be constrained, macros must be legal and every
# supply pin on its net. The netlist of that stage is then proved equal to the RTL with scan held off.
$(PART)/place_global.v: $(PART)/place_global.odb flow/write_netlist.tcl
	$(dtc_part_ENV) NETLIST_STAGE=place_global $(PNR_RUN) flow/write_netlist.tcl > $(PART)/write_netlist.log 2>&1 || { tail -20 $(PART)/write_netlist.log; exit 1; }

dtc_part-check_global_place: $(PART)/place_global.odb flow/check_global_place.tcl
	@for mode in flow func shift; do \
	    $(dtc_part_ENV) CHECK_MODE=$$mode $(PNR_RUN) flow/check_global_place.tcl > $(PART)/check_global_place_$$mode.log 2>&1 \
	        || { grep -E '^FAIL|entry check' $(PART)/check_global_place_$$mode.log; exit 1; }; \
	    tail -1 $(PART)/check_global_place_$$mode.log; \
	done

# The entry check must refuse overlapping macros, an open supply pin, an unconstrained port and a constraint that
# names nothing.
dtc_part-check_global_place-fails: $(PART)/place_global.odb flow/check_global_place.tcl
	$(dtc_part_ENV) BAD_DB=$(PART)/bad_place_global.odb $(PNR_RUN) tests/cases/bad_global_place.tcl > $(PART)/bad_global_place.log 2>&1
	! $(dtc_part_ENV) SDC_FILE=tests/cases/bad_constraint.sdc CHECK_MODE=func CHECK_DB=$(PART)/bad_place_global.odb \
	    $(PNR_RUN) flow/check_global_place.tcl > $(PART)/check_global_place_bad.log 2>&1
	grep -c '^FAIL' $(PART)/check_global_place_bad.log

$(PART)/equiv_global/report.json: $(PART)/place_global.v $(PART)/synth.v tools/equiv.sh tools/equiv.job
	EQUIV_SCAN=1 $(EQUIV_RUN) dtc_part $(PART)/place_global.v $(PART)/stages $(PART)/equiv_global $(PART_RTL) > $(PART)/equiv_global.log 2>&1 || { tail -5 $(PART)/equiv_global.log; exit 1; }

dtc_part-equiv_global: $(PART)/equiv_global/report.json
.PHONY: dtc_part-check_global_place dtc_part-check_global_place-fails dtc_part-equiv_global

# PARTITION VIEWS
# One session for each corner, from the routed partition and its extracted wires.
PART_VIEW_SOURCE ?= final

$(PART)/views/dtc_part_%.lib: $(PART)/$(PART_VIEW_SOURCE).odb flow/abstract.tcl $(PART_SDC)
	$(dtc_part_ENV) CORNER=$* ABSTRACT_SOURCE=$(PART_VIEW_SOURCE) $(PNR_RUN) flow/abstract.tcl > $(PART)/abstract_$*.log 2>&1 || { tail -20 $(PART)/abstract_$*.log; exit 1; }

$(PART)/views/dtc_part.lef: $(PART)/views/dtc_part_SS.lib

PART_VIEWS := $(PART)/views/dtc_part_SS.lib $(PART)/views/dtc_part_TT.lib $(PART)/views/dtc_part_FF.lib

dtc_part-views: $(PART_VIEWS)
.PHONY: dtc_part-views

# TOP
TOP := $(BUILD)/dtc_top
dtc_top_DIR := $(TOP)
TOP_SDC := constraints/dtc_top.sdc
TOP_RTL := $(shell tclsh scripts/rtl_files.tcl dtc_top $(QUEUE))
QUEUE_MACRO := fakeregfile_128x64
QUEUE_LEF := $(TOP)/macros/fakeregfile_128x64.lef
ifeq ($(QUEUE),rf64)
QUEUE_MACRO := fakeregfile_64x64
QUEUE_LEF := $(PLATFORM)/lef/fakeregfile_64x64.lef
endif
QUEUE_LIB := $(PLATFORM)/lib/NLDM/$(QUEUE_MACRO).lib
TOP_MACRO_LEFS := $(QUEUE_LEF) $(PART)/views/dtc_part.lef
TOP_SYNC_STAGES := u_core_reset_sync.first_stage* u_config_reset_sync.first_stage*
dtc_top_ENV = LEVEL=dtc_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TOP_LAYER=M7 PART_LIB=$(PART)/views/dtc_part_SS.lib \
    PART_LEF=$(PART)/views/dtc_part.lef SYNC_FIRST_STAGES="$(TOP_SYNC_STAGES)" ROUTER_SETTINGS_TCL=$(ROUTER_SETTINGS) \
    QUEUE_LEF=$(QUEUE_LEF) FLOORPLAN_SETTINGS_TCL=$(FLOORPLAN_SETTINGS) HOLD_SETTINGS_TCL=$(HOLD_SETTINGS)

# The tops on the strip with one queue macro keep their own logic off the west end of the top region (see
# flow/floorplan_top.tcl).
ifeq ($(OUTLINE)-$(QUEUE),strip-base)
dtc_top_ENV += TOP_WEST_BLOCKAGE_UM=20
endif

# The top is synthesized against its partition's slow view. The short outline lays out the strip's netlists, so
# its top is synthesized against the strip partition's view, which a make of the strip brings up to date.
TOP_SYNTH_PART_LIB := $(PART)/views/dtc_part_SS.lib
ifeq ($(OUTLINE),short)
TOP_SYNTH_PART_LIB := build/dtc_part/views/dtc_part_SS.lib

$(TOP_SYNTH_PART_LIB): FORCE
	$(MAKE) --no-print-directory OUTLINE=strip GRADE=g850 dtc_part-views
endif

$(TOP)/stamps/synth: FORCE $(TOP_SYNTH_PART_LIB)
	$(call content_stamp,$@,$(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_RTL) $(TOP_SYNTH_PART_LIB),$(SYNTH_RUN))

$(TOP)/synth.v: $(TOP)/stamps/synth
	BLOCK_LIBS=$(TOP_SYNTH_PART_LIB) BLACK_BOXES=dtc_part \
	    $(SYNTH_RUN) dtc_top $(TOP) $(TOP_SDC) $(TOP_RTL) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }

dtc_top-synth: $(TOP)/synth.v
.PHONY: dtc_top-synth

# The queues' view is a copy of the kit's whose M4 supply straps stop 0.096 um short of the pin edge, as on the
# smaller register files; the kit's stop 0.048 um short, and every wire into a pin beside one breaks M4 corner spacing.
# The register-file derivative reads the kit's 64x64 view as it stands, so it has no such rule.
ifeq ($(QUEUE),base)
$(QUEUE_LEF): $(PLATFORM)/lef/fakeregfile_128x64.lef flow/macro_lef.py
	@mkdir -p $(dir $@)
	python3 flow/macro_lef.py $< $@ 0.096
endif

# The register-file derivative's queues have an arrangement of their own, which the floorplan script sources.
TOP_FLOORPLAN_INPUTS := $(TOP_SDC) $(PART)/views/dtc_part.lef $(QUEUE_LEF) $(FLOORPLAN_SETTINGS)
ifeq ($(QUEUE),rf64)
TOP_FLOORPLAN_INPUTS += flow/floorplan_queues_rf64.tcl
endif
$(eval $(call layout_stage,dtc_top,floorplan,flow/floorplan_top.tcl,$(TOP)/synth.v,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,dtc_top,grid,flow/grid_top.tcl,$(TOP)/floorplan.odb,))
$(eval $(call layout_stage,dtc_top,scan_swap,flow/scan_swap.tcl,$(TOP)/grid.odb,))
$(eval $(call layout_stage,dtc_top,place_global,flow/place_global.tcl,$(TOP)/scan_swap.odb,$(TOP_SDC)))
$(eval $(call layout_stage,dtc_top,spares,flow/spares.tcl,$(TOP)/place_global.odb,))
$(eval $(call layout_stage,dtc_top,scan_stitch,flow/scan_stitch.tcl,$(TOP)/spares.odb,))
$(eval $(call layout_stage,dtc_top,place,flow/place_detail.tcl,$(TOP)/scan_stitch.odb,$(TOP_SDC)))
$(eval $(call layout_stage,dtc_top,cts,flow/cts.tcl,$(TOP)/place.odb,$(TOP_SDC) $(PART_VIEWS) $(ROUTER_SETTINGS) $(CTS_SCRIPTS)))
$(eval $(call layout_stage,dtc_top,route_global,flow/route_global.tcl,$(TOP)/cts.odb,$(TOP_SDC) $(PART_VIEWS) $(ROUTER_SETTINGS) $(HOLD_SCRIPTS)))
$(eval $(call layout_stage,dtc_top,route_detail,flow/route_detail.tcl,$(TOP)/route_global.odb,$(TOP_SDC) $(PART_VIEWS) $(ROUTER_SETTINGS)))
# In the 1,000 MHz grade, on the short outline and in the register-file derivative the trunk's pads are fitted again
# on the routed top before its last hold repair. The derivative's first top (run J1) had its top region padded 34 ps too late, because
# the global route priced the spine to u_part3 37 ps slower than the routed layout.
TOP_ROUTE_SOURCE := route_detail
ifneq ($(filter g1000,$(GRADE))$(filter rf64,$(QUEUE))$(filter short,$(OUTLINE)),)
TOP_ROUTE_SOURCE := clock_trim
dtc_top_ENV += ROUTE_SOURCE=clock_trim
ifeq ($(QUEUE),rf64)
dtc_top_ENV += TRIM_TOP_SHORT_PS=0
endif
$(eval $(call layout_stage,dtc_top,clock_trim,flow/clock_trim.tcl,$(TOP)/route_detail.odb,$(TOP_SDC) $(PART_VIEWS) $(ROUTER_SETTINGS) $(CLOCK_SCRIPTS)))
endif
$(eval $(call layout_stage,dtc_top,route,flow/route_hold.tcl,$(TOP)/$(TOP_ROUTE_SOURCE).odb,$(TOP_SDC) $(PART_VIEWS) $(ROUTER_SETTINGS) $(HOLD_SCRIPTS)))
$(eval $(call layout_stage,dtc_top,final,flow/finish.tcl,$(TOP)/route.odb,$(TOP_SDC) $(PART_VIEWS)))

$(TOP)/stamps/report: FORCE $(TOP)/place.odb
	$(call content_stamp,$@,flow/report_placed.tcl flow/common.tcl $(TOP)/place.odb $(TOP_SDC),$(PNR_RUN))

$(TOP)/reports/place_summary.txt: $(TOP)/stamps/report
	$(dtc_top_ENV) $(PNR_RUN) flow/report_placed.tcl > $(TOP)/report.log 2>&1 || { tail -20 $(TOP)/report.log; exit 1; }

dtc_top-report: $(TOP)/reports/place_summary.txt
	@cat $<
.PHONY: dtc_top-report

$(TOP)/place.png: $(TOP)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_DEF=$(TOP)/place.def IMAGE_FILE=$@ \
	    IMAGE_RESOLUTION=0.25 $(OPENROAD) -exit -no_init flow/image.tcl > $(TOP)/image.log 2>&1

dtc_top-image: $(TOP)/place.png
.PHONY: dtc_top-image

$(TOP)/final.png: $(TOP)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_MACRO_LEFS)" IMAGE_DEF=$(TOP)/final.def IMAGE_FILE=$@ \
	    IMAGE_RESOLUTION=0.25 IMAGE_SIGNALS=1 $(OPENROAD) -exit -no_init flow/image.tcl > $(TOP)/image_final.log 2>&1

dtc_top: dtc_top-report dtc_top-image

# Worst setup slack of u_part3's push, pop and return paths on the routed top.
dtc_top-transport: $(TOP)/final.odb flow/report_transport.tcl
	$(dtc_top_ENV) $(PNR_RUN) flow/report_transport.tcl > $(TOP)/transport.log 2>&1 || { tail -20 $(TOP)/transport.log; exit 1; }
	@cat $(TOP)/reports/final_transport.txt
.PHONY: dtc_top-transport

# Worst setup slack through the output queues' register files on the routed top.
dtc_top-queue: $(TOP)/final.odb flow/report_queue.tcl
	$(dtc_top_ENV) $(PNR_RUN) flow/report_queue.tcl > $(TOP)/queue.log 2>&1 || { tail -20 $(TOP)/queue.log; exit 1; }
	@cat $(TOP)/reports/final_queue.txt
.PHONY: dtc_top-queue

# The partitions' cells come from the partition's own GDS.
$(TOP)/final.gds: $(TOP)/final.odb $(PART)/final.gds flow/gds.py
	GDS_DEF=$(TOP)/final.def GDS_OUT=$@ GDS_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" GDS_CELLS="$(CELL_GDS) $(PART)/final.gds" \
	    $(GDS_RUN) > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

dtc_top-gds: $(TOP)/final.gds
.PHONY: dtc_top-gds

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PART)/place.odb
	LEVEL=dtc_part TOP_LAYER=M6 CHECK_DEF=$(PART)/place.def MACRO_LEFS="$(PART_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/place.odb
	LEVEL=dtc_top TOP_LAYER=M7 CHECK_DEF=$(TOP)/place.def MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    SYNC_FIRST_STAGES="$(TOP_SYNC_STAGES)" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must refuse a placed partition with one FIFO turned away from its channel and one lane pin on the east edge.
check-floorplan-fails: $(PART)/place.odb
	BAD_DEF_IN=$(PART)/place.def BAD_DEF_OUT=$(PART)/bad_floorplan.def MACRO_LEFS="$(PART_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl > $(PART)/bad_floorplan.log 2>&1
	! LEVEL=dtc_part TOP_LAYER=M6 CHECK_DEF=$(PART)/bad_floorplan.def MACRO_LEFS="$(PART_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The outline checks of the short outline and of the register-file derivative must refuse a top whose die is
# stretched 10% north to south.
OUTLINE_RATIO_RANGE := $(if $(filter rf64,$(QUEUE)),3.3 to 3.8,1.9 to 2.1)

check-floorplan-top-fails: $(TOP)/place.odb
	python3 tests/cases/bad_outline.py $(TOP)/place.def $(TOP)/bad_outline.def 1.1
	! OUTLINE=$(OUTLINE) LEVEL=dtc_top TOP_LAYER=M7 CHECK_DEF=$(TOP)/bad_outline.def MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    SYNC_FIRST_STAGES="$(TOP_SYNC_STAGES)" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(TOP)/bad_outline.log 2>&1
	grep "^FAIL the die is .*:1, outside $(OUTLINE_RATIO_RANGE)" $(TOP)/bad_outline.log

# SIGN-OFF
signoff-early-part: $(PART)/place.odb
	signoff run signoff/dtc_part$(CONFIG_SUFFIX).toml --early $(PART)/place.def --out $(BUILD)/signoff_early_part
.PHONY: signoff-early-part

# FULL SIGN-OFF
# Every level of a grade is built to GDS and signed off, the partition first, because the top's levels check reads
# the partition's run. The project's own checks then run on the routed levels. The strip's 850 MHz grade runs first
# and the register-file derivative after it, since the derivative's tops read the strip partitions' runs. Beside
# them run the 1,000 MHz grade and then the short outline, whose top reads the strip partition's views, built by
# then; their log goes to build/signoff_logs. Every step runs, and the target fails if any of them fails.
SIGNOFF_PROJECT_CHECKS ?= own-checks
SIGNOFF_FLAGS ?=

signoff-part: $(PART)/final.gds $(PART_VIEWS)
	signoff run signoff/dtc_part$(CONFIG_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(PART_SIGNOFF)/dtc_part

signoff-top: $(TOP)/final.gds
	signoff run signoff/dtc_top$(CONFIG_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dtc_top

# The register-file derivative has no partition of its own: its top reads the strip partition's run.
signoff-grade:
	@status=0; \
	$(if $(filter rf64,$(QUEUE)),,$(MAKE) signoff-part || status=1;) \
	$(MAKE) signoff-top || status=1; \
	for check in $(SIGNOFF_PROJECT_CHECKS); do $(MAKE) -k CHECK_STAGE=final $$check || status=1; done; \
	exit $$status

SIGNOFF_SIDE_LOG := build/signoff_logs/g1000_short.log

signoff:
	@mkdir -p $(dir $(SIGNOFF_SIDE_LOG))
	@status=0; \
	( side=0; \
	  $(MAKE) GRADE=g1000 signoff-grade || side=1; \
	  $(MAKE) GRADE=g850 OUTLINE=short signoff-grade || side=1; \
	  exit $$side ) > $(SIGNOFF_SIDE_LOG) 2>&1 & side_job=$$!; \
	$(MAKE) GRADE=g850 signoff-grade || status=1; \
	$(MAKE) GRADE=g850 QUEUE=rf64 signoff-grade || status=1; \
	wait $$side_job || status=1; \
	echo "verdicts of the 1,000 MHz grade and the short outline ($(SIGNOFF_SIDE_LOG)):"; \
	grep -E "^SIGNOFF |\*\*\* \[" $(SIGNOFF_SIDE_LOG) || true; \
	exit $$status
.PHONY: signoff signoff-grade signoff-part signoff-top

# OWN CHECKS
include scripts/checks.mk
include eco/eco.mk
include eco/limit80.mk
include eco/eco_layout.mk
include eco/limit80_layout.mk
include scripts/handoff.mk
include scripts/queue_ram.mk
include scripts/queue_ram_equiv.mk
