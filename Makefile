include tools/tools.mk

BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.PHONY: all FORCE dtc_part dtc_top check-floorplan check-floorplan-fails

all: dtc_part

# CONTENT STAMPS
# A stage runs again when the sha256 of its inputs' contents or of its command changes, whatever the files' dates.
# The stamp file is rewritten only when the sum differs, so make sees it as new only then.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A layout stage: level, stage name, script, checkpoint it starts from, other inputs.
define layout_stage
$(BUILD)/$(1)/stamps/$(2): FORCE $(4) $(5)
	$$(call content_stamp,$$@,$(3) flow/common.tcl $(4) $(5),$$(PNR_RUN) $$($(1)_ENV))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	$$($(1)_ENV) $$(PNR_RUN) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# PARTITION
PART := $(BUILD)/dtc_part
PART_SDC := constraints/dtc_part.sdc
PART_RTL := $(shell tclsh scripts/rtl_files.tcl dtc_part)
PART_MACRO_LEFS := $(PLATFORM)/lef/fakeregfile_32x46.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
dtc_part_ENV = LEVEL=dtc_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) TOP_LAYER=M6

$(PART)/stamps/synth: FORCE
	$(call content_stamp,$@,$(SYNTH_SCRIPT) $(PART_SDC) $(PART_RTL),$(SYNTH_RUN))

$(PART)/synth.v: $(PART)/stamps/synth
	$(SYNTH_RUN) dtc_part $(PART) $(PART_SDC) $(PART_RTL) > $(PART)/synth.log 2>&1 || { tail -20 $(PART)/synth.log; exit 1; }

dtc_part-synth: $(PART)/synth.v
.PHONY: dtc_part-synth

$(eval $(call layout_stage,dtc_part,floorplan,flow/floorplan_part.tcl,$(PART)/synth.v,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part,grid,flow/grid_part.tcl,$(PART)/floorplan.odb,))
$(eval $(call layout_stage,dtc_part,scan_swap,flow/scan_swap.tcl,$(PART)/grid.odb,))
$(eval $(call layout_stage,dtc_part,place_global,flow/place_global.tcl,$(PART)/scan_swap.odb,$(PART_SDC)))
$(eval $(call layout_stage,dtc_part,scan_stitch,flow/scan_stitch.tcl,$(PART)/place_global.odb,))
$(eval $(call layout_stage,dtc_part,place,flow/place_detail.tcl,$(PART)/scan_stitch.odb,$(PART_SDC)))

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

dtc_part: dtc_part-report dtc_part-image

$(PART)/equiv/report.json: $(PART)/synth.v tools/equiv.sh tools/equiv.job
	$(EQUIV_RUN) dtc_part $(PART)/synth.v $(PART)/stages $(PART)/equiv $(PART_RTL) > $(PART)/equiv.log 2>&1 || { tail -5 $(PART)/equiv.log; exit 1; }

dtc_part-equiv: $(PART)/equiv/report.json
.PHONY: dtc_part-equiv

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PART)/place.odb
	LEVEL=dtc_part TOP_LAYER=M6 CHECK_DEF=$(PART)/place.def MACRO_LEFS="$(PART_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must refuse a placed partition with one FIFO turned away from its channel and one lane pin on the east edge.
check-floorplan-fails: $(PART)/place.odb
	BAD_DEF_IN=$(PART)/place.def BAD_DEF_OUT=$(PART)/bad_floorplan.def MACRO_LEFS="$(PART_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl > $(PART)/bad_floorplan.log 2>&1
	! LEVEL=dtc_part TOP_LAYER=M6 CHECK_DEF=$(PART)/bad_floorplan.def MACRO_LEFS="$(PART_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# SIGN-OFF
signoff-early-part: $(PART)/place.odb
	signoff run signoff/dtc_part.toml --early $(PART)/place.def --out $(BUILD)/signoff_early_part
.PHONY: signoff-early-part
