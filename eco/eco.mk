# TRUNCATION REVISION
# The frozen RTL, models and benches are copied to $(ECO_SRC) and the revision's patches are applied there, so that
# the base sources stay as they are.
ECO := $(PART_BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FOLDERS := rtl macros model tb
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_INPUTS := $(shell find $(ECO_FOLDERS) -type f | sort)
ECO_EDIT := $(ECO)/edit
ECO_PATCH_RUN := patch --batch --forward --no-backup-if-mismatch -p1

.PHONY: eco-src eco-edit eco-refresh

$(ECO)/stamps/src: FORCE
	$(call content_stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES),$(ECO_PATCH_RUN) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    $(ECO_PATCH_RUN) -d $(ECO_SRC) < $$patch_file > $(ECO)/patch.log 2>&1 || { cat $(ECO)/patch.log; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.rej' | grep . && exit 1 || true
	touch $@

eco-src: $(ECO_SRC)/applied

# An edited copy to work on, from the base and the current patches; eco/refresh.sh turns it back into patches.
eco-edit: $(ECO_SRC)/applied
	@if [ -e $(ECO_EDIT) ]; then echo "$(ECO_EDIT) exists, refresh or remove it first"; exit 1; fi
	cp -r $(ECO_SRC) $(ECO_EDIT)
	rm -f $(ECO_EDIT)/applied

eco-refresh:
	bash eco/refresh.sh $(ECO_EDIT)

# FUNCTION CHECKS OF THE REVISION
# Specification, benches, coverage and mutants of both levels on the patched sources. Both levels run, and the target
# fails if either fails.
eco-function: eco-src
	@status=0; \
	signoff run signoff/dtc_part$(CONFIG_SUFFIX)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function_part_eco || status=1; \
	signoff run signoff/dtc_top$(CONFIG_SUFFIX)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function_top_eco || status=1; \
	exit $$status
.PHONY: eco-function

# The benches of both levels alone, as CI runs them.
eco-bench: eco-src
	@status=0; \
	signoff run signoff/dtc_part$(CONFIG_SUFFIX)_eco.toml --only lock,design,bench --out $(BUILD)/bench_part_eco || status=1; \
	signoff run signoff/dtc_top$(CONFIG_SUFFIX)_eco.toml --only lock,design,bench --out $(BUILD)/bench_top_eco || status=1; \
	exit $$status
.PHONY: eco-bench

# GRANT TRACE OF THE REVISION
# The revision's partition bench on a netlist of the patched partition, or on the patched RTL with
# ECO_GRANT_NETLISTS=rtl. Every cycle's trace_grant is compared with the patched model.
ECO_GRANT_NETLISTS ?= $(BUILD)/dtc_part_eco/synth.v
ECO_GRANT_TESTS ?= $(GRANT_TESTS) truncate truncate_full
ECO_GRANT_SOURCES = $(ECO_SRC)/model/dtc_model_pkg.sv $(ECO_SRC)/tb/dtc_traffic_pkg.sv $(ECO_SRC)/macros/fakeregfile_32x46.v \
    $(ECO_SRC)/macros/fakeregfile_64x64.v
ECO_PART_RTL = $(addprefix $(ECO_SRC)/,$(PART_RTL))
eco_grant_files = $(if $(filter rtl,$(1)),$(ECO_PART_RTL),$(1))

eco-grant-trace: eco-src
	@status=0; \
	$(foreach netlist,$(ECO_GRANT_NETLISTS), \
	    for test in $(ECO_GRANT_TESTS); do \
	        work=$(ECO)/grant_trace/$(notdir $(basename $(netlist)))/$$test; \
	        mkdir -p $$work; \
	        $(GRANT_TRACE) --work $$work $(ECO_GRANT_SOURCES) $(call eco_grant_files,$(netlist)) $(ECO_SRC)/tb/dtc_part_tb.sv \
	            +test=$$test > $$work.log 2>&1 \
	            && echo "grant trace: $(netlist), test $$test: pass" \
	            || { echo "grant trace: $(netlist), test $$test: FAIL, see $$work.log"; status=1; }; \
	    done;) \
	exit $$status

# The base partition netlist has no truncation, so the revision's truncate run must build, run and report a
# trace_grant mismatch on it.
eco-grant-trace-fails: eco-src $(PART)/synth.v
	! $(GRANT_TRACE) --work $(ECO)/grant_trace/fails $(ECO_GRANT_SOURCES) $(PART)/synth.v $(ECO_SRC)/tb/dtc_part_tb.sv \
	    +test=truncate
	grep -q 'trace_grant' $(ECO)/grant_trace/fails/dtc_part_tb.log
.PHONY: eco-grant-trace eco-grant-trace-fails
