# simulation: the four-state reset check and the latency case
export XPROP_SIM := poppy sim --top xprop_tb --seed 1 -nospecify
LATENCY_SIM := poppy sim --top region_stabilizer_tb --seed 1 -nospecify

# equivalence of the CI flow's last netlist and of the routed netlist with the RTL
EQUIV_RUN := tools/equiv/run.sh
EQUIV_BUDGET_S ?= 600
EQUIV_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v
EQUIV_FINAL_NETLIST ?= $(BUILD_DIR)/final/$(LAYOUT).v
EQUIV_WORK := $(CURDIR)/build/checks$(LAYOUT_SUFFIX)/equiv

.PHONY: equiv equiv-final equiv-fault
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --rtl-list $(RTL_LIST) \
	    --work $(EQUIV_WORK)/gp --budget $(EQUIV_BUDGET_S)

# The routed netlist that make final writes, outside CI. A proof straight from
# the RTL ran out of a 2,400 s budget, so it goes through the placed netlist of the
# same run: the RTL against that, then the routed netlist against it cell for cell.
equiv-final: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	$(EQUIV_RUN) --netlist $(EQUIV_FINAL_NETLIST) --via $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --rtl-list $(RTL_LIST) --work $(EQUIV_WORK)/final --budget $(EQUIV_BUDGET_S)

# one gate of the CI netlist changed: the check must find the difference
equiv-fault: $(EQUIV_NETLIST) $(SYNTH_DIR)/synth.v
	mkdir -p $(EQUIV_WORK)/fault
	python3 tests/cases/equiv_changed_gate/change_gate.py $(EQUIV_NETLIST) $(EQUIV_WORK)/fault/changed.v
	if $(EQUIV_RUN) --netlist $(EQUIV_WORK)/fault/changed.v --stages $(SYNTH_DIR)/stages --rtl-list $(RTL_LIST) \
	    --work $(EQUIV_WORK)/fault/run --budget $(EQUIV_BUDGET_S) > $(EQUIV_WORK)/fault/check.log 2>&1; then \
	    cat $(EQUIV_WORK)/fault/check.log; echo "FAIL equiv_fault a netlist with a changed gate passed"; exit 1; fi
	grep -E '^(PASS|FAIL) ' $(EQUIV_WORK)/fault/check.log
	grep -qE '^FAIL equiv +changed.v differs from the RTL' $(EQUIV_WORK)/fault/check.log \
	    || { echo "FAIL equiv_fault the check did not find the difference"; exit 1; }
	echo "PASS equiv_fault the changed gate is found"
