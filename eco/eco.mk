# Release 1.2: the metal-only ECO on the routed release 1.1 layout, which make
# still builds from the frozen RTL and scripts. The RTL and testbench changes
# are patches, applied to a copy.
ECO_NAME := metal_eco
ECO_DIR_REL := build/$(DESIGN)/$(ECO_NAME)
ECO_DIR := $(CURDIR)/$(ECO_DIR_REL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST := $(ECO_SRC)/$(RTL_LIST)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_WORK := $(ECO_DIR)/work
ECO_START_DEF := $(FINAL_DIR)/$(DESIGN).def
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_THREADS := 8

# spares of the APB registers' nearest cluster: nand2, inverter, o21ai
ECO_SPARES := spare_18_nand2_1_0 spare_18_inv_1_0 spare_18_o21ai_1_0
META_FLOW := $(FLOW) FLOW_VARIANT=$(ECO_NAME)
META_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)
META_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)
META_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)
META_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)/$(ECO_NAME)
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: eco-sources eco-synth metal-eco eco-signoff eco-grade eco-only eco-checks eco-handoff

# patched copies of the frozen sources, and a design description that names them
eco-sources: $(ECO_SRC)/sources.sha1

$(ECO_SRC)/sources.sha1: $(ECO_PATCHES) $(RTL_LIST) $(RTL_FILES) tb/region_stabilizer_tb.sv model/region_model.sv design.json
	mkdir -p $(ECO_DIR)
	cat $^ | sha1sum > $(ECO_DIR).sources.sha1
	if ! cmp -s $(ECO_DIR).sources.sha1 $@; then \
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	    sed -i 's#^rtl/#$(ECO_DIR_REL)/src/rtl/#' $(ECO_RTL_LIST) && \
	    python3 eco/design.py design.json $(ECO_DIR_REL)/src > $(ECO_SRC)/design.json && \
	    cp $(ECO_DIR).sources.sha1 $@; \
	fi

# synthesis of the patched RTL at the layout's grade: the reference for equivalence
eco-synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SRC)/sources.sha1 $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(ECO_SYNTH_DIR),$(LANES),$(ECO_RTL_LIST),$(SYNTH_SDC),$(ECO_SYNTH_DIR)/synth.log) \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/area.rpt

# The patch on spares, routed below Metal4 with every other wire held, then
# spliced into the start DEF and finished by the flow's report and GDS steps.
# Only a change in the content of its inputs runs it again.
ECO_INPUTS := $(ECO_START_DEF) $(ECO_RESULTS)/6_final.sdc flow/status_eco.tcl flow/splice_def.py flow/status_eco_load.tcl \
    flow/eco_report.tcl flow/parasitics.tcl constraints/func.sdc constraints/shift.sdc $(SDC_FILES)
eco_timing = env ECO_MODE=$(1) ECO_REPORT_DB=$(2) ECO_REPORT_SDC=$(CURDIR)/constraints/$(1).sdc \
    ECO_REPORT_FILE=$(META_REPORTS)/$(3)_$(1).rpt $(META_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
    RUN_LOG_NAME_STEM=eco_timing_$(3)_$(1) > /dev/null || { tail -n 20 $(META_LOGS)/eco_timing_$(3)_$(1).log; exit 1; }

metal-eco: final
	$(MAKE) --no-print-directory $(ECO_FINAL_DIR)/stamp

$(ECO_FINAL_DIR)/stamp: $(ECO_INPUTS)
	mkdir -p $(ECO_DIR)
	{ cat $(ECO_INPUTS); echo $(ECO_SPARES); } | sha1sum > $(ECO_DIR).inputs.sha1
	if cmp -s $(ECO_DIR).inputs.sha1 $(ECO_FINAL_DIR)/inputs.sha1; then \
	    echo "metal-eco: inputs unchanged, the layout of $$(date -r $(ECO_FINAL_DIR)/inputs.sha1) stands"; \
	else \
	    rm -rf $(ECO_WORK) $(ECO_FINAL_DIR) $(META_RESULTS) $(META_LOGS) $(META_REPORTS) $(META_OBJECTS) && \
	    mkdir -p $(ECO_WORK) $(ECO_FINAL_DIR) $(META_RESULTS) $(META_LOGS) $(META_REPORTS) && \
	    env ECO_LEFS="$(ECO_LEFS)" ECO_START_DEF=$(ECO_START_DEF) ECO_SPARES="$(ECO_SPARES)" ECO_WORK=$(ECO_WORK) \
	        ECO_THREADS=$(ECO_THREADS) \
	        $(OPENROAD_EXE) -no_init -exit flow/status_eco.tcl > $(META_LOGS)/eco_route.log 2>&1 \
	        || { tail -n 30 $(META_LOGS)/eco_route.log; exit 1; }; \
	    test ! -s $(ECO_WORK)/route_drc.rpt || { echo "metal-eco: the router left violations"; head -n 20 $(ECO_WORK)/route_drc.rpt; exit 1; }; \
	    python3 flow/splice_def.py $(ECO_START_DEF) $(ECO_WORK)/scratch.def $(ECO_WORK)/changed_nets.txt \
	        $(ECO_WORK)/spliced.def || exit 1; \
	    env ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/spliced.def ECO_NETS=$(ECO_WORK)/changed_nets.txt \
	        ECO_DB=$(META_RESULTS)/6_1_fill.odb ECO_THREADS=$(ECO_THREADS) \
	        $(OPENROAD_EXE) -no_init -exit flow/status_eco_load.tcl > $(META_LOGS)/eco_load.log 2>&1 \
	        || { tail -n 30 $(META_LOGS)/eco_load.log; exit 1; }; \
	    cp $(ECO_RESULTS)/6_final.sdc $(META_RESULTS)/6_1_fill.sdc && \
	    $(META_FLOW) do-6_report do-gds > $(META_LOGS)/eco_finish.log 2>&1 \
	        || { tail -n 30 $(META_LOGS)/eco_finish.log; exit 1; }; \
	    cp $(META_RESULTS)/6_1_fill.sdc $(META_RESULTS)/6_final.sdc && \
	    for kind in def gds v; do cp $(META_RESULTS)/6_final.$$kind $(ECO_FINAL_DIR)/$(DESIGN).$$kind || exit 1; done; \
	    for mode in func shift; do \
	        $(call eco_timing,$$mode,$(ECO_RESULTS)/6_final.odb,before); \
	        $(call eco_timing,$$mode,$(META_RESULTS)/6_final.odb,after); \
	    done; \
	    cp $(ECO_DIR).inputs.sha1 $(ECO_FINAL_DIR)/inputs.sha1; \
	fi
	grep -h 'FLW-120[89]\|FLW-1213' $(META_LOGS)/eco_route.log $(META_LOGS)/eco_load.log
	for mode in func shift; do head -q -n 2 $(META_REPORTS)/before_$$mode.rpt $(META_REPORTS)/after_$$mode.rpt; done
	touch $@

# sign-off of the ECO at every grade, in folders of its own
eco_out = $(ECO_DIR)/signoff$(if $(filter-out 103,$(1)),-$(1))
eco-signoff-run: metal-eco eco-synth eco-sources
	failed=""; \
	for grade in $(SIGNOFF_GRADES); do \
	    $(MAKE) --no-print-directory eco-grade SIGNOFF_GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff-run: failed at grade$$failed"; exit 1; fi

eco-grade:
	signoff run $(ECO_CONFIG) $(call signoff_vars,$(SIGNOFF_GRADE)) -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) \
	    --out $(call eco_out,$(SIGNOFF_GRADE))

eco-only: metal-eco eco-synth eco-sources
	signoff run $(ECO_CONFIG) $(call signoff_vars,$(SIGNOFF_GRADE)) -j $(SIGNOFF_CORES) --only $(SIGNOFF_ONLY) \
	    --out $(call eco_out,$(SIGNOFF_GRADE))-$(subst $(comma),-,$(SIGNOFF_ONLY))

# the kit's extra DRC rules, once on the ECO's layout
eco-extra-drc:
	signoff run signoff/$(DESIGN)_eco_drc.toml -j $(SIGNOFF_CORES) --only drc --out $(ECO_DIR)/signoff-extra-drc

# the own checks on the ECO's layout: the same targets on its files
ECO_VIEW_VARS := FINAL_DIR=$(ECO_FINAL_DIR) FINAL_RESULTS=$(META_RESULTS) HANDOFF_DB=$(META_RESULTS)/6_final.odb \
    HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_LOGS=$(ECO_DIR)/handoff_logs HANDOFF_FAULTS=$(ECO_DIR)/handoff_faults \
    SPARE_LIST=$(ECO_DIR)/handoff/$(DESIGN)_spares.csv SPARE_LOG=$(ECO_DIR)/spare_list.log SPARE_USED="$(ECO_SPARES)"

.PHONY: eco-handoff eco-handoff-faults eco-views eco-scan-shift eco-check-floorplan eco-xprop eco-clock-report eco-tm2 eco-masks
eco-handoff: metal-eco
	$(MAKE) --no-print-directory handoff $(ECO_VIEW_VARS)

eco-handoff-faults: eco-handoff
	$(MAKE) --no-print-directory handoff-faults $(ECO_VIEW_VARS)

eco-views: eco-handoff
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-scan-shift: metal-eco
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v SCAN_WORK=$(ECO_DIR)/scan_shift

eco-check-floorplan: metal-eco
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def

eco-xprop: metal-eco
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v CHECKS_DIR=$(ECO_DIR)/checks

eco-clock-report: metal-eco
	$(MAKE) --no-print-directory clock-report CLOCK_FINAL_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def FINAL_RESULTS=$(META_RESULTS) \
	    CLOCK_PARASITICS=$(call eco_out,$(LAYOUT_GRADE))/parasitics

eco-tm2: metal-eco
	$(MAKE) --no-print-directory tm2 TM2_GDS=$(ECO_FINAL_DIR)/$(DESIGN).gds

# masks that differ from the start layout: front-end layers and the held
# masks must not
ECO_HELD_LAYERS := Metal4,Via3,Metal5,Via4,TopMetal1,TopVia1
eco-masks: metal-eco
	$(MAKE) --no-print-directory mask-xor MASK_OLD_GDS=build/$(DESIGN)/final/$(DESIGN).gds \
	    MASK_NEW_GDS=$(ECO_DIR_REL)/final/$(DESIGN).gds MASK_TABLE=$(ECO_DIR_REL)/masks.rst MASK_HOLD=$(ECO_HELD_LAYERS) \
	    MASK_THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory mask-xor-cases MASK_OLD_GDS=$(FINAL_DIR)/$(DESIGN).gds MASK_THREADS=$(ECO_THREADS)


# the changed path before and after, at each grade, on sign-off's parasitics
ECO_PATH_PIN := u_apb_registers.prdata[2]$$_DFFE_PP0P_/D
eco_path = env GRADE=$(1) PATH_LEFS="$(ECO_LEFS)" PATH_DEF=$(2) PATH_LIBS="$($(4)_LIB_FILES)" PATH_SDC=$(CURDIR)/constraints/func.sdc \
    PATH_SPEF=$(3) PATH_PIN='$(ECO_PATH_PIN)' PATH_SIDE=$(5) $(OPENROAD_EXE) -no_init -exit scripts/eco_path.tcl
.PHONY: eco-path eco-picture
eco-path: metal-eco
	mkdir -p $(ECO_DIR)/path
	$(foreach grade,$(SIGNOFF_GRADES),\
	    $(call eco_path,$(grade),$(ECO_START_DEF),$(call signoff_out,$(grade))/parasitics/slow_1p08V_125C.spef,SLOW,max) \
	        > $(ECO_DIR)/path/before_$(grade)_setup.rpt && \
	    $(call eco_path,$(grade),$(ECO_START_DEF),$(call signoff_out,$(grade))/parasitics/fast_1p32V_m40C.spef,FAST,min) \
	        > $(ECO_DIR)/path/before_$(grade)_hold.rpt && \
	    $(call eco_path,$(grade),$(ECO_FINAL_DIR)/$(DESIGN).def,$(call eco_out,$(grade))/parasitics/slow_1p08V_125C.spef,SLOW,max) \
	        > $(ECO_DIR)/path/after_$(grade)_setup.rpt && \
	    $(call eco_path,$(grade),$(ECO_FINAL_DIR)/$(DESIGN).def,$(call eco_out,$(grade))/parasitics/fast_1p32V_m40C.spef,FAST,min) \
	        > $(ECO_DIR)/path/after_$(grade)_hold.rpt &&) true
	grep -H 'slack' $(ECO_DIR)/path/*.rpt

ECO_STEPS := eco-handoff eco-signoff-run eco-path eco-handoff-faults eco-scan-shift eco-check-floorplan eco-xprop \
    eco-clock-report eco-tm2 eco-masks

# what the ECO changed on the routed layers, in the window around it, for the run record
ECO_PICTURE_WINDOW := 1180 1310 1330 1550
eco-picture: $(ECO_DIR)/eco_window.png
	mkdir -p runs
	cp $< runs/$(DESIGN)_eco.png

$(ECO_DIR)/eco_window.png: $(FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).gds scripts/eco_picture.py
	$(MASK_PYTHON) scripts/eco_picture.py $(FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).gds $@ \
	    --window $(ECO_PICTURE_WINDOW) --pixels 900
