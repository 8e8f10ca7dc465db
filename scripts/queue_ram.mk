# QUEUE MEMORY
# The wrapper bench runs on the base queue memory and on the register-file derivative's (QUEUE=rf64), each with its
# own macro model. The wrapper file of each comes from the RTL file list, as the flow takes it.
QUEUE_RAM := $(CHECKS)/queue_ram
QUEUE_RAM_BENCH := tb/dtc_queue_ram_tb.sv
QUEUE_RAM_VARIANTS := base rf64
queue_ram_base_MACROS := macros/fakeregfile_128x64.v
queue_ram_rf64_MACROS := macros/fakeregfile_64x64.v
queue_ram_file = $(shell tclsh scripts/rtl_files.tcl dtc_queue_ram $(1))
QUEUE_RAM_SIM = GATE_SIM_RUN="$(GATE_SIM_RUN)" python3 scripts/simulate.py --top dtc_queue_ram_tb \
    --expect "QUEUE RAM PASS" --timeout 60

.PHONY: check-queue-ram check-queue-ram-mutants $(QUEUE_RAM_VARIANTS:%=check-queue-ram/%)

check-queue-ram: $(QUEUE_RAM_VARIANTS:%=check-queue-ram/%)

$(QUEUE_RAM_VARIANTS:%=check-queue-ram/%): check-queue-ram/%:
	$(QUEUE_RAM_SIM) --work $(QUEUE_RAM)/$* $(call queue_ram_file,$*) $(queue_ram_$*_MACROS) $(QUEUE_RAM_BENCH)

# Every mutant of the register-file wrapper must fail the bench, after the unmutated file has passed it. Those of
# kind equivalent must pass.
check-queue-ram-mutants:
	rm -rf $(QUEUE_RAM)/mutants
	GATE_SIM_RUN="$(GATE_SIM_RUN)" python3 scripts/queue_ram_mutants.py --design $(call queue_ram_file,rf64) \
	    --macros $(queue_ram_rf64_MACROS) --bench $(QUEUE_RAM_BENCH) --mutants scripts/queue_ram_mutants.txt \
	    --work $(QUEUE_RAM)/mutants
