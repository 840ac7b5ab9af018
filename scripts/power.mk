# power by group and by unit, from a sign-off run's own outputs
POWER_RUN ?= $(call signoff_out,$(LAYOUT_GRADE))
POWER_OUT ?= $(CURDIR)/build/power$(LAYOUT_SUFFIX)/$(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_TITLE ?= Power of $(LAYOUT), sign-off run $(notdir $(patsubst %/,%,$(POWER_RUN)))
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

# power with every macro access at the Liberty energy of its kind, from the
# access counts in ACCESS_OUT and this run's breakdown
ACCESS_POWER_TITLE ?= Power of $(LAYOUT) with every macro access counted, sign-off run $(notdir $(patsubst %/,%,$(POWER_RUN)))
ACCESS_POWER_MAKE = make power-per-access POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT) ACCESS_OUT=$(ACCESS_OUT)$(if $(POWER_PERIOD_NS), POWER_PERIOD_NS=$(POWER_PERIOD_NS))
ACCESS_POWER = $(POWER_PYTHON) scripts/access_power.py $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS)) \
    --command "$(ACCESS_POWER_MAKE)"

.PHONY: power-per-access power-per-access-fault
power-per-access: power-breakdown
	$(ACCESS_POWER) --run $(POWER_RUN) --breakdown $(POWER_OUT)/breakdown.csv --counts $(ACCESS_OUT) \
	    --title "$(ACCESS_POWER_TITLE)" --rst $(POWER_OUT)/access_power.rst --csv $(POWER_OUT)/access_power.csv

# copies with a count, a group or the read energy taken out must each stop it
ACCESS_POWER_FAULT ?= $(POWER_OUT)/access_fault
ACCESS_POWER_CASE := tests/cases/access_power
power-per-access-fault: power-breakdown
	rm -rf $(ACCESS_POWER_FAULT)
	$(POWER_PYTHON) $(ACCESS_POWER_CASE)/make_case.py --run $(POWER_RUN) --counts $(ACCESS_OUT) \
	    --breakdown $(POWER_OUT)/breakdown.csv --out $(ACCESS_POWER_FAULT)
	for case in count group energy; do \
	    if $(ACCESS_POWER) --run $(ACCESS_POWER_FAULT)/$$case/run --breakdown $(ACCESS_POWER_FAULT)/$$case/breakdown.csv \
	        --counts $(ACCESS_POWER_FAULT)/$$case/counts --title $$case --rst $(ACCESS_POWER_FAULT)/$$case.rst \
	        --csv $(ACCESS_POWER_FAULT)/$$case.csv > $(ACCESS_POWER_FAULT)/$$case.log 2>&1; then \
	        cat $(ACCESS_POWER_FAULT)/$$case.log; echo "FAIL access_power_fault    the $$case case passed"; exit 1; fi; \
	    cat $(ACCESS_POWER_FAULT)/$$case.log; \
	done
	grep -qF "access_counts.csv has no row for $$(cat $(ACCESS_POWER_FAULT)/count/removed)" $(ACCESS_POWER_FAULT)/count.log \
	    || { echo "FAIL access_power_fault    the count case did not name the missing row"; exit 1; }
	grep -qF "breakdown.csv has no row of the group registers" $(ACCESS_POWER_FAULT)/group.log \
	    || { echo "FAIL access_power_fault    the group case did not name the missing group"; exit 1; }
	grep -qE "pin A_CLK of .* has 0 internal_power entries for a read .* read energy is missing" $(ACCESS_POWER_FAULT)/energy.log \
	    || { echo "FAIL access_power_fault    the energy case did not name the missing read energy"; exit 1; }
	echo "PASS access_power_fault    a missing count, group and read energy each stop the per-access power"

# the memory derivative's power per access before it has a layout: the release
# layout's per-access power at both grades, the derivative's access counts and
# the 512x64 macro's typical Liberty
M512_POWER_103 ?= $(CURDIR)/build/power/signoff
M512_POWER_120 ?= $(CURDIR)/build/power/signoff-120
M512_COUNTS ?= $(CURDIR)/build/$(DESIGN)_m512/access
M512_ESTIMATE ?= runs/power/m512_estimate.rst
M512_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: m512-estimate
m512-estimate:
	$(POWER_PYTHON) scripts/m512_estimate.py --run-103 $(CURDIR)/build/$(DESIGN)/signoff \
	    --run-120 $(CURDIR)/build/$(DESIGN)/signoff-120 --power-103 $(M512_POWER_103) --power-120 $(M512_POWER_120) \
	    --counts $(M512_COUNTS) --liberty $(M512_LIBERTY) --synth-release $(CURDIR)/build/$(DESIGN)/synth/area.rpt \
	    --synth-m512 $(CURDIR)/build/$(DESIGN)_m512/synth/area.rpt --rst $(M512_ESTIMATE) \
	    --command "make m512-estimate M512_POWER_103=$(M512_POWER_103) M512_POWER_120=$(M512_POWER_120) M512_COUNTS=$(M512_COUNTS)"
