# continuous integration: function, the flow through placement, and the checks on its result
SIGNOFF_CONFIG := signoff/region_stabilizer.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := $(CURDIR)/build/signoff

.PHONY: ci ci-function ci-layout ci-early unit access
CI_STAGES := ci-function unit access xprop ci-layout ci-early
ci: $(CI_STAGES)
	@echo "ci: $(words $(CI_STAGES)) passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j 8 --out $(CI_OUT)/ci-function

unit:
	$(UNIT_SIM) rtl/fusion_lane.sv tests/unit/fusion_lane_tb.sv
	$(MAKE) --no-print-directory unit-fetch unit-fetch-fault

# the workload's SRAM accesses, and the counter's failing cases
access:
	$(MAKE) --no-print-directory access-counts access-counts-fault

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

# The whole level from a clean checkout: the layout to GDS, the sign-off run, and the own checks on its result.
# Every step runs even when one before it fails, and the target fails if any did.
SIGNOFF_STEPS := handoff pins-check signoff-run handoff-faults scan-shift check-floorplan xprop-netlist equiv-final clock-report tm2 mutant-proofs sky130-bench
.PHONY: signoff
signoff: final
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) passed, 0 failed"
