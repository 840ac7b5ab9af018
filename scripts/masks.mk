# masks that differ between two GDS files of the block, layer by layer
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_THREADS ?= 4
MASK_OLD_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
MASK_NEW_GDS ?=
MASK_TABLE ?= $(CURDIR)/build/checks/masks/masks.rst
MASK_HOLD ?=
MASK_XOR = $(MASK_PYTHON) scripts/mask_xor.py --threads $(MASK_THREADS)

.PHONY: mask-xor mask-xor-cases
mask-xor:
	test -n "$(MASK_NEW_GDS)" || { echo "FAIL mask_xor       MASK_NEW_GDS names no GDS to compare"; exit 1; }
	$(MASK_XOR) $(MASK_OLD_GDS) $(MASK_NEW_GDS) --table $(MASK_TABLE) --csv $(basename $(MASK_TABLE)).csv \
	    $(if $(MASK_HOLD),--hold $(MASK_HOLD))

# A copy written again by KLayout must pass with no change. A logic cell moved
# by 4.8 um must fail on front-end masks. A Metal2 rectangle added, a Metal3
# shape removed and a Metal4 wire cut in two must fail on Metal2 alone when
# Metal2 is held.
MASK_CASES := $(CURDIR)/build/checks/masks
MASK_CASE_GDS := tests/cases/mask_moved_cell/make_gds.py
mask-xor-cases:
	mkdir -p $(MASK_CASES)
	for case in copy moved metal; do \
	    $(MASK_PYTHON) $(MASK_CASE_GDS) $$case $(MASK_OLD_GDS) $(MASK_CASES)/$$case.gds || exit 1; \
	done
	$(MASK_XOR) $(MASK_OLD_GDS) $(MASK_CASES)/copy.gds --table $(MASK_CASES)/copy.rst > $(MASK_CASES)/copy.log 2>&1 \
	    || { cat $(MASK_CASES)/copy.log; echo "FAIL mask_cases     the copy did not pass"; exit 1; }
	grep -q '^PASS mask_xor .* 0 changed,' $(MASK_CASES)/copy.log \
	    || { cat $(MASK_CASES)/copy.log; echo "FAIL mask_cases     the copy differs"; exit 1; }
	status=0; $(MASK_XOR) $(MASK_OLD_GDS) $(MASK_CASES)/moved.gds --table $(MASK_CASES)/moved.rst \
	    > $(MASK_CASES)/moved.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(MASK_CASES)/moved.log; echo "FAIL mask_cases     the moved cell ended with $$status, not 1"; exit 1; fi
	grep '^FAIL ' $(MASK_CASES)/moved.log
	grep -qE '^FAIL (Activ|GatPoly|Cont)\.drawing .* front-end mask changed' $(MASK_CASES)/moved.log \
	    || { echo "FAIL mask_cases     the moved cell named no front-end mask"; exit 1; }
	status=0; $(MASK_XOR) $(MASK_OLD_GDS) $(MASK_CASES)/metal.gds --table $(MASK_CASES)/metal.rst --hold Metal2 \
	    > $(MASK_CASES)/metal.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(MASK_CASES)/metal.log; echo "FAIL mask_cases     held Metal2 ended with $$status, not 1"; exit 1; fi
	grep -E '^(FAIL|changed) ' $(MASK_CASES)/metal.log
	grep -q '^FAIL Metal2.drawing .* held layer changed' $(MASK_CASES)/metal.log \
	    && grep -q '^changed Metal3.drawing ' $(MASK_CASES)/metal.log \
	    && [ $$(grep -c '^FAIL ' $(MASK_CASES)/metal.log) -eq 2 ] \
	    && [ $$(grep -c '^changed ' $(MASK_CASES)/metal.log) -eq 1 ] \
	    || { echo "FAIL mask_cases     the metal edit gave other changes than Metal2 held and Metal3"; exit 1; }
	echo "PASS mask_cases     the copy passes unchanged, the moved cell fails on front-end masks, held Metal2 fails"
