# QUEUE MEMORY EQUIVALENCE
# The register-file derivative's queue memory (two 64x64 banks) against the base one (one 128x64 macro), with the
# register file models of macros/ read in. The wrappers are those of the RTL file lists of both queue settings.
QUEUE_EQUIV := $(BUILD)/queue_ram_equiv
QUEUE_BASE_RTL := $(shell tclsh scripts/rtl_files.tcl dtc_queue_ram base) macros/fakeregfile_128x64.v
QUEUE_RF64_RTL := $(shell tclsh scripts/rtl_files.tcl dtc_queue_ram rf64)
QUEUE_RF64_MODEL := macros/fakeregfile_64x64.v
QUEUE_OUTPUTS := 64

# The two-bank wrapper is elaborated into gate cells with the memories as flops, then proved against the one-macro
# wrapper from every power-up. The run must end in exactly one result line.
queue_netlist = yosys -q -l $(2:.v=.yosys.log) -p "read_verilog $(1) $(QUEUE_RF64_MODEL); script scripts/queue_ram_equiv.ys; \
    write_verilog -noattr -noexpr $(2)"
queue_proof = $(REPLACE_EQUIV_RUN) dtc_queue_ram $(1).v $(1) $(QUEUE_BASE_RTL) > $(1).log 2>&1
queue_result = [ "$$(grep -c '^EQUIVALENCE ' $(1).log)" = 1 ] && grep '^EQUIVALENCE ' $(1).log && grep -q $(2) $(1).log

check-queue-ram-equiv:
	@mkdir -p $(QUEUE_EQUIV)
	$(call queue_netlist,$(QUEUE_RF64_RTL),$(QUEUE_EQUIV)/rf64.v)
	$(call queue_proof,$(QUEUE_EQUIV)/rf64) || { tail -5 $(QUEUE_EQUIV)/rf64.log; exit 1; }
	@$(call queue_result,$(QUEUE_EQUIV)/rf64,'^EQUIVALENCE PROVED: $(QUEUE_OUTPUTS) outputs compared ')

# The bad copy reads bank 0 where the wrapper reads bank 1. Its proof must end in a difference at read_data.
check-queue-ram-equiv-fails:
	@mkdir -p $(QUEUE_EQUIV)
	sed -f tests/cases/swap_queue_banks.sed $(QUEUE_RF64_RTL) > $(QUEUE_EQUIV)/swapped_rtl.v
	! cmp -s $(QUEUE_RF64_RTL) $(QUEUE_EQUIV)/swapped_rtl.v
	$(call queue_netlist,$(QUEUE_EQUIV)/swapped_rtl.v,$(QUEUE_EQUIV)/swapped.v)
	! $(call queue_proof,$(QUEUE_EQUIV)/swapped)
	@$(call queue_result,$(QUEUE_EQUIV)/swapped,'^EQUIVALENCE REFUTED: read_data\[[0-9]*\] differs ')
.PHONY: check-queue-ram-equiv check-queue-ram-equiv-fails
