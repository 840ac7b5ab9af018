CHECKS_DIR := $(CURDIR)/build/checks$(LAYOUT_SUFFIX)
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# four-state simulation: control outputs known after both resets
.PHONY: xprop xprop-netlist xprop-fault
xprop:
	python3 scripts/xprop/run.py --rtl-list $(RTL_LIST) --work $(CHECKS_DIR)/xprop/rtl

# each layout's routed netlist, and the synthesized netlist with the layout
# that owns it: the release layout for the one that it shares with the compact
# derivative, the memory derivative for its own, which also runs its RTL list
XPROP_NETLISTS ?= $(if $(LAYOUT_SUFFIX),$(if $(MEMORY),$(SYNTH_DIR)/synth.v),$(SYNTH_DIR)/synth.v) $(BUILD_DIR)/final/$(LAYOUT).v
xprop-netlist: $(XPROP_NETLISTS)
	$(foreach netlist,$(XPROP_NETLISTS),python3 scripts/xprop/run.py --netlist $(netlist) \
	    --work $(CHECKS_DIR)/xprop/$(basename $(notdir $(netlist))) &&) $(if $(MEMORY),python3 scripts/xprop/run.py \
	    --rtl-list $(RTL_LIST) --work $(CHECKS_DIR)/xprop/rtl && )true

# pslverr without its reset: the check must find it unknown
XPROP_FAULT := $(CHECKS_DIR)/xprop/lost_reset
xprop-fault:
	rm -rf $(XPROP_FAULT)
	mkdir -p $(XPROP_FAULT)
	cp -r rtl $(XPROP_FAULT)/
	patch -s -d $(XPROP_FAULT) -p1 < tests/cases/xprop_lost_reset/pslverr_reset.patch
	if python3 scripts/xprop/run.py --rtl-list $(XPROP_FAULT)/$(RTL_LIST) --root $(XPROP_FAULT) \
	    --work $(XPROP_FAULT)/sim > $(XPROP_FAULT)/check.log 2>&1; then \
	    cat $(XPROP_FAULT)/check.log; echo "FAIL xprop_fault  the patched RTL passed"; exit 1; fi
	grep -E '^(PASS|FAIL) ' $(XPROP_FAULT)/check.log
	grep -qE '^FAIL pslverr ' $(XPROP_FAULT)/check.log \
	    || { echo "FAIL xprop_fault  pslverr was not found unknown"; exit 1; }
	echo "PASS xprop_fault  pslverr without its reset is found unknown"

# latency assertion: one bench run on a copy of the RTL with one more stage
.PHONY: latency-fault
latency-fault:
	env LATENCY_SIM="$(LATENCY_SIM)" scripts/latency/run_patched.sh \
	    tests/cases/latency_extra_stage/packer_stage.patch $(CHECKS_DIR)/latency

# window assertion: one bench run on a copy of the RTL whose fetch keeps a wrong word
.PHONY: window-fault
window-fault:
	env LATENCY_SIM="$(LATENCY_SIM)" CHECK_NAME=window ASSERTION='region_stabilizer: window word of bank' \
	    scripts/latency/run_patched.sh tests/cases/window_stale_word/kept_address.patch $(CHECKS_DIR)/window

# signal pins of an abstract against the layout's pin table: release 1.2's
# places for the release outline and the memory derivative, and the compact
# derivative's own table
PINS_TABLE := $(if $(filter $(DESIGN)_compact,$(LAYOUT)),flow/compact/,flow/)pins_frozen.tcl
PINS_LEF ?= $(BUILD_DIR)/handoff/$(LAYOUT).lef
PINS_WORK := $(CHECKS_DIR)/pins
pins_compare = python3 scripts/pin_table.py $(1) $(PINS_WORK)/$(2).tcl --source $(1) > /dev/null \
    && diff <(tail -n +2 $(PINS_TABLE) | sort) <(tail -n +2 $(PINS_WORK)/$(2).tcl | sort) > $(PINS_WORK)/$(2).diff

.PHONY: pins-check pins-check-fault pins-table-compact
pins-check: SHELL := /bin/bash
pins-check:
	mkdir -p $(PINS_WORK)
	$(call pins_compare,$(PINS_LEF),built) \
	    || { head -n 6 $(PINS_WORK)/built.diff; echo "FAIL pins         $(PINS_LEF) differs from $(PINS_TABLE)"; exit 1; }
	echo "PASS pins         the $$(grep -c place_pin $(PINS_TABLE)) signal pins of $(PINS_LEF) equal those of $(PINS_TABLE)"

# The derivative's table: release 1.2's pins, each edge in its order, moved
# onto the compact outline. West pins move down with the joint of pairs 2 and
# 0, APB pins close up into the narrower gap between pairs 0 and 1, readout
# pins stay where they are beside pair 2, clk moves with the inside corner,
# and the reset and test ports close up between it and pair 3.
COMPACT_PIN_RULES := --die 3200.00 1600.04 --rule 'west:*:shift:-111.72:' --rule 'north:*:fit:824.64:1056.48' \
    --rule 'south:m_map_*:shift:0:' --rule 'south:clk:shift:-267.84:' --rule 'south:*:fit:1959.84:2375.04'
pins-table-compact:
	python3 scripts/pin_map.py flow/pins_frozen.tcl flow/compact/pins_frozen.tcl $(COMPACT_PIN_RULES)

# The committed abstract passes, and a copy with one pin moved by one track
# fails. The memory derivative's pins are the release layout's, so its own
# abstract can stand in: make LAYOUT=... PINS_FAULT_LEF=... pins-check-fault
PINS_FAULT_LEF ?= views/$(DESIGN).lef
pins-check-fault: SHELL := /bin/bash
pins-check-fault:
	mkdir -p $(PINS_WORK)
	$(call pins_compare,$(PINS_FAULT_LEF),committed) \
	    || { head -n 6 $(PINS_WORK)/committed.diff; echo "FAIL pins_fault   the committed abstract differs"; exit 1; }
	sed -e '/^  PIN m_map_tdata\[0\]$$/,/^  END m_map_tdata\[0\]$$/s/RECT  1170.62 0 1170.82 0.72/RECT  1171.10 0 1171.30 0.72/' \
	    $(PINS_FAULT_LEF) > $(PINS_WORK)/moved.lef
	if $(call pins_compare,$(PINS_WORK)/moved.lef,moved); then \
	    echo "FAIL pins_fault   the moved pin passed"; exit 1; fi
	grep -q 'm_map_tdata\[0\]' $(PINS_WORK)/moved.diff || { echo "FAIL pins_fault   no difference at m_map_tdata[0]"; exit 1; }
	echo "PASS pins_fault   the committed abstract passes, m_map_tdata[0] moved by 0.48 um fails"

# clock trees on the final layout, with the sign-off parasitics when they are
# newer than it, else the flow's own extraction of the final layout, else estimates
CLOCK_FINAL_DEF := $(BUILD_DIR)/final/$(LAYOUT).def
CLOCK_REPORT_DB ?= $(CLOCK_FINAL_DEF)
CLOCK_PARASITICS ?= $(call signoff_out,$(LAYOUT_GRADE))/parasitics
CLOCK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
CLOCK_REPORT = env CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_SDC=$(CURDIR)/constraints/func.sdc \
    CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_LIBS_slow="$(SLOW_LIB_FILES)" CLOCK_LIBS_fast="$(FAST_LIB_FILES)" \
    CLOCK_SPEF_slow=$$slow CLOCK_SPEF_fast=$$fast
CLOCK_SPEFS = slow=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef; fast=$(CLOCK_PARASITICS)/fast_1p32V_m40C.spef; \
    if [ $$slow -nt $(CLOCK_REPORT_DB) ] && [ $$fast -nt $(CLOCK_REPORT_DB) ]; then :; \
    elif [ $(CLOCK_REPORT_DB) = $(CLOCK_FINAL_DEF) ] && [ $(FINAL_RESULTS)/6_final.spef -nt $(FINAL_RESULTS)/6_final.odb ]; then \
        slow=$(FINAL_RESULTS)/6_final.spef; fast=$$slow; \
    else slow=; fast=; fi

.PHONY: clock-report clock-report-fault
clock-report:
	$(CLOCK_SPEFS); $(CLOCK_REPORT) CLOCK_DB=$(CLOCK_REPORT_DB) \
	    $(OPENROAD_EXE) -no_init -threads 4 -exit scripts/clock_report.tcl

# a slew limit under the measured one, and a delay cell before one macro's clock
# pin, whose nets keep the layout's parasitics
CLOCK_FAULT := $(CHECKS_DIR)/clock_fault
clock-report-fault:
	rm -rf $(CLOCK_FAULT)
	mkdir -p $(CLOCK_FAULT)
	$(CLOCK_SPEFS); if $(CLOCK_REPORT) CLOCK_DB=$(CLOCK_REPORT_DB) CLOCK_MACRO_SLEW_LIMIT=0.02 \
	    $(OPENROAD_EXE) -no_init -threads 4 -exit scripts/clock_report.tcl > $(CLOCK_FAULT)/low_limit.log 2>&1; then \
	    echo "FAIL clock_fault  a 0.02 ns slew limit passed"; exit 1; fi
	grep -m 2 '^FAIL macro_slew ' $(CLOCK_FAULT)/low_limit.log || { tail -n 20 $(CLOCK_FAULT)/low_limit.log; exit 1; }
	env CASE_DB=$(CLOCK_REPORT_DB) CASE_LEFS="$(CLOCK_LEFS)" CASE_OUT=$(CLOCK_FAULT)/late_macro.odb \
	    $(OPENROAD_EXE) -no_init -exit tests/cases/clock_late_macro/delay_macro_clock.tcl > $(CLOCK_FAULT)/case.log 2>&1 \
	    || { tail -n 20 $(CLOCK_FAULT)/case.log; exit 1; }
	$(CLOCK_SPEFS); if $(CLOCK_REPORT) CLOCK_DB=$(CLOCK_FAULT)/late_macro.odb \
	    $(OPENROAD_EXE) -no_init -threads 4 -exit scripts/clock_report.tcl > $(CLOCK_FAULT)/late_macro.log 2>&1; then \
	    echo "FAIL clock_fault  a late macro clock passed"; exit 1; fi
	grep '^FAIL macro_early ' $(CLOCK_FAULT)/late_macro.log
	grep -q '^FAIL macro_early .*u_pair0.u_bank_a' $(CLOCK_FAULT)/late_macro.log || { tail -n 20 $(CLOCK_FAULT)/late_macro.log; exit 1; }
	echo "PASS clock_fault  a low slew limit and a late macro clock are both found"

# TopMetal2 spacing (TM2.bR) on the final GDS
TM2_GDS ?= $(BUILD_DIR)/final/$(LAYOUT).gds
.PHONY: tm2 tm2-cases
tm2:
	$(CHECKS_PYTHON) scripts/check_tm2.py $(TM2_GDS)

# two wide straps 3 um apart must fail, and the clean layout pass
TM2_CASES := $(CHECKS_DIR)/tm2
tm2-cases:
	mkdir -p $(TM2_CASES)
	$(CHECKS_PYTHON) tests/cases/tm2_spacing/make_gds.py clean $(TM2_CASES)/clean.gds
	$(CHECKS_PYTHON) tests/cases/tm2_spacing/make_gds.py close $(TM2_CASES)/close.gds
	$(CHECKS_PYTHON) scripts/check_tm2.py $(TM2_CASES)/clean.gds
	if $(CHECKS_PYTHON) scripts/check_tm2.py $(TM2_CASES)/close.gds > $(TM2_CASES)/close.log 2>&1; then \
	    cat $(TM2_CASES)/close.log; echo "FAIL tm2_cases    the close straps passed"; exit 1; fi
	grep '^FAIL TM2.bR ' $(TM2_CASES)/close.log || { cat $(TM2_CASES)/close.log; exit 1; }
	echo "PASS tm2_cases    the close straps fail and the clean layout passes"

# mutants that survive the bench, proved equal to their module at its ports
.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(CHECKS_DIR)/mutant_proofs
	tests/cases/mutant_proofs/run.sh $(CHECKS_DIR)/mutant_proofs

# Outputs that drive nothing in the routed netlist, from the hand-off netlist
# checks: only spare cells may.
UNLOADED_KNOWN :=
UNLOADED_LOGS = $(wildcard $(HANDOFF_LOGS)/check_netlist_*.log)
.PHONY: unloaded-check unloaded-check-fault
unloaded-check:
	test -n "$(UNLOADED_LOGS)" || { echo "FAIL unloaded      no netlist check log in $(HANDOFF_LOGS): run make handoff"; exit 1; }
	python3 scripts/unloaded_outputs.py $(UNLOADED_LOGS) --known "$(UNLOADED_KNOWN)"

# a copy of a release layout's netlist check log that names one more output,
# of a cell that is no spare, must fail the check
UNLOADED_FAULT_LOG = $(firstword $(wildcard $(CURDIR)/build/$(DESIGN)/handoff_logs/check_netlist_*.log))
unloaded-check-fault:
	mkdir -p $(CHECKS_DIR)
	test -n "$(UNLOADED_FAULT_LOG)" || { echo "FAIL unloaded_fault  no netlist check log of the release layout: run make handoff"; exit 1; }
	sed -E 's/ ([0-9]+) outputs that drive nothing \(/ \1 outputs that drive nothing (unloaded_buffer\/X /' $(UNLOADED_FAULT_LOG) \
	    | awk '/outputs that drive nothing/ { match($$0, / [0-9]+ outputs/); count = substr($$0, RSTART + 1, RLENGTH - 9); \
	        sub(/ [0-9]+ outputs/, " " count + 1 " outputs") } { print }' > $(CHECKS_DIR)/unloaded_fault_input.log
	if python3 scripts/unloaded_outputs.py $(CHECKS_DIR)/unloaded_fault_input.log > $(CHECKS_DIR)/unloaded_fault.log 2>&1; then \
	    cat $(CHECKS_DIR)/unloaded_fault.log; echo "FAIL unloaded_fault  a log with an unloaded buffer passed"; exit 1; fi
	grep -q 'unloaded_buffer/X' $(CHECKS_DIR)/unloaded_fault.log || { cat $(CHECKS_DIR)/unloaded_fault.log; exit 1; }
	echo "PASS unloaded_fault  an output of a cell that is no spare fails the check: $$(cat $(CHECKS_DIR)/unloaded_fault.log)"

# Design files of the other grades: design.json with clk at the grade's
# period (written by scripts/design_grade.py), which the configurations name
# as design$grade_tag.json, so that the bench and gate simulation of a grade
# run at its own clock. The memory derivative's are design_m512$grade_tag.json,
# with its own wrapper, macro and flow settings.
DESIGN_GRADES := $(filter-out 103,$(SIGNOFF_GRADES))
design_files = $(foreach grade,$(DESIGN_GRADES),python3 scripts/design_grade.py --period $(call grade_period,$(grade)) \
        --out design-$(grade).json $(1) &&) \
    $(foreach grade,$(SIGNOFF_GRADES),python3 scripts/design_grade.py --period $(call grade_period,$(grade)) --memory m512 \
        --out design_m512$(if $(filter-out 103,$(grade)),-$(grade)).json $(1) &&) true
.PHONY: design-grades design-grades-check design-grades-fault
design-grades:
	$(call design_files,)

design-grades-check:
	$(call design_files,--check)

# a grade file left at the base period must fail the check
design-grades-fault:
	mkdir -p $(CHECKS_DIR)/design_grade
	cp design.json $(CHECKS_DIR)/design_grade/stale.json
	if python3 scripts/design_grade.py --period $(call grade_period,120) --out $(CHECKS_DIR)/design_grade/stale.json --check; then \
	    echo "FAIL design_grade_fault  a grade file at the base period passed"; exit 1; fi
	echo "PASS design_grade_fault  a grade file at the base period fails the check"

# Assertion of each reset port against one period of its clock, on the
# hand-off SDF of each corner: every register that it clears, through its
# synchronizer's clear arc, at the register's output, and every output port
# that it reaches. The stream readies, m_map_tvalid and pready must fall
# within half a period, since the testbench asserts each reset at a falling
# edge and reads them at the next rising one. pclk's period is the same in
# every grade.
RESET_BOUND_DIR ?= $(CHECKS_DIR)/reset_bound
RESET_BOUND_PORTS := rst_n=clk:s_mask_tready,s_vec_tready,m_map_tvalid presetn=pclk:pready
pclk_period = $(shell sed -n 's/^create_clock -name pclk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)
.PHONY: reset-bound reset-bound-fault
reset-bound:
	for file in $(GLS_NETLIST) $(GLS_CORNERS:%=$(GLS_SDF_DIR)/$(LAYOUT)_%.sdf); do \
	    test -s $$file || { echo "FAIL reset_bound  no $$file"; exit 1; }; done
	$(MAKE) --no-print-directory reset-bound-arrivals
	python3 scripts/reset_bound.py --layout $(LAYOUT) \
	    $(foreach corner,$(GLS_CORNERS),--arrivals $(corner)=$(RESET_BOUND_DIR)/arrival_$(corner).csv) \
	    $(foreach grade,$(SIGNOFF_GRADES),--grade $(grade)=$(call grade_period,$(grade))) --period pclk=$(pclk_period) \
	    $(RESET_BOUND_PORTS:%=--port %) --listed-fraction 0.5 --out $(RESET_BOUND_DIR)/bound.csv

# the wire into the reset pin of s_vec_tready's register one core period
# later at the slow corner: the check must name that register and the port
RESET_BOUND_FAULT := $(RESET_BOUND_DIR)/late_clear
RESET_BOUND_FAULT_REGISTER := u_vector_buffer.s_vec_tready
reset-bound-fault:
	rm -rf $(RESET_BOUND_FAULT)
	mkdir -p $(RESET_BOUND_FAULT)
	python3 tests/cases/reset_bound_late_clear/delay_clear.py --sdf $(GLS_SDF_DIR)/$(LAYOUT)_slow_1p08V_125C.sdf \
	    --register $(RESET_BOUND_FAULT_REGISTER) --by $(call grade_period,103) \
	    --output $(RESET_BOUND_FAULT)/$(LAYOUT)_slow_1p08V_125C.sdf
	if $(MAKE) --no-print-directory reset-bound GLS_SDF_DIR=$(RESET_BOUND_FAULT) GLS_CORNERS=slow_1p08V_125C \
	    RESET_BOUND_DIR=$(RESET_BOUND_FAULT) > $(RESET_BOUND_FAULT)/check.log 2>&1; then \
	    cat $(RESET_BOUND_FAULT)/check.log; echo "FAIL reset_bound_fault the late clear passed"; exit 1; fi
	grep -E '^FAIL reset_bound ' $(RESET_BOUND_FAULT)/check.log | grep -F -e '$(RESET_BOUND_FAULT_REGISTER)' -e 'port s_vec_tready'; true
	for grade in $(SIGNOFF_GRADES); do \
	    grep -qE "^FAIL reset_bound +$(LAYOUT) slow_1p08V_125C rst_n $$grade: $(RESET_BOUND_FAULT_REGISTER)\S*/Q at " $(RESET_BOUND_FAULT)/check.log \
	        && grep -qE "^FAIL reset_bound +$(LAYOUT) slow_1p08V_125C rst_n $$grade: port s_vec_tready at " $(RESET_BOUND_FAULT)/check.log \
	        || { echo "FAIL reset_bound_fault the late clear of $(RESET_BOUND_FAULT_REGISTER) was not found at grade $$grade"; exit 1; }; \
	done
	echo "PASS reset_bound_fault the late clear of $(RESET_BOUND_FAULT_REGISTER) and s_vec_tready fail the bound at every grade"
