# power by group and by unit, from a sign-off run's own outputs
POWER_RUN ?= $(call signoff_out,$(LAYOUT_GRADE))
POWER_OUT ?= $(CURDIR)/build/power/$(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_TITLE ?= Power of $(DESIGN), sign-off run $(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_PYTHON ?= python3
POWER_THREADS ?= 2

# The run is loaded in the program that sign-off's power check ran, so that
# each instance's power matches its instances.tsv.
POWER_EXE ?= openroad

# a run of the power check alone gives no period: POWER_PERIOD_NS names it
POWER_PERIOD_NS ?=
POWER_BREAKDOWN = $(POWER_PYTHON) scripts/power_breakdown.py --work $(POWER_OUT) \
    $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS))

.PHONY: power-breakdown power-breakdown-fault
power-breakdown: $(POWER_OUT)/cells.tsv
	$(POWER_BREAKDOWN) --run $(POWER_RUN) --title "$(POWER_TITLE)" \
	    --rst $(POWER_OUT)/breakdown.rst --csv $(POWER_OUT)/breakdown.csv

$(POWER_OUT)/cells.tsv: $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json scripts/power_breakdown.tcl
	mkdir -p $(POWER_OUT)
	env POWER_RUN=$(POWER_RUN) POWER_WORK=$(POWER_OUT) \
	    $(POWER_EXE) -no_init -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl > $(POWER_OUT)/power_breakdown.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(POWER_OUT)/power_breakdown.log; exit 1; }
	grep '^power_breakdown:' $(POWER_OUT)/power_breakdown.log

# a copy of instances.tsv one line short, and one of report.json with its
# total 0.2% higher, must each stop the breakdown with its own message
POWER_FAULT ?= $(POWER_OUT)/fault
POWER_CASE := tests/cases/power_breakdown_short
power-breakdown-fault: $(POWER_OUT)/cells.tsv
	rm -rf $(POWER_FAULT)
	$(POWER_PYTHON) $(POWER_CASE)/make_case.py $(POWER_RUN) $(POWER_FAULT)
	for case in short high; do \
	    if $(POWER_BREAKDOWN) --run $(POWER_FAULT)/$$case --title $$case --rst $(POWER_FAULT)/$$case.rst \
	        --csv $(POWER_FAULT)/$$case.csv > $(POWER_FAULT)/$$case.log 2>&1; then \
	        cat $(POWER_FAULT)/$$case.log; echo "FAIL power_fault    the $$case run passed"; exit 1; fi; \
	    cat $(POWER_FAULT)/$$case.log; \
	done
	grep -qF "instances.tsv has no line for 1 of the layout's instances (first $$(cat $(POWER_FAULT)/short/removed))" \
	    $(POWER_FAULT)/short.log || { echo "FAIL power_fault    the short run did not name the missing instance"; exit 1; }
	grep -qE 'report.json gives power_mw .* more than 0.1% apart' $(POWER_FAULT)/high.log \
	    || { echo "FAIL power_fault    the high total was not found"; exit 1; }
	echo "PASS power_fault    a missing instance and a total 0.2% off both stop the breakdown"
