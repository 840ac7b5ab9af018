# continuous integration: function, the flow through placement, and the checks on its result
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := $(CURDIR)/build/signoff

.PHONY: ci ci-function ci-function-120 ci-layout ci-early unit access
CI_STAGES := ci-function ci-function-120 unit access xprop ci-layout ci-early ci-compact ci-m512
ci: $(CI_STAGES)
	@echo "ci: $(words $(CI_STAGES)) passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j 8 --out $(CI_OUT)/ci-function

# the bench at the 120 MHz grade's period, from its own design file
ci-function-120:
	$(MAKE) --no-print-directory design-grades-check design-grades-fault
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,120) --only design,bench -j 8 --out $(CI_OUT)/ci-function-120

unit:
	$(UNIT_SIM) rtl/fusion_lane.sv tests/unit/fusion_lane_tb.sv
	$(MAKE) --no-print-directory unit-fetch unit-fetch-fault unit-mutants unit-m512 unit-m512-fault unit-directed \
	    unit-directed-fault

# the workload's SRAM accesses, and the counter's failing cases
access:
	$(MAKE) --no-print-directory access-counts access-counts-fault
	$(MAKE) --no-print-directory LAYOUT=region_stabilizer_m512 ACCESS_OUT=$(ACCESS_OUT)/m512 ACCESS_SAME_AS=$(ACCESS_OUT) access-counts access-counts-m512-fault

# the placed database, its constraints and floorplan, and the checks seen failing on broken copies
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-faults
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-scan-faults
	$(MAKE) --no-print-directory tm2-cases xprop-fault latency-fault window-fault pins-check-fault equiv-fault

ci-early: ci-layout
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,$(LAYOUT_GRADE)) --early $(PLACED_DEF) -j 8 --out $(CI_OUT)/ci-early

# the compact derivative through placement, with its constraint, layout and
# floorplan checks and sign-off's early run on its placed layout
COMPACT := $(DESIGN)_compact
ci-compact: ci-layout
	$(MAKE) --no-print-directory LAYOUT=$(COMPACT) ci-flow
	$(MAKE) --no-print-directory LAYOUT=$(COMPACT) place
	$(MAKE) --no-print-directory LAYOUT=$(COMPACT) check-floorplan
	$(MAKE) --no-print-directory LAYOUT=$(COMPACT) ci-compact-early

ci-compact-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,$(LAYOUT_GRADE)) --early $(PLACED_DEF) -j 8 --out $(CI_OUT)/ci-early$(LAYOUT_SUFFIX)

# the memory derivative through placement from its own synthesis, with the
# same checks, the failing cases of its banks, and sign-off's early run
M512 := $(DESIGN)_m512
ci-m512: ci-layout
	$(MAKE) --no-print-directory LAYOUT=$(M512) ci-flow
	$(MAKE) --no-print-directory LAYOUT=$(M512) ci-faults
	$(MAKE) --no-print-directory LAYOUT=$(M512) place
	$(MAKE) --no-print-directory LAYOUT=$(M512) check-floorplan
	$(MAKE) --no-print-directory LAYOUT=$(M512) check-scan-faults
	$(MAKE) --no-print-directory LAYOUT=$(M512) ci-m512-early

ci-m512-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,$(LAYOUT_GRADE)) --early $(PLACED_DEF) -j 8 --out $(CI_OUT)/ci-early$(LAYOUT_SUFFIX)

# Every layout from a clean checkout: each to GDS, its sign-off runs, and the
# own checks on its result. The steps that read only the RTL run once, with
# the release layout. The layouts run side by side once the synthesis that the
# release and compact layouts share is built, each in a make of its own
# without the jobserver. The memory derivative's own synthesis is built by its
# final step. Every step runs even when one before it fails, a step makes all
# that it can past a failing part, and the target fails if any step did.
SIGNOFF_STEPS := handoff unloaded-check pins-check reset-bound signoff-run handoff-faults scan-shift check-floorplan xprop-netlist equiv-final clock-report tm2 gls unloaded-check-fault mutant-proofs sky130-bench gls-fault reset-bound-fault
SHARED_STEPS := unloaded-check-fault mutant-proofs sky130-bench gls-fault reset-bound-fault
SIGNOFF_STATUS := $(CURDIR)/build/signoff-steps
layout_steps = $(if $(filter $(DESIGN),$(1)),$(SIGNOFF_STEPS),$(filter-out $(SHARED_STEPS),$(SIGNOFF_STEPS)))
.PHONY: signoff $(LAYOUTS:%=signoff-layout-%)
signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory synth
	-$(MAKE) --no-print-directory -j $(words $(LAYOUTS)) $(LAYOUTS:%=signoff-layout-%)
	failed="$$(cat $(LAYOUTS:%=$(SIGNOFF_STATUS)/%.failed))" \
	    && count=$$(cat $(LAYOUTS:%=$(SIGNOFF_STATUS)/%.count) | awk '{ total += $$1 } END { print total }') \
	    || { echo "signoff: a layout left no status"; exit 1; }; \
	if [ -n "$$(echo $$failed)" ]; then echo "signoff: failed:" $$failed; exit 1; fi; \
	echo "signoff: $$count passed, 0 failed"

$(LAYOUTS:%=signoff-layout-%): signoff-layout-%:
	failed=""; count=0; \
	if $(MAKE) -j 1 --no-print-directory LAYOUT=$* final; then \
	    for step in $(call layout_steps,$*); do \
	        count=$$((count + 1)); \
	        $(MAKE) -j 1 -k --no-print-directory LAYOUT=$* $$step || failed="$$failed $*:$$step"; \
	    done; \
	else failed="$$failed $*:final"; fi; \
	echo "$$count" > $(SIGNOFF_STATUS)/$*.count; \
	echo "$$failed" > $(SIGNOFF_STATUS)/$*.failed; \
	echo "signoff: $*: $$count steps, failed:$${failed:- none}"
