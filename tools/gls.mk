# timing-annotated simulation of the routed netlist
GLS_DIR ?= $(BUILD_DIR)/gls
GLS_RTL_DIR ?= $(GLS_DIR)/rtl
GLS_JOBS ?= 8
GLS_GRADES ?= $(SIGNOFF_GRADES)
GLS_CORNERS ?= $(HANDOFF_SPEF_CORNERS)
GLS_NETLIST ?= $(FINAL_DIR)/$(LAYOUT).v
GLS_SDF_DIR ?= $(HANDOFF_DIR)
GLS_CONFIG ?= $(SIGNOFF_CONFIG)
# a layout without committed views yet takes its hand-off's chain list
GLS_CHAINS ?= $(firstword $(wildcard $(VIEWS_DIR)/$(LAYOUT)_scan_chains.txt) $(HANDOFF_DIR)/$(LAYOUT)_scan_chains.txt)
GLS_INSERTION ?= $(HANDOFF_DIR)/$(SDC_VIEW)clock_insertion.rst
GLS_LEFT_OUT := scripts/gls/left_out.txt
# the bench and the macros of the layout's design file
GLS_DESIGN := design$(if $(MEMORY),_$(MEMORY)).json
# the runs that fit the time of a layout's set; the others are named with their
# reason in GLS_LEFT_OUT, and GLS_RUNS=all takes every one
GLS_RUNS ?= workload overlap early_tuser stalls reset_edges config_cdc registers
GLS_PLAN_FLAGS ?=
GLS_RUN_FLAGS ?=

# One thread a run: the simulator gained nothing from more on this design,
# so runs go side by side instead. Negative limits act through delayed
# copies of the pins, as the kit's models are written for, and the wires to
# the output ports take their delay too.
export GLS_SIM := poppy sim --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1
export GLS_TIMED := -neg_tchk -sdf_port_wires
export GLS_ZERO_DELAY := -nospecify

# slow is read at its maximum and fast at its minimum values
GLS_SIDE_slow_1p08V_125C := max
GLS_SIDE_fast_1p32V_m40C := min
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GLS_MACRO_MODEL := $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v
GLS_CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(GLS_MACRO_MODEL)

.PHONY: gls gls-sdf gls-run gls-judge gls-fault

# the simulator's copy of each SDF, with the entries it can't apply written
# down, and the reset arrivals at every register in the same delays
gls-sdf: $(GLS_CORNERS:%=$(GLS_DIR)/sdf/%.sdf) $(GLS_CORNERS:%=$(GLS_DIR)/reset_arrival_%.csv)

$(GLS_DIR)/sdf/%.sdf: $(GLS_SDF_DIR)/$(LAYOUT)_%.sdf $(GLS_NETLIST) tools/gls/run.py
	mkdir -p $(dir $@)
	python3 tools/gls/run.py sdf --input $< --output $@ --expected $(@:.sdf=.json) --model $(GLS_MACRO_MODEL) \
	    --netlist $(GLS_NETLIST) $(foreach model,$(GLS_CELL_MODELS),--cell-models $(model))

$(GLS_DIR)/reset_arrival_%.csv: $(GLS_SDF_DIR)/$(LAYOUT)_%.sdf $(GLS_NETLIST) flow/reset_arrival.tcl
	mkdir -p $(dir $@)
	env ARRIVAL_LIBS="$(HANDOFF_LIBS_$*)" ARRIVAL_NETLIST=$(GLS_NETLIST) ARRIVAL_DESIGN=$(DESIGN) ARRIVAL_SDF=$< \
	    ARRIVAL_PORTS="rst_n presetn" ARRIVAL_FILE=$@ $(STA_EXE) -no_init -no_splash -exit flow/reset_arrival.tcl \
	    > $(GLS_DIR)/reset_arrival_$*.log 2>&1 || { tail -n 20 $(GLS_DIR)/reset_arrival_$*.log; rm -f $@; exit 1; }
	grep '^reset arrival:' $(GLS_DIR)/reset_arrival_$*.log

# the assertion of each reset port at every register output and output port
# that it reaches, for make reset-bound; a warning of the timing tool fails it
.PHONY: reset-bound-arrivals
reset-bound-arrivals: $(GLS_CORNERS:%=$(RESET_BOUND_DIR)/arrival_%.csv)

$(RESET_BOUND_DIR)/arrival_%.csv: $(GLS_SDF_DIR)/$(LAYOUT)_%.sdf $(GLS_NETLIST) flow/reset_bound.tcl
	mkdir -p $(dir $@)
	env BOUND_LIBS="$(HANDOFF_LIBS_$*)" BOUND_NETLIST=$(GLS_NETLIST) BOUND_DESIGN=$(DESIGN) BOUND_SDF=$< \
	    BOUND_PORTS="rst_n presetn" BOUND_FILE=$@ $(STA_EXE) -no_init -no_splash -exit flow/reset_bound.tcl \
	    > $(RESET_BOUND_DIR)/arrival_$*.log 2>&1 || { tail -n 20 $(RESET_BOUND_DIR)/arrival_$*.log; rm -f $@; exit 1; }
	if grep -E '^(Warning|Error|\[ERROR)' $(RESET_BOUND_DIR)/arrival_$*.log; then rm -f $@; exit 1; fi
	grep '^reset bound:' $(RESET_BOUND_DIR)/arrival_$*.log

# $(call gls_plan,DIR,SDF_DIR,RUNS)
gls_plan = python3 scripts/gls/plan.py --layout $(LAYOUT) --netlist $(GLS_NETLIST) --rtl-list $(RTL_LIST) --design $(GLS_DESIGN) \
    --insertion $(GLS_INSERTION) --chains $(GLS_CHAINS) $(foreach grade,$(GLS_GRADES),--grade $(grade)=$(call grade_period,$(grade))) \
    $(foreach corner,$(GLS_CORNERS),--corner $(corner)=$(GLS_SIDE_$(corner)):$(2)/$(corner).sdf:$(2)/$(corner).json) \
    --runs "$(3)" --left-out $(GLS_LEFT_OUT) --rtl-work $(GLS_RTL_DIR) --work $(1) --out $(1)/plan.json $(GLS_PLAN_FLAGS)
# $(call gls_judge,DIR,CONFIG,OUT)
gls_judge = python3 scripts/gls/judge.py --plan $(1)/plan.json --results $(1)/results --config $(2) \
    $(foreach model,$(GLS_CELL_MODELS),--cell-models $(model)) \
    $(foreach corner,$(GLS_CORNERS),--arrival $(corner)=$(1)/reset_arrival_$(corner).csv) --out $(3)

gls-run: SHELL := /bin/bash
gls-run: gls-sdf $(GLS_CHAINS)
	$(call gls_plan,$(GLS_DIR),$(GLS_DIR)/sdf,$(GLS_RUNS))
	python3 tools/gls/run.py run --plan $(GLS_DIR)/plan.json --out $(GLS_DIR)/results --jobs $(GLS_JOBS) $(GLS_RUN_FLAGS) \
	    | tee $(GLS_DIR)/run.log; exit $${PIPESTATUS[0]}

gls-judge: SHELL := /bin/bash
gls-judge:
	$(call gls_judge,$(GLS_DIR),$(GLS_CONFIG),$(GLS_DIR)/verdict) | tee $(GLS_DIR)/judge.log; exit $${PIPESTATUS[0]}

gls: SHELL := /bin/bash
gls: gls-run
	$(MAKE) --no-print-directory gls-judge

# Three broken inputs, each of which the check must fail on: the workload at
# 103 MHz in the default phase with one register-to-register path raised past
# the period at slow; the scan capture at 103 MHz and fast with the hold cells
# of the path that has the most hold delay at almost 0 and its capture clock
# later by the margin they leave plus half their delay, after a control run
# with the cells in place has passed; and the layout's own set judged against
# a configuration that lacks one synchronizer.
GLS_FAULTS := $(GLS_DIR)/faults
GLS_FAULT_REGISTER ?= u_writeback_packer.write_data_q
# $(call gls_fault_run,CASE,CORNER,PLAN_FLAGS,LOG)
gls_fault_run = $(MAKE) --no-print-directory GLS_DIR=$(GLS_FAULTS)/$(1) GLS_SDF_DIR=$(GLS_FAULTS)/$(1) GLS_CORNERS=$(2) \
    GLS_GRADES=103 GLS_PLAN_FLAGS="--phases p1 --subset $(3)" GLS_RUNS=workload gls > $(4) 2>&1
gls-fault: SHELL := /bin/bash
gls-fault: gls-sdf
	rm -rf $(GLS_FAULTS)
	mkdir -p $(GLS_FAULTS)/late $(GLS_FAULTS)/hold_control $(GLS_FAULTS)/hold $(GLS_FAULTS)/crossing
	python3 tests/cases/gls_late_path/raise_delay.py --sdf $(GLS_SDF_DIR)/$(LAYOUT)_slow_1p08V_125C.sdf \
	    --register '$(GLS_FAULT_REGISTER)' --by $(call grade_period,103) --output $(GLS_FAULTS)/late/$(LAYOUT)_slow_1p08V_125C.sdf
	$(call gls_fault_run,late,slow_1p08V_125C,--no-scan,$(GLS_FAULTS)/late.log) && { echo "FAIL gls_fault     the late path passed"; exit 1; }; \
	    grep -E '^FAIL gls ' $(GLS_FAULTS)/late.log | head -n 3
	grep -qE '^FAIL gls +103-slow-p1-workload: ' $(GLS_FAULTS)/late.log || { echo "FAIL gls_fault     the late path was not found"; exit 1; }
	env STA_EXE=$(STA_EXE) python3 tests/cases/gls_hold_removed/hold_cells.py --sdf $(GLS_SDF_DIR)/$(LAYOUT)_fast_1p32V_m40C.sdf \
	    --netlist $(GLS_NETLIST) --design $(DESIGN) --libs "$(HANDOFF_LIBS_fast_1p32V_m40C)" \
	    $(foreach model,$(GLS_CELL_MODELS),--cell-models $(model)) --control $(GLS_FAULTS)/hold_control/$(LAYOUT)_fast_1p32V_m40C.sdf \
	    --fault $(GLS_FAULTS)/hold/$(LAYOUT)_fast_1p32V_m40C.sdf
	$(call gls_fault_run,hold_control,fast_1p32V_m40C,--no-bench,$(GLS_FAULTS)/hold_control.log) \
	    || { grep -E '^FAIL gls ' $(GLS_FAULTS)/hold_control.log; echo "FAIL gls_fault     the control run with the hold cells failed"; exit 1; }
	$(call gls_fault_run,hold,fast_1p32V_m40C,--no-bench,$(GLS_FAULTS)/hold.log) && { echo "FAIL gls_fault     the path without its hold cells passed"; exit 1; }; \
	    grep -E '^FAIL gls ' $(GLS_FAULTS)/hold.log | head -n 3
	grep -qE '^FAIL gls +103-fast-scan: ' $(GLS_FAULTS)/hold.log || { echo "FAIL gls_fault     the hold fault was not found"; exit 1; }
	sed 's/, *"u_status_transfer.acknowledge_q"//' $(GLS_CONFIG) > $(GLS_FAULTS)/crossing/config.toml
	! cmp -s $(GLS_CONFIG) $(GLS_FAULTS)/crossing/config.toml || { echo "FAIL gls_fault     the configuration was not changed"; exit 1; }
	if $(call gls_judge,$(GLS_DIR),$(GLS_FAULTS)/crossing/config.toml,$(GLS_FAULTS)/crossing/verdict) > $(GLS_FAULTS)/crossing.log 2>&1; then \
	    echo "FAIL gls_fault     the set passed without the status acknowledge synchronizer"; exit 1; fi
	grep -E '^FAIL gls ' $(GLS_FAULTS)/crossing.log | head -n 3
	grep -q ' at u_status_transfer.u_sync_status_acknowledge.stage1_q' $(GLS_FAULTS)/crossing.log \
	    || { echo "FAIL gls_fault     the unlisted first stage was not found"; exit 1; }
	echo "PASS gls_fault     a late path, a path short of its hold cells and an unlisted synchronizer each fail the check"
