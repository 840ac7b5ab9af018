# continuous integration: function, the flow through placement, and the checks on its result
SIGNOFF_CONFIG := signoff/region_stabilizer.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := $(CURDIR)/build/signoff

.PHONY: ci ci-function ci-eco ci-layout ci-early unit
CI_STAGES := ci-function ci-eco unit xprop ci-layout ci-early
ci: $(CI_STAGES)
	@echo "ci: $(words $(CI_STAGES)) passed, 0 failed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j 8 --out $(CI_OUT)/ci-function

# the ECO's patched RTL and testbench in their own configuration
ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(CI_OUT)/ci-eco

unit:
	$(UNIT_SIM) rtl/fusion_lane.sv tests/unit/fusion_lane_tb.sv

# the placed database, its constraints and floorplan, and the checks seen failing on broken copies
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-faults
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-scan-faults
	$(MAKE) --no-print-directory tm2-cases xprop-fault latency-fault equiv-fault

ci-early: ci-layout
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,$(LAYOUT_GRADE)) --early $(PLACED_DEF) -j 8 --out $(CI_OUT)/ci-early

# The whole level from a clean checkout: the layout to GDS and its ECO, the sign-off runs, and the own checks on
# both results.
# Every step runs even when one before it fails, and the target fails if any did.
SIGNOFF_STEPS := handoff signoff-run handoff-faults scan-shift check-floorplan xprop-netlist equiv-final clock-report tm2 mutant-proofs sky130-bench \
    $(ECO_STEPS)
.PHONY: signoff
signoff: final metal-eco
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) passed, 0 failed"
