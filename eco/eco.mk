# TRUNCATION REVISION
# The frozen RTL, models and benches are copied to $(ECO_SRC) and the revision's patches are applied there, so that
# the base sources stay as they are.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FOLDERS := rtl macros model tb
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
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
	signoff run signoff/dtc_part_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function_part_eco || status=1; \
	signoff run signoff/dtc_top_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function_top_eco || status=1; \
	exit $$status
.PHONY: eco-function

# The benches of both levels alone, as CI runs them.
eco-bench: eco-src
	@status=0; \
	signoff run signoff/dtc_part_eco.toml --only lock,design,bench --out $(BUILD)/bench_part_eco || status=1; \
	signoff run signoff/dtc_top_eco.toml --only lock,design,bench --out $(BUILD)/bench_top_eco || status=1; \
	exit $$status
.PHONY: eco-bench
