# HAND-OFF VIEWS
# The views of each revision land in build/handoff/<revision>/<level>. Both levels are taken as they stand from
# their layout folders and from their sign-off runs, so a hand-off never starts a flow stage or a sign-off run.
# Both grades, the short outline and the register-file derivative are handed off, the limit-80 revision at 850 MHz
# on the strip only. The derivative's partitions are the strip's.
HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS ?= base truncation limit80
ifneq ($(GRADE)-$(OUTLINE)-$(QUEUE),g850-strip-base)
HANDOFF_REVISIONS := base truncation
endif
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# REVISIONS
# A revision can be pointed at other folders on the command line, for example
# make handoff-truncation truncation_dtc_part_DIR=build/dtc_part truncation_dtc_part_SIGNOFF=build/signoff/dtc_part
base_dtc_part_DIR ?= $(PART)
base_dtc_top_DIR ?= $(TOP)
base_dtc_part_SIGNOFF ?= $(PART_SIGNOFF)/dtc_part
base_dtc_top_SIGNOFF ?= $(BUILD)/signoff/dtc_top
truncation_dtc_part_DIR ?= $(PART_BUILD)/dtc_part_eco
truncation_dtc_top_DIR ?= $(BUILD)/dtc_top_eco
truncation_dtc_part_SIGNOFF ?= $(PART_SIGNOFF)/dtc_part_eco
truncation_dtc_top_SIGNOFF ?= $(BUILD)/signoff/dtc_top_eco
limit80_dtc_part_DIR ?= $(BUILD)/dtc_part_limit80
limit80_dtc_top_DIR ?= $(BUILD)/dtc_top_limit80
limit80_dtc_part_SIGNOFF ?= $(BUILD)/signoff/dtc_part_limit80
limit80_dtc_top_SIGNOFF ?= $(BUILD)/signoff/dtc_top_limit80

.PHONY: handoff handoff-grade handoff-level check-handoff check-handoff-fails handoff-pins $(HANDOFF_REVISIONS:%=handoff-%)

handoff:
	$(MAKE) --no-print-directory GRADE=g850 handoff-grade
	$(MAKE) --no-print-directory GRADE=g1000 handoff-grade
	$(MAKE) --no-print-directory GRADE=g850 OUTLINE=short handoff-grade
	$(MAKE) --no-print-directory GRADE=g850 QUEUE=rf64 handoff-grade

handoff-grade: $(HANDOFF_REVISIONS:%=handoff-%)

$(HANDOFF_REVISIONS:%=handoff-%): handoff-%:
	$(MAKE) --no-print-directory handoff-level HANDOFF_REVISION=$* HANDOFF_LEVEL=dtc_part
	$(MAKE) --no-print-directory handoff-level HANDOFF_REVISION=$* HANDOFF_LEVEL=dtc_top
	$(MAKE) --no-print-directory check-handoff HANDOFF_REVISION=$*

# ONE LEVEL OF ONE REVISION
HANDOFF_REVISION ?= base
HANDOFF_LEVEL ?= dtc_top
HANDOFF_SOURCE := $($(HANDOFF_REVISION)_$(HANDOFF_LEVEL)_DIR)
HANDOFF_SIGNOFF := $($(HANDOFF_REVISION)_$(HANDOFF_LEVEL)_SIGNOFF)
HANDOFF_PART_VIEWS := $($(HANDOFF_REVISION)_dtc_part_DIR)/views
HANDOFF_OUT := $(HANDOFF)/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_WORK := $(HANDOFF)/logs/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_SIGNOFF)/parasitics/%.spef)

handoff_dtc_part_LEFS = $(PART_MACRO_LEFS)
handoff_dtc_top_LEFS = $(QUEUE_LEF) $(HANDOFF_PART_VIEWS)/dtc_part.lef
handoff_dtc_part_LIBS = $(PLATFORM)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
handoff_dtc_top_LIBS = $(QUEUE_LIB)
handoff_dtc_part_SDC = $(PART_SDC)
handoff_dtc_top_SDC = $(TOP_SDC)

# The partition's LEF and Liberty are those that its flow wrote and that the top was laid out and signed off with.
# The top's are written here from its routed layout, with the partitions as Liberty cells.
handoff_dtc_part_INPUTS = $(HANDOFF_PART_VIEWS)/dtc_part.lef $(HANDOFF_CORNERS:%=$(HANDOFF_PART_VIEWS)/dtc_part_%.lib)
handoff_dtc_top_INPUTS = $(handoff_dtc_top_LEFS) $(HANDOFF_CORNERS:%=$(HANDOFF_PART_VIEWS)/dtc_part_%.lib)
HANDOFF_LAYOUT = $(HANDOFF_SOURCE)/final.def $(HANDOFF_SOURCE)/final.gds
HANDOFF_INPUTS = $(HANDOFF_LAYOUT) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SPEFS) $(handoff_$(HANDOFF_LEVEL)_INPUTS) \
    $(handoff_$(HANDOFF_LEVEL)_SDC)

HANDOFF_ENV = LEVEL=$(HANDOFF_LEVEL) HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) \
    HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def HANDOFF_LEFS="$(handoff_$(HANDOFF_LEVEL)_LEFS)" \
    HANDOFF_LIBS="$(handoff_$(HANDOFF_LEVEL)_LIBS)" HANDOFF_SPEF_DIR=$(HANDOFF_SIGNOFF)/parasitics \
    SDC_FILE=$(handoff_$(HANDOFF_LEVEL)_SDC) $(if $(filter dtc_top,$(HANDOFF_LEVEL)),HANDOFF_PART_VIEWS=$(HANDOFF_PART_VIEWS))
HANDOFF_RUN = $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_views.tcl

HANDOFF_FILES := $(HANDOFF_LEVEL).gds $(HANDOFF_LEVEL).lef $(HANDOFF_CORNERS:%=$(HANDOFF_LEVEL)_%.lib) \
    $(HANDOFF_LEVEL).v $(HANDOFF_LEVEL).pg.v $(HANDOFF_CORNERS:%=$(HANDOFF_LEVEL)_%.spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_LEVEL)_$(mode)_%.sdc))

handoff-level: $(HANDOFF_FILES:%=$(HANDOFF_OUT)/%)

# A missing or empty input stops the hand-off, and so does a layout other than the one that the sign-off run judged,
# whose parasitics the views carry. The stamp changes only when an input's content or place changes.
$(HANDOFF_WORK)/inputs: FORCE $(filter $(QUEUE_LEF),$(HANDOFF_INPUTS))
	@for input in $(HANDOFF_INPUTS); do \
	    test -s $$input || { echo "handoff: $(HANDOFF_REVISION) $(HANDOFF_LEVEL): $$input is missing or empty"; exit 1; }; \
	done
	@python3 scripts/signed_layout.py $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_LAYOUT)
	$(call content_stamp,$@,$(HANDOFF_INPUTS),$(HANDOFF_REVISION) $(HANDOFF_LEVEL))

# COPIES
$(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds: $(HANDOFF_WORK)/inputs
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SOURCE)/final.gds $@

$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_%.spef: $(HANDOFF_WORK)/inputs
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

ifeq ($(HANDOFF_LEVEL),dtc_part)
$(HANDOFF_OUT)/dtc_part.lef: $(HANDOFF_WORK)/inputs
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PART_VIEWS)/dtc_part.lef $@

$(HANDOFF_OUT)/dtc_part_%.lib: $(HANDOFF_WORK)/inputs
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PART_VIEWS)/dtc_part_$*.lib $@
endif

# VIEWS WRITTEN FROM THE LAYOUT
# Each corner's timing model comes from a session of its own, and the abstract from the slow corner's.
ifeq ($(HANDOFF_LEVEL),dtc_top)
handoff_liberty = HANDOFF_VIEW=liberty CORNER=$(1) $(HANDOFF_RUN) > $(HANDOFF_WORK)/liberty_$(1).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/liberty_$(1).log; exit 1; }; \
    grep '^handoff:' $(HANDOFF_WORK)/liberty_$(1).log

$(HANDOFF_OUT)/dtc_top_SS.lib $(HANDOFF_OUT)/dtc_top.lef &: $(HANDOFF_WORK)/inputs flow/handoff_views.tcl
	$(call handoff_liberty,SS)

$(HANDOFF_OUT)/dtc_top_%.lib: $(HANDOFF_WORK)/inputs flow/handoff_views.tcl
	$(call handoff_liberty,$*)
endif

$(HANDOFF_OUT)/$(HANDOFF_LEVEL).v $(HANDOFF_OUT)/$(HANDOFF_LEVEL).pg.v &: $(HANDOFF_WORK)/inputs flow/handoff_views.tcl
	HANDOFF_VIEW=netlist $(HANDOFF_RUN) > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# The constraints of each mode are resolved at each corner, because the port budgets refer to the register nearest
# the mean clock arrival of that corner. OpenROAD writes them, since it picks that register as sign-off does
# (tools/README.rst).
$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_%.sdc: $(HANDOFF_WORK)/inputs flow/handoff_views.tcl
	HANDOFF_VIEW=constraints MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_ENV) \
	    $(OPENROAD) -exit -no_init flow/handoff_views.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# CHECK
# Every view of both levels of one revision must be there and not empty, each Liberty must hold the level's cell,
# and the pins of the LEF and of every Liberty must match the ports of the netlist.
HANDOFF_CHECK = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" $(OPENROAD) -exit -no_init \
    scripts/check_handoff.tcl

check-handoff:
	@mkdir -p $(HANDOFF)/logs
	@status=0; \
	for level in dtc_part dtc_top; do \
	    LEVEL=$$level HANDOFF_DIR=$(HANDOFF)/$(HANDOFF_REVISION)/$$level $(HANDOFF_CHECK) \
	        > $(HANDOFF)/logs/check_$(HANDOFF_REVISION)_$$level.log 2>&1 || status=1; \
	    grep '^HANDOFF' $(HANDOFF)/logs/check_$(HANDOFF_REVISION)_$$level.log \
	        || { echo "HANDOFF FAIL: $$level: the check gave no result"; status=1; }; \
	done; \
	exit $$status

# The bad views are a copy of the base partition's with an empty FF Liberty, a LEF pin and a TT Liberty pin renamed.
# The bad sign-off report gives the top's DEF another digest.
HANDOFF_FAILS := $(HANDOFF)/logs/fails

check-handoff-fails:
	python3 tests/cases/bad_handoff.py $(HANDOFF)/base/dtc_part $(HANDOFF_FAILS)/dtc_part \
	    $(base_dtc_top_SIGNOFF)/report.json $(HANDOFF_FAILS)/report.json $(base_dtc_top_DIR)/final.def
	! python3 scripts/signed_layout.py $(HANDOFF_FAILS)/report.json $(base_dtc_top_DIR)/final.def \
	    > $(HANDOFF_FAILS)/signed_layout.log 2>&1
	grep '^signed layout: $(base_dtc_top_DIR)/final.def is not the file that' $(HANDOFF_FAILS)/signed_layout.log
	! LEVEL=dtc_part HANDOFF_DIR=$(HANDOFF_FAILS)/dtc_part $(HANDOFF_CHECK) > $(HANDOFF_FAILS)/check.log 2>&1
	grep '^HANDOFF FAIL: dtc_part: dtc_part_FF.lib is empty' $(HANDOFF_FAILS)/check.log
	grep '^HANDOFF FAIL: dtc_part: port scan_en of the netlist has no pin in dtc_part.lef' $(HANDOFF_FAILS)/check.log
	grep '^HANDOFF FAIL: dtc_part: pin reg_write of dtc_part_TT.lib is no port of the netlist' $(HANDOFF_FAILS)/check.log

# PINS AND SIZE
# Outline, pin groups with their edges, layers and spans, and the supply pins, read from the views of one revision.
handoff-pins:
	@mkdir -p $(HANDOFF)/logs
	@for level in dtc_part dtc_top; do \
	    table=$(HANDOFF)/logs/pins_$(HANDOFF_REVISION)_$$level.txt; \
	    rm -f $$table; \
	    LEVEL=$$level PINS_LEF=$(HANDOFF)/$(HANDOFF_REVISION)/$$level/$$level.lef PINS_TABLE=$$table \
	        $(OPENROAD) -exit -no_init scripts/handoff_pins.tcl > $(HANDOFF)/logs/pins_$$level.log 2>&1 \
	        || { grep '^PINS FAIL' $(HANDOFF)/logs/pins_$$level.log || tail -5 $(HANDOFF)/logs/pins_$$level.log; exit 1; }; \
	    cat $$table; \
	    echo; \
	done
