# fetch reads: the warp address unit and four bank pairs with the kit's SRAM and cell models
FETCH_WORK := $(CURDIR)/build/checks/unit_fetch
FETCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FETCH_MODELS := $(FETCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(FETCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(FETCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(FETCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
FETCH_RTL := ihp/clock_gate.sv ihp/map_sram.sv warp_address.sv bank_pair.sv
FETCH_BENCH := $(CURDIR)/tests/unit/fetch_reads_tb.sv
FETCH_SEEDS ?= 1 2 3

# $(call fetch_run,RTL_DIR,WORK_DIR,SEED): one bench run, its messages in WORK_DIR/seedSEED.log
fetch_run = (cd $(2) && timeout 900 $(FETCH_SIM) $(addprefix -v ,$(FETCH_MODELS)) $(addprefix $(1)/,$(FETCH_RTL)) \
    $(FETCH_BENCH) +seed=$(3)) > $(2)/seed$(3).log 2>&1

.PHONY: unit-fetch unit-fetch-fault
unit-fetch:
	rm -rf $(FETCH_WORK)/as_is
	mkdir -p $(FETCH_WORK)/as_is
	for file in $(FETCH_MODELS) $(addprefix rtl/,$(FETCH_RTL)) $(FETCH_BENCH); do \
	    [ -r $$file ] || { echo "FAIL unit_fetch        $$file can't be read"; exit 1; }; done
	for seed in $(FETCH_SEEDS); do \
	    $(call fetch_run,$(CURDIR)/rtl,$(FETCH_WORK)/as_is,$$seed); status=$$?; \
	    log=$(FETCH_WORK)/as_is/seed$$seed.log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'UNIT PASS' $$log; then \
	        tail -n 25 $$log; echo "FAIL unit_fetch        seed $$seed: exit $$status, no UNIT PASS"; exit 1; fi; \
	    grep -E '^fetch_reads: (words checked|outside)' $$log | sed "s/^fetch_reads:/seed $$seed:/"; \
	done
	echo "PASS unit_fetch        every window and macro access agrees with the model, seeds $(FETCH_SEEDS)"

# the readout no longer makes a bank forget its word: the bench must report a stale window word
FETCH_FAULT := $(FETCH_WORK)/kept_stale
FETCH_FAULT_SEED := $(firstword $(FETCH_SEEDS))
FETCH_FAULT_LOG := $(FETCH_FAULT)/seed$(FETCH_FAULT_SEED).log
unit-fetch-fault:
	rm -rf $(FETCH_FAULT)
	mkdir -p $(FETCH_FAULT)
	cp -r rtl $(FETCH_FAULT)/
	patch -s -d $(FETCH_FAULT) -p1 < tests/cases/fetch_kept_stale/readout_forget.patch
	if $(call fetch_run,$(FETCH_FAULT)/rtl,$(FETCH_FAULT),$(FETCH_FAULT_SEED)); then \
	    tail -n 10 $(FETCH_FAULT_LOG); echo "FAIL unit_fetch_fault  the patched RTL passed"; exit 1; fi
	grep -m 1 -E 'fetch_reads: window at cycle [0-9]+, .* readout-forgotten: word' $(FETCH_FAULT_LOG) \
	    | sed 's/.*fetch_reads: /fetch_reads: /' | grep . \
	    || { tail -n 20 $(FETCH_FAULT_LOG); echo "FAIL unit_fetch_fault  no stale word after a readout read"; exit 1; }
	grep -m 1 -E 'fetch_reads: [0-9]+ checks failed' $(FETCH_FAULT_LOG) | sed 's/.*fetch_reads: /fetch_reads: /'
	echo "PASS unit_fetch_fault  a word kept past a readout read is found stale"

# Surviving mutants that no port shows, each with a unit testbench that must pass on the RTL and fail on a copy
# with the mutant (run record Surviving mutants)
.PHONY: unit-mutants
unit-mutants:
	rm -rf $(CURDIR)/build/checks/unit_mutants
	UNIT_SIM="$(UNIT_MUTANT_SIM)" UNIT_MODELS="$(FETCH_MODELS)" tests/cases/unit_mutants/run.sh \
	    $(CURDIR)/build/checks/unit_mutants

# SRAM wrapper of the memory derivative, on its own with the kit's SRAM model
M512_WORK := $(CURDIR)/build/checks/unit_m512
M512_MODELS := $(FETCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(FETCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
M512_WRAPPER := rtl/ihp/map_sram_m512.sv
M512_BENCH := $(CURDIR)/tests/unit/map_sram_m512_tb.sv
M512_SEEDS ?= 1 2 3
M512_CASES := select_bit8 select_unregistered both_enabled

# $(call m512_run,WRAPPER,WORK_DIR,SEED): one bench run, its messages in WORK_DIR/seedSEED.log
m512_run = (cd $(2) && timeout 300 $(M512_SIM) $(addprefix -v ,$(M512_MODELS)) $(1) $(M512_BENCH) +seed=$(3)) \
    > $(2)/seed$(3).log 2>&1

.PHONY: unit-m512 unit-m512-fault
unit-m512:
	rm -rf $(M512_WORK)/as_is
	mkdir -p $(M512_WORK)/as_is
	for file in $(M512_MODELS) $(M512_WRAPPER) $(M512_BENCH); do \
	    [ -r $$file ] || { echo "FAIL unit_m512         $$file can't be read"; exit 1; }; done
	for seed in $(M512_SEEDS); do \
	    $(call m512_run,$(CURDIR)/$(M512_WRAPPER),$(M512_WORK)/as_is,$$seed); status=$$?; \
	    log=$(M512_WORK)/as_is/seed$$seed.log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'UNIT PASS' $$log; then \
	        tail -n 25 $$log; echo "FAIL unit_m512         seed $$seed: exit $$status, no UNIT PASS"; exit 1; fi; \
	    grep -E '^map_sram_m512: seed ' $$log; \
	done
	echo "PASS unit_m512         every word, read and macro pin agrees with the reference, seeds $(M512_SEEDS)"

# Each broken copy of the wrapper must fail the bench with its count of failed checks, which
# tells it from a copy that fails to compile.
M512_FAULT_SEED := $(firstword $(M512_SEEDS))
unit-m512-fault:
	rm -rf $(M512_WORK)/faults
	for file in $(M512_MODELS) $(M512_WRAPPER) $(M512_BENCH) $(M512_CASES:%=tests/cases/m512_wrapper/%.patch); do \
	    [ -r $$file ] || { echo "FAIL unit_m512_fault   $$file can't be read"; exit 1; }; done
	for case in $(M512_CASES); do \
	    work=$(M512_WORK)/faults/$$case; log=$$work/seed$(M512_FAULT_SEED).log; \
	    mkdir -p $$work/rtl/ihp; \
	    cp $(M512_WRAPPER) $$work/rtl/ihp/; \
	    patch -s -d $$work -p1 < tests/cases/m512_wrapper/$$case.patch \
	        || { echo "FAIL unit_m512_fault   $$case: the patch does not apply"; exit 1; }; \
	    if $(call m512_run,$$work/$(M512_WRAPPER),$$work,$(M512_FAULT_SEED)); then \
	        tail -n 10 $$log; echo "FAIL unit_m512_fault   $$case: the broken wrapper passed"; exit 1; fi; \
	    grep -q -E 'map_sram_m512: [0-9]+ checks failed' $$log \
	        || { tail -n 20 $$log; echo "FAIL unit_m512_fault   $$case: no failed checks counted"; exit 1; }; \
	    grep -m 1 -E 'map_sram_m512: [0-9]+ checks failed' $$log | sed "s/.*map_sram_m512: /$$case: /"; \
	    grep -m 1 -E 'map_sram_m512: .* at cycle [0-9]+' $$log | sed 's/.*map_sram_m512: /    first: /'; \
	    grep -E '^map_sram_m512: [a-z -]+: .* [1-9][0-9]* failed \(' $$log \
	        | sed -E 's/^map_sram_m512: ([a-z -]+):.* ([0-9]+ failed .*)/    \1: \2/'; \
	done
	echo "PASS unit_m512_fault   each of $(M512_CASES) fails the bench"

# Directed top-level testbench on the RTL at both grades' periods, and its failing cases, each a copy of the
# RTL with one fault that must fail the bench with its own message (tests/cases/wait_past_readout,
# first_beat_tlast, status_after_presetn and vector_error_running)
DIRECTED_WORK := $(CURDIR)/build/checks/unit_directed

.PHONY: unit-directed unit-directed-fault
unit-directed:
	DIRECTED_SIM="$(DIRECTED_SIM)" scripts/directed/run.sh bench $(DIRECTED_WORK)

unit-directed-fault:
	DIRECTED_SIM="$(DIRECTED_SIM)" scripts/directed/run.sh faults $(DIRECTED_WORK)
