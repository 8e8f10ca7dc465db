# OWN CHECKS
# Each check runs on both levels of one stage, CHECK_STAGE=place for the placed levels or CHECK_STAGE=final for the
# routed ones. A level's netlist, layout and parasitics can also be given one by one, for example
# make check-scan-flush CHECK_LEVELS=dtc_top dtc_top_NETLIST=other.v
CHECK_STAGE ?= place
CHECK_LEVELS ?= dtc_part dtc_top
CHECKS := $(BUILD)/checks
KIT_LIB_DIR := $(PLATFORM)/lib/NLDM

# Every check is listed with its -fails twin, which passes only when the check refuses its bad input.
OWN_CHECK_NAMES := scan-flush reset-known flat-timing figures clock-tree grant-trace scan-paths hold-cells
OWN_CHECKS := $(foreach name,$(OWN_CHECK_NAMES),check-$(name) check-$(name)-fails)
.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

# LEVEL INPUTS
dtc_part_MACRO_LEFS = $(PART_MACRO_LEFS)
dtc_top_MACRO_LEFS = $(TOP_MACRO_LEFS)
dtc_part_MACRO_LIBS = $(KIT_LIB_DIR)/fakeregfile_32x46.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
dtc_top_MACRO_LIBS = $(QUEUE_LIB) $(PART)/views/dtc_part_SS.lib
dtc_part_SDC = $(PART_SDC)
dtc_top_SDC = $(TOP_SDC)
dtc_part_CHAINS ?= $(PART)/scan_chains.txt
dtc_top_CHAINS ?= $(TOP)/scan_chains.txt
MACRO_MODELS := macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v
dtc_part_SIGNOFF_RUN := $(PART_SIGNOFF)/dtc_part
dtc_top_SIGNOFF_RUN := $(BUILD)/signoff/dtc_top

# The placed netlists are written from the databases, with parasitics estimated from the cell locations. The
# final ones are those that sign-off exported and extracted, at each corner.
ifeq ($(CHECK_STAGE),place)
dtc_part_NETLIST ?= $(CHECKS)/dtc_part/place.v
dtc_top_NETLIST ?= $(CHECKS)/dtc_top/place.v
dtc_part_DEF ?= $(PART)/place.def
dtc_top_DEF ?= $(TOP)/place.def
dtc_part_SPEF_SS ?= $(CHECKS)/dtc_part/place.spef
dtc_part_SPEF_FF ?= $(CHECKS)/dtc_part/place.spef
dtc_top_SPEF_SS ?= $(CHECKS)/dtc_top/place.spef
dtc_top_SPEF_FF ?= $(CHECKS)/dtc_top/place.spef
else
dtc_part_NETLIST ?= $(PART_SIGNOFF)/dtc_part/layout/final.v
dtc_top_NETLIST ?= $(BUILD)/signoff/dtc_top/layout/final.v
dtc_part_DEF ?= $(PART_SIGNOFF)/dtc_part/layout/final.def
dtc_top_DEF ?= $(BUILD)/signoff/dtc_top/layout/final.def
dtc_part_SPEF_SS ?= $(PART_SIGNOFF)/dtc_part/parasitics/SS.spef
dtc_part_SPEF_FF ?= $(PART_SIGNOFF)/dtc_part/parasitics/FF.spef
dtc_top_SPEF_SS ?= $(BUILD)/signoff/dtc_top/parasitics/SS.spef
dtc_top_SPEF_FF ?= $(BUILD)/signoff/dtc_top/parasitics/FF.spef
endif

$(CHECKS)/%/place.v $(CHECKS)/%/place.spef &: FORCE
	@mkdir -p $(CHECKS)/$*
	NETLIST_DB=$($*_DIR)/place.odb NETLIST_FILE=$(CHECKS)/$*/place.v SPEF_FILE=$(CHECKS)/$*/place.spef \
	    MACRO_LIBS="$($*_MACRO_LIBS)" $(CHECK_PNR_RUN) scripts/export_netlist.tcl > $(CHECKS)/$*/export_place.log 2>&1 \
	    || { tail -20 $(CHECKS)/$*/export_place.log; exit 1; }

# SCAN SHIFT
# Every chain is flushed in shift mode. At the top the partitions' netlist stands inside the top's.
SCAN_FLUSH = GATE_SIM_RUN="$(GATE_SIM_RUN)" python3 scripts/scan_flush.py --bench tb/scan_flush_tb.sv --macros $(MACRO_MODELS)
scan_flush_dtc_part = $(SCAN_FLUSH) --level dtc_part --chains $(dtc_part_CHAINS)
scan_flush_dtc_top = $(SCAN_FLUSH) --level dtc_top --chains $(dtc_top_CHAINS) --part-chains $(dtc_part_CHAINS) \
    --part-netlist $(dtc_part_NETLIST)

check-scan-flush: $(CHECK_LEVELS:%=check-scan-flush/%)

# Netlists that the checks write are made first. Those of the flow or of sign-off are taken as they stand, so that a
# check never starts a flow stage.
scan_flush_netlists_dtc_part := $(filter $(CHECKS)/%,$(dtc_part_NETLIST))
scan_flush_netlists_dtc_top := $(filter $(CHECKS)/%,$(dtc_part_NETLIST) $(dtc_top_NETLIST))

.SECONDEXPANSION:
check-scan-flush/%: FORCE $$(scan_flush_netlists_$$*)
	$(scan_flush_$*) --netlist $($*_NETLIST) --work $(CHECKS)/$*/scan_flush_$(CHECK_STAGE)

# The bad netlist has the scan inputs of two partition flops swapped, so two chains change their length or path.
check-scan-flush-fails: $(filter $(CHECKS)/%,$(dtc_part_NETLIST))
	python3 tests/cases/swap_scan_pins.py $(dtc_part_NETLIST) $(CHECKS)/dtc_part/swapped_scan.v
	! $(scan_flush_dtc_part) --netlist $(CHECKS)/dtc_part/swapped_scan.v --work $(CHECKS)/dtc_part/scan_flush_fails

# KNOWN CONTROL OUTPUTS
# A four-state run of the top, from the RTL and from the netlists, with both resets released before the first pulse.
RESET_KNOWN = GATE_SIM_RUN="$(GATE_SIM_RUN)" python3 scripts/simulate.py --top reset_known_tb --expect "RESET PASS"
BAD_RTL := $(CHECKS)/reset_known/bad_rtl

check-reset-known: check-reset-known/rtl check-reset-known/netlist

check-reset-known/rtl: FORCE
	$(RESET_KNOWN) --work $(CHECKS)/reset_known/rtl $(TOP_RTL) $(MACRO_MODELS) tb/reset_known_tb.sv

check-reset-known/netlist: FORCE $(filter $(CHECKS)/%,$(dtc_part_NETLIST) $(dtc_top_NETLIST))
	$(RESET_KNOWN) --work $(CHECKS)/reset_known/$(CHECK_STAGE) $(dtc_part_NETLIST) $(dtc_top_NETLIST) $(MACRO_MODELS) \
	    tb/reset_known_tb.sv

# The bad RTL is a copy in which the output lanes' valid register has lost its reset.
check-reset-known-fails:
	rm -rf $(BAD_RTL) && mkdir -p $(BAD_RTL) && cp -r rtl $(BAD_RTL)/
	patch -s -p1 -d $(BAD_RTL) < tests/cases/output_valid_no_reset.patch
	! $(RESET_KNOWN) --work $(CHECKS)/reset_known/bad $(addprefix $(BAD_RTL)/,$(TOP_RTL)) $(MACRO_MODELS) \
	    tb/reset_known_tb.sv

# AXI4-LITE READS
# The read bench of dtc_top (tests/dtc_axi_read_tb.sv), both runs on the RTL in the four-state simulator. Sign-off
# runs the same bench in Verilator in its coverage and mutant checks.
AXI_READ = GATE_SIM_RUN="$(GATE_SIM_RUN)" python3 scripts/simulate.py --top dtc_axi_read_tb --expect "BENCH PASS"
AXI_READ_TESTS := idle_address next_address
AXI_READ_WORK := $(CHECKS)/axi_read
AXI_READ_BAD_RTL := $(AXI_READ_WORK)/bad_rtl

check-axi-read: FORCE
	@mkdir -p $(AXI_READ_WORK)
	@status=0; \
	for test in $(AXI_READ_TESTS); do \
	    log=$(AXI_READ_WORK)/rtl_$$test.log; \
	    $(AXI_READ) --work $(AXI_READ_WORK)/rtl_$$test $(TOP_RTL) $(MACRO_MODELS) tests/dtc_axi_read_tb.sv +test=$$test \
	        > $$log 2>&1 \
	        && echo "axi read: test $$test: pass" \
	        || { echo "axi read: test $$test: FAIL, see $$log"; status=1; }; \
	done; \
	exit $$status

# The bad RTL is a copy in which the register file takes the read address at every cfg_clk edge but that of the
# address handshake. Each run must build, run and report a wrong answer.
check-axi-read-fails:
	rm -rf $(AXI_READ_BAD_RTL) && mkdir -p $(AXI_READ_BAD_RTL) && cp -r rtl $(AXI_READ_BAD_RTL)/
	patch -s -p1 -d $(AXI_READ_BAD_RTL) < tests/cases/read_address_off_handshake.patch
	@status=0; \
	for test in $(AXI_READ_TESTS); do \
	    log=$(AXI_READ_WORK)/bad_$$test.log; \
	    if $(AXI_READ) --work $(AXI_READ_WORK)/bad_$$test $(addprefix $(AXI_READ_BAD_RTL)/,$(TOP_RTL)) $(MACRO_MODELS) \
	        tests/dtc_axi_read_tb.sv +test=$$test > $$log 2>&1; then \
	        echo "axi read: test $$test passed on the bad RTL, see $$log"; status=1; \
	    elif grep -qE '^cycle [0-9]+: read of [0-9a-f]+ (answered|gave) ' $$log; then \
	        echo "axi read: test $$test refused the bad RTL: $$(grep -m1 -E '^cycle [0-9]+: read of ' $$log)"; \
	    else \
	        echo "axi read: test $$test failed on the bad RTL without a wrong answer, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# FLAT TIMING
# The top's netlist with the partition's linked into all four instances, each level's parasitics and the top's
# SDC, one session for each mode and corner. Placed levels have no clock tree, so their clocks stay ideal and the
# run is a dry run that prints its figures without judging them.
FLAT_CLOCKS = $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)
FLAT_JUDGE = $(if $(filter place,$(CHECK_STAGE)),0,1)
FLAT_ENV = FLAT_WORK=$(CHECKS)/flat_timing_$(CHECK_STAGE) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TOP_NETLIST=$(dtc_top_NETLIST) \
    FLAT_PART_NETLIST=$(dtc_part_NETLIST) FLAT_TOP_SPEF_SS=$(dtc_top_SPEF_SS) FLAT_TOP_SPEF_FF=$(dtc_top_SPEF_FF) \
    FLAT_PART_SPEF_SS=$(dtc_part_SPEF_SS) FLAT_PART_SPEF_FF=$(dtc_part_SPEF_FF)
FLAT_SDC ?= $(TOP_SDC)
FLAT_DRY_RUN := flat timing: dry run on the placed levels with estimated parasitics and ideal clocks, nothing is judged
FLAT_FAILS := $(CHECKS)/flat_timing_fails
FLAT_RUN = $(CHECK_PNR_RUN) scripts/flat_timing.tcl

# A session must end with both slack figures, or it did not run to the end.
check-flat-timing: $(filter $(CHECKS)/%,$(dtc_part_NETLIST) $(dtc_top_NETLIST))
	@mkdir -p $(CHECKS)/flat_timing_$(CHECK_STAGE)
	@$(if $(filter place,$(CHECK_STAGE)),echo "$(FLAT_DRY_RUN)")
	@status=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        log=$(CHECKS)/flat_timing_$(CHECK_STAGE)/$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner FLAT_SDC=$(FLAT_SDC) FLAT_JUDGE=$(FLAT_JUDGE) $(FLAT_ENV) $(FLAT_RUN) > $$log 2>&1 \
	            || status=1; \
	        grep -E "^(FLAT|FIGURE) " $$log; \
	        [ "$$(grep -cE "^FIGURE flat $${mode}_$${corner}_(setup|hold)_slack " $$log)" = 2 ] \
	            || { echo "FLAT FAIL: $$mode $$corner gave no slack, see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The bad inputs are a missing partition SPEF, the top's SDC with the clock period cut to 600 ps, the partition's
# SPEF without the nets that reach its ports, and the top's netlist with the net on u_part0/clk renamed. Each is
# judged as on the routed levels.
FLAT_FAILS_ENV = MODE=func CORNER=SS FLAT_JUDGE=1 $(FLAT_ENV) FLAT_WORK=$(FLAT_FAILS) FLAT_SDC=$(TOP_SDC)

check-flat-timing-fails: $(filter $(CHECKS)/%,$(dtc_part_NETLIST) $(dtc_top_NETLIST))
	@mkdir -p $(FLAT_FAILS)
	! $(FLAT_FAILS_ENV) FLAT_PART_SPEF_SS=$(FLAT_FAILS)/missing.spef $(FLAT_RUN) > $(FLAT_FAILS)/missing.log 2>&1
	grep "^FLAT FAIL: FLAT_PART_SPEF_SS .* is missing" $(FLAT_FAILS)/missing.log
	sed -f tests/cases/tight_period.sed $(TOP_SDC) > $(FLAT_FAILS)/tight_period.sdc
	! $(FLAT_FAILS_ENV) FLAT_SDC=$(FLAT_FAILS)/tight_period.sdc $(FLAT_RUN) > $(FLAT_FAILS)/tight_period.log 2>&1
	grep "^FLAT FAIL: func SS setup slack -" $(FLAT_FAILS)/tight_period.log
	python3 tests/cases/strip_port_nets.py $(dtc_part_SPEF_SS) $(FLAT_FAILS)/no_port_nets.spef
	! $(FLAT_FAILS_ENV) FLAT_PART_SPEF_SS=$(FLAT_FAILS)/no_port_nets.spef $(FLAT_RUN) > $(FLAT_FAILS)/no_port_nets.log 2>&1
	grep "^FLAT FAIL: func SS [0-9]* partition pins lack a level's part" $(FLAT_FAILS)/no_port_nets.log
	python3 tests/cases/rename_clock_net.py $(dtc_top_NETLIST) $(FLAT_FAILS)/renamed.v
	! $(FLAT_FAILS_ENV) FLAT_TOP_NETLIST=$(FLAT_FAILS)/renamed.v $(FLAT_RUN) > $(FLAT_FAILS)/renamed.log 2>&1
	grep "^FLAT FAIL: func SS reading $(dtc_top_SPEF_SS): " $(FLAT_FAILS)/renamed.log

# FIGURES
# Utilization of the partition, channels between the partitions at the top, and the SLVT share at each level.
UTILIZATION_PCT := 52
UTILIZATION_TOLERANCE_PCT := 4
CHANNEL_LIMIT_UM := 12
SLVT_LIMIT_PCT := 35
FIGURES_ENV = SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) UTILIZATION_PCT=$(UTILIZATION_PCT) \
    UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM)

check-figures: $(CHECK_LEVELS:%=check-figures/%)

# The partition's utilization is judged on its placed database, before the tree and the repairs add their cells.
check-figures/%: FORCE
	LEVEL=$* FIGURE_DEF=$($*_DEF) MACRO_LEFS="$($*_MACRO_LEFS)" JUDGE_UTILIZATION=0 $(FIGURES_ENV) \
	    $(OPENROAD) -exit -no_init scripts/check_figures.tcl
	$(if $(filter dtc_part,$*),LEVEL=$* FIGURE_DEF=$($*_DIR)/place.def MACRO_LEFS="$($*_MACRO_LEFS)" \
	    JUDGE_UTILIZATION=1 $(FIGURES_ENV) $(OPENROAD) -exit -no_init scripts/check_figures.tcl)

# Threshold shares of both levels at each stage of the flow, from the stages' own layouts.
VT_STAGES := place cts route_global final
VT_SHARES := $(foreach level,dtc_part dtc_top,$(VT_STAGES:%=vt-shares/$(level)/%))
vt_level = $(firstword $(subst /, ,$(1)))
vt_stage = $(lastword $(subst /, ,$(1)))

vt-shares: $(VT_SHARES)
.PHONY: vt-shares $(VT_SHARES)

$(VT_SHARES): vt-shares/%: FORCE
	@mkdir -p $(CHECKS)/$(call vt_level,$*)
	@LEVEL=$(call vt_level,$*) FIGURE_DEF=$($(call vt_level,$*)_DIR)/$(call vt_stage,$*).def MACRO_LEFS="$($(call vt_level,$*)_MACRO_LEFS)" JUDGE_UTILIZATION=0 \
	    $(FIGURES_ENV) $(OPENROAD) -exit -no_init scripts/check_figures.tcl > $(CHECKS)/$*_vt.log 2>&1 \
	    || { tail -5 $(CHECKS)/$*_vt.log; exit 1; }
	@grep -E "^FIGURE [a-z_]+ (slvt|lvt)_share " $(CHECKS)/$*_vt.log | sed 's/^FIGURE /$(call vt_stage,$*): /' | grep . \
	    || { echo "vt shares: no figure in $(CHECKS)/$*_vt.log"; exit 1; }

# The bad layout is the top with every cell on its SLVT twin and u_part0 moved 5 um north.
check-figures-fails:
	@mkdir -p $(CHECKS)/dtc_top
	python3 tests/cases/bad_figures.py $(dtc_top_DEF) $(CHECKS)/dtc_top/bad_figures.def
	! LEVEL=dtc_top FIGURE_DEF=$(CHECKS)/dtc_top/bad_figures.def MACRO_LEFS="$(dtc_top_MACRO_LEFS)" JUDGE_UTILIZATION=1 $(FIGURES_ENV) \
	    $(OPENROAD) -exit -no_init scripts/check_figures.tcl

# HOLD-REPAIR CELLS
# The cells that each stage's hold repair put into a routed level, by the endpoints they serve, with their area and
# their share of the standard-cell power that sign-off read on the workload. The limits are half of release 1.1's
# count and its standard-cell power (runs/hold_recovery.rst, run N1). The 1,000 MHz grade is held to the same count;
# its power has no release of its own to be held to, so it is reported only.
CELL_LEFS_ALL := $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
dtc_part_HOLD_LIMITS := --max-cells 1536 --max-power-mw 4.554
dtc_top_HOLD_LIMITS := --max-cells 1978 --max-power-mw 6.640
ifeq ($(GRADE),g1000)
dtc_part_HOLD_LIMITS := --max-cells 1536
dtc_top_HOLD_LIMITS := --max-cells 1978
endif
HOLD_CELLS_RUN = python3 scripts/hold_cells.py --lefs $(CELL_LEFS_ALL)
hold_cells_stages = cts=$($(1)_DIR)/cts.def route_global=$($(1)_DIR)/route_global.def route=$($(1)_DIR)/final.def

check-hold-cells: $(CHECK_LEVELS:%=check-hold-cells/%)

check-hold-cells/%: FORCE
	@mkdir -p $(CHECKS)/$*
	$(HOLD_CELLS_RUN) --level $* --stages $(call hold_cells_stages,$*) \
	    --power $($*_SIGNOFF_RUN)/power/instances.tsv $($*_HOLD_LIMITS) --out $(CHECKS)/$*/hold_cells.txt

# The bad input is the partition's layout read with the top's power table, and the partition held to a limit of
# 100 cells.
check-hold-cells-fails:
	! $(HOLD_CELLS_RUN) --level dtc_part --stages $(call hold_cells_stages,dtc_part) \
	    --power $(BUILD)/signoff/dtc_top/power/instances.tsv
	! $(HOLD_CELLS_RUN) --level dtc_part --stages $(call hold_cells_stages,dtc_part) --max-cells 100

# CLOCK TREE
# Insertion delay and skew of each clock at the slow corner, from the routed netlists and extracted wires. The top
# is timed flat, with the partition's netlist and parasitics in every partition instance, so that its figures count
# the partitions' registers.
CLOCK_SKEW_LIMIT_PS := 60
CLOCK_LATENCY_LIMIT_PS := 350
CLOCK_ENV = SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) CLOCK_PART_MODULE=dtc_part \
    CLOCK_PART_PIN=clk
dtc_part_CLOCK_NETLIST ?= $(PART_SIGNOFF)/dtc_part/layout/final.v
dtc_top_CLOCK_NETLIST ?= $(BUILD)/signoff/dtc_top/layout/final.v
dtc_part_CLOCK_SPEF ?= $(PART_SIGNOFF)/dtc_part/parasitics/SS.spef
dtc_top_CLOCK_SPEF ?= $(BUILD)/signoff/dtc_top/parasitics/SS.spef
dtc_part_CLOCK_LIBS = $(dtc_part_MACRO_LIBS)
dtc_top_CLOCK_LIBS = $(QUEUE_LIB) $(dtc_part_MACRO_LIBS)

check-clock-tree: $(CHECK_LEVELS:%=check-clock-tree/%)

check-clock-tree/%: FORCE
	LEVEL=$* CLOCK_NETLIST=$($*_CLOCK_NETLIST) CLOCK_SPEF=$($*_CLOCK_SPEF) CLOCK_PART_NETLIST=$(dtc_part_CLOCK_NETLIST) \
	    CLOCK_PART_SPEF=$(dtc_part_CLOCK_SPEF) MACRO_LIBS="$($*_CLOCK_LIBS)" SDC_FILE=$($*_SDC) $(CLOCK_ENV) \
	    $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl

# The bad parasitics are the partition's with twenty times the capacitance on every clock tree net, read alone and
# in the flat top. The bad plan gives every register file clock pin no offset, which the built partition must miss.
check-clock-tree-fails:
	@mkdir -p $(CHECKS)/dtc_part
	! LEVEL=dtc_part CLOCK_NETLIST=$(dtc_part_CLOCK_NETLIST) CLOCK_SPEF=$(dtc_part_CLOCK_SPEF) \
	    CLOCK_OFFSETS_TCL=tests/cases/bad_clock_offsets.tcl MACRO_LIBS="$(dtc_part_CLOCK_LIBS)" SDC_FILE=$(PART_SDC) \
	    $(CLOCK_ENV) $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl
	python3 tests/cases/heavy_clock_spef.py $(dtc_part_CLOCK_SPEF) $(CHECKS)/dtc_part/heavy_clock.spef
	! LEVEL=dtc_part CLOCK_NETLIST=$(dtc_part_CLOCK_NETLIST) CLOCK_SPEF=$(CHECKS)/dtc_part/heavy_clock.spef \
	    MACRO_LIBS="$(dtc_part_CLOCK_LIBS)" SDC_FILE=$(PART_SDC) $(CLOCK_ENV) $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl
	! LEVEL=dtc_top CLOCK_NETLIST=$(dtc_top_CLOCK_NETLIST) CLOCK_SPEF=$(dtc_top_CLOCK_SPEF) \
	    CLOCK_PART_NETLIST=$(dtc_part_CLOCK_NETLIST) CLOCK_PART_SPEF=$(CHECKS)/dtc_part/heavy_clock.spef \
	    MACRO_LIBS="$(dtc_top_CLOCK_LIBS)" SDC_FILE=$(TOP_SDC) $(CLOCK_ENV) $(CHECK_PNR_RUN) scripts/check_clock_tree.tcl

# GRANT TRACE
# The partition bench compares trace_grant with the reference model cycle for cycle. It runs here on the RTL
# (named rtl) and on the partition's synthesized and stage netlists.
GRANT_NETLISTS ?= rtl $(PART)/synth.v $(dtc_part_NETLIST)
GRANT_TESTS ?= random full markers contention unmatched resets enables long
GRANT_TRACE = GATE_SIM_RUN="$(GATE_SIM_RUN)" python3 scripts/simulate.py --top dtc_part_tb --expect "BENCH PASS"
GRANT_SOURCES = model/dtc_model_pkg.sv tb/dtc_traffic_pkg.sv macros/fakeregfile_32x46.v macros/fakeregfile_64x64.v

check-grant-trace: $(filter $(CHECKS)/%,$(GRANT_NETLISTS))
	@status=0; \
	for netlist in $(GRANT_NETLISTS); do \
	    for test in $(GRANT_TESTS); do \
	        work=$(CHECKS)/grant_trace/$$(basename $$netlist .v)/$$test; \
	        mkdir -p $$work; \
	        files=$$netlist; [ $$netlist = rtl ] && files="$(filter-out macros/%,$(PART_RTL))"; \
	        $(GRANT_TRACE) --work $$work $(GRANT_SOURCES) $$files tb/dtc_part_tb.sv +test=$$test > $$work.log 2>&1 \
	            && echo "grant trace: $$netlist, test $$test: pass" \
	            || { echo "grant trace: $$netlist, test $$test: FAIL, see $$work.log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The bad netlist drives trace_grant[0] and trace_grant[1] from each other's lane. The bench must build, run and
# report the mismatch.
check-grant-trace-fails:
	@mkdir -p $(CHECKS)/grant_trace
	python3 tests/cases/swap_grant_bits.py $(PART)/synth.v $(CHECKS)/grant_trace/swapped_grant.v
	! $(GRANT_TRACE) --work $(CHECKS)/grant_trace/fails $(GRANT_SOURCES) $(CHECKS)/grant_trace/swapped_grant.v \
	    tb/dtc_part_tb.sv +test=random
	grep -q 'trace_grant' $(CHECKS)/grant_trace/fails/dtc_part_tb.log

# SCAN PATHS
# Functional mode takes the paths through the partitions' scan outputs as false. The top's layout is traced from
# those outputs and the partition's from its scan inputs, each with its scan enables.
SCAN_PATHS = $(CHECK_PNR_RUN) scripts/check_scan_paths.tcl
SCAN_PATHS_FAILS := $(CHECKS)/scan_paths_fails

check-scan-paths: $(CHECK_LEVELS:%=check-scan-paths/%)

check-scan-paths/%: FORCE
	LEVEL=$* SCAN_DEF=$($*_DEF) MACRO_LEFS="$($*_MACRO_LEFS)" $(SCAN_PATHS)

# The bad layouts are the top's with u_part0/scan_out[0] wired to the D pin of a top flop and the SE and D pins of
# another flop traded, and the top's with the first buffer on scan_en made an inverter. A missing layout fails too.
check-scan-paths-fails:
	@mkdir -p $(SCAN_PATHS_FAILS)
	python3 tests/cases/rewire_scan_out.py $(dtc_top_DEF) $(SCAN_PATHS_FAILS)/rewired.def
	! LEVEL=dtc_top SCAN_DEF=$(SCAN_PATHS_FAILS)/rewired.def MACRO_LEFS="$(dtc_top_MACRO_LEFS)" $(SCAN_PATHS) \
	    > $(SCAN_PATHS_FAILS)/rewired.log 2>&1
	grep "^SCAN PATHS FAIL: u_part0/scan_out\[0\] reaches .*/D " $(SCAN_PATHS_FAILS)/rewired.log
	grep "^SCAN PATHS FAIL: .*/SE is driven from" $(SCAN_PATHS_FAILS)/rewired.log
	python3 tests/cases/invert_scan_enable.py $(dtc_top_DEF) $(SCAN_PATHS_FAILS)/inverted.def
	! LEVEL=dtc_top SCAN_DEF=$(SCAN_PATHS_FAILS)/inverted.def MACRO_LEFS="$(dtc_top_MACRO_LEFS)" $(SCAN_PATHS) \
	    > $(SCAN_PATHS_FAILS)/inverted.log 2>&1
	grep "^SCAN PATHS FAIL: .*/SE is driven from scan_en through an odd number of inverters" $(SCAN_PATHS_FAILS)/inverted.log
	! LEVEL=dtc_top SCAN_DEF=$(SCAN_PATHS_FAILS)/missing.def MACRO_LEFS="$(dtc_top_MACRO_LEFS)" $(SCAN_PATHS) \
	    > $(SCAN_PATHS_FAILS)/missing.log 2>&1
	grep "^SCAN PATHS FAIL: no layout" $(SCAN_PATHS_FAILS)/missing.log

# CLOCK TRACE
# Every clock pin of the partition with the tree cells above it, at the clock tree, global route or routed stage
# (TRACE_STAGE = cts, route_global or final), and its grouping by leaf, level and region. A diagnostic, not a check.
TRACE_STAGE ?= final

clock-trace:
	@mkdir -p $(CHECKS)/dtc_part
	GRADE=$(GRADE) LEVEL=dtc_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) TRACE_STAGE=$(TRACE_STAGE) \
	    TRACE_OUT=$(CHECKS)/dtc_part/clock_trace_$(TRACE_STAGE).txt $(CHECK_PNR_RUN) scripts/clock_trace.tcl \
	    > $(CHECKS)/dtc_part/clock_trace_$(TRACE_STAGE).log 2>&1 || { tail -20 $(CHECKS)/dtc_part/clock_trace_$(TRACE_STAGE).log; exit 1; }
	python3 scripts/clock_trace.py $(CHECKS)/dtc_part/clock_trace_$(TRACE_STAGE).txt
.PHONY: clock-trace
