ACCESS_OUT ?= $(BUILD_DIR)/access

# SRAM accesses of the workload run against the fewest the algorithm needs
.PHONY: access-counts access-counts-fault
access-counts:
	env ACCESS_SIM="$(ACCESS_SIM)" python3 tests/access/run.py --rtl-list $(RTL_LIST) --out $(ACCESS_OUT)

# changed copies of the RTL, and a run that breaks the operating condition
access-counts-fault:
	env ACCESS_SIM="$(ACCESS_SIM)" tests/access/faults.sh $(ACCESS_OUT)/faults
