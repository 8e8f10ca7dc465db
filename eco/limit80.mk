# LIMIT-80 REVISION
# The truncation revision's patched sources are copied to $(LIMIT80_SRC) and the limit-80 patches are applied there,
# so that the base and the truncation revision stay as they are.
LIMIT80 := $(BUILD)/limit80
LIMIT80_SRC := $(LIMIT80)/src
LIMIT80_PATCHES := eco/limit80/rtl.patch eco/limit80/model.patch eco/limit80/tb.patch
LIMIT80_EDIT := $(LIMIT80)/edit

.PHONY: limit80-src limit80-edit limit80-refresh

$(LIMIT80)/stamps/src: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES) $(LIMIT80_PATCHES),$(ECO_PATCH_RUN) $(ECO_PATCHES) $(LIMIT80_PATCHES))

$(LIMIT80_SRC)/applied: $(LIMIT80)/stamps/src
	rm -rf $(LIMIT80_SRC)
	mkdir -p $(LIMIT80_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_FOLDERS)) $(LIMIT80_SRC)/
	for patch_file in $(LIMIT80_PATCHES); do \
	    $(ECO_PATCH_RUN) -d $(LIMIT80_SRC) < $$patch_file > $(LIMIT80)/patch.log 2>&1 || { cat $(LIMIT80)/patch.log; exit 1; }; \
	done
	@find $(LIMIT80_SRC) -name '*.rej' | grep . && exit 1 || true
	touch $@

limit80-src: $(LIMIT80_SRC)/applied

# The edited copy is diffed against the truncation sources, so eco-src must be current for the refresh.
limit80-edit: $(LIMIT80_SRC)/applied
	@if [ -e $(LIMIT80_EDIT) ]; then echo "$(LIMIT80_EDIT) exists, refresh or remove it first"; exit 1; fi
	cp -r $(LIMIT80_SRC) $(LIMIT80_EDIT)
	rm -f $(LIMIT80_EDIT)/applied

limit80-refresh: $(ECO_SRC)/applied
	bash eco/refresh.sh $(LIMIT80_EDIT) $(ECO_SRC) eco/limit80

# FUNCTION CHECKS OF THE REVISION
# As for the truncation revision, on the limit-80 sources. Both levels run, and the target fails if either fails.
limit80-function: limit80-src
	@status=0; \
	signoff run signoff/dtc_part_limit80.toml $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(BUILD)/function_part_limit80 || status=1; \
	signoff run signoff/dtc_top_limit80.toml $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants --out $(BUILD)/function_top_limit80 || status=1; \
	exit $$status
.PHONY: limit80-function

# The benches of both levels alone, as CI runs them.
limit80-bench: limit80-src
	@status=0; \
	signoff run signoff/dtc_part_limit80.toml $(SIGNOFF_FLAGS) --only lock,design,bench --out $(BUILD)/bench_part_limit80 || status=1; \
	signoff run signoff/dtc_top_limit80.toml $(SIGNOFF_FLAGS) --only lock,design,bench --out $(BUILD)/bench_top_limit80 || status=1; \
	exit $$status
.PHONY: limit80-bench

# GRANT TRACE OF THE REVISION
# The revision's partition bench on the patched RTL (rtl) and on netlists of the patched partition, with every
# cycle's trace_grant compared with the patched model.
LIMIT80_GRANT_NETLISTS ?= rtl $(BUILD)/dtc_part_limit80/synth.v
LIMIT80_GRANT_TESTS ?= $(ECO_GRANT_TESTS)
LIMIT80_GRANT_SOURCES = $(LIMIT80_SRC)/model/dtc_model_pkg.sv $(LIMIT80_SRC)/tb/dtc_traffic_pkg.sv \
    $(LIMIT80_SRC)/macros/fakeregfile_32x46.v $(LIMIT80_SRC)/macros/fakeregfile_64x64.v
LIMIT80_PART_RTL = $(addprefix $(LIMIT80_SRC)/,$(PART_RTL))
limit80_grant_files = $(if $(filter rtl,$(1)),$(LIMIT80_PART_RTL),$(1))

limit80-grant-trace: limit80-src
	@status=0; \
	$(foreach netlist,$(LIMIT80_GRANT_NETLISTS), \
	    for test in $(LIMIT80_GRANT_TESTS); do \
	        work=$(LIMIT80)/grant_trace/$(notdir $(basename $(netlist)))/$$test; \
	        mkdir -p $$work; \
	        $(GRANT_TRACE) --work $$work $(LIMIT80_GRANT_SOURCES) $(call limit80_grant_files,$(netlist)) \
	            $(LIMIT80_SRC)/tb/dtc_part_tb.sv +test=$$test > $$work.log 2>&1 \
	            && echo "grant trace: $(netlist), test $$test: pass" \
	            || { echo "grant trace: $(netlist), test $$test: FAIL, see $$work.log"; status=1; }; \
	    done;) \
	exit $$status

# The truncation RTL sends stubs 81 to 96 of a crossing, so the revision's truncate run must build, run and report a
# trace_grant mismatch on it.
limit80-grant-trace-fails: limit80-src
	! $(GRANT_TRACE) --work $(LIMIT80)/grant_trace/fails $(LIMIT80_GRANT_SOURCES) $(ECO_PART_RTL) \
	    $(LIMIT80_SRC)/tb/dtc_part_tb.sv +test=truncate
	grep -q 'trace_grant' $(LIMIT80)/grant_trace/fails/dtc_part_tb.log
.PHONY: limit80-grant-trace limit80-grant-trace-fails
