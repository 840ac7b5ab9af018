ACCESS_OUT ?= $(BUILD_DIR)/access

# The memory derivative's bank counts must equal the release layout's, frame by
# frame, so its run is compared with a release run's folder.
ACCESS_SAME_AS ?= $(if $(MEMORY),$(CURDIR)/build/$(DESIGN)/access)

# SRAM accesses of the workload run against the fewest the algorithm needs
.PHONY: access-counts access-counts-fault access-counts-m512-fault
access-counts:
	env ACCESS_SIM="$(ACCESS_SIM)" python3 tests/access/run.py --rtl-list $(RTL_LIST) --out $(ACCESS_OUT)$(if $(MEMORY), \
	    --memory $(MEMORY))$(if $(ACCESS_SAME_AS), --same-as $(ACCESS_SAME_AS))

# changed copies of the RTL, and a run that breaks the operating condition
access-counts-fault:
	env ACCESS_SIM="$(ACCESS_SIM)" tests/access/faults.sh $(ACCESS_OUT)/faults

# the memory derivative's wrapper with both macros of a bank enabled, and with
# the unselected macro's read enable raised
access-counts-m512-fault:
	env ACCESS_SIM="$(ACCESS_SIM)" tests/cases/access_m512/faults.sh $(ACCESS_OUT)/m512_faults
