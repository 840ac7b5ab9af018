# hand-off views of the final layout
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_DB := $(FINAL_RESULTS)/6_final.odb
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES := func shift
# one timing model and one standalone SDC for each mode and corner
HANDOFF_NAMES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))
RC_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ANTENNA_CELLS := sg13g2_antennanp
MODEL_TOLERANCE := 0.005
STA_EXE ?= sta
LEF_CHECK_EXE ?= openroad

# Liberty of each corner. The SRAM's fast view is characterized at -55 C, the
# nearest to the cells' -40 C.
HANDOFF_LIBS_slow_1p08V_125C := $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast_1p32V_m40C := $(FAST_LIB_FILES)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).lef \
    $(HANDOFF_NAMES:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) $(HANDOFF_SPEF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
    $(HANDOFF_NAMES:%=$(HANDOFF_DIR)/%.sdc) $(HANDOFF_DIR)/clock_insertion.rst $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
HANDOFF_CHECKS := $(HANDOFF_LOGS)/lef.check $(HANDOFF_NAMES:%=$(HANDOFF_LOGS)/liberty_%.check) \
    $(HANDOFF_NAMES:%=$(HANDOFF_LOGS)/netlist_%.check)

.PHONY: handoff handoff-faults
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	$(foreach mode,$(HANDOFF_MODES),$(call corner_order,min,$(HANDOFF_LOGS),$(mode)) && \
	    $(call corner_order,max,$(HANDOFF_LOGS),$(mode)) &&) true
	cat $(HANDOFF_CHECKS)
	cat $(HANDOFF_LOGS)/times.txt
	ls -l $(HANDOFF_VIEWS)

# $(call handoff_step,NAME,COMMAND,OUTPUTS): runs a step into its log and adds
# its time to times.txt. An error in the log, a warning of sta, or an output
# missing or empty fails it.
handoff_step = mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS); \
    start=$$(date +%s.%N); \
    $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
    if grep -E '^(\[ERROR|Error|Warning|FAIL)' $(HANDOFF_LOGS)/$(1).log; then exit 1; fi; \
    for file in $(3); do test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; done; \
    sed -i '/^$(1) /d' $(HANDOFF_LOGS)/times.txt 2>/dev/null; \
    echo "$(1) $$(date +%s.%N) $$start" | awk '{ printf "%s %.1f s\n", $$1, $$2 - $$3 }' >> $(HANDOFF_LOGS)/times.txt

# layout and netlist, which must be those of the flow's final database
$(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/$(DESIGN).%: $(FINAL_DIR)/$(DESIGN).% $(HANDOFF_DB)
	cmp -s $< $(FINAL_RESULTS)/6_final.$* || { echo "$< is not the flow's final $*: run make final"; exit 1; }
	$(call handoff_step,copy_$*,cp $< $@,$@)

# scan chain order, from scan_in to scan_out, as stitched after placement
$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(FLOW_RESULTS)/scan_chains.txt
	$(call handoff_step,copy_scan_chains,cp $< $@,$@)

# LEF abstract, with the antenna figures of the cells' pins that each port reaches
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DB) flow/abstract_lef.tcl
	$(call handoff_step,lef,env ABSTRACT_DB=$(HANDOFF_DB) ABSTRACT_LEF=$@ \
	    $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/abstract_lef.tcl,$@)

# Liberty and SPEF, one mode and corner a session, with only that corner's
# libraries loaded. With several corners in one session the fast view gets the
# slow clock to output. The functional session extracts the corner's SPEF and
# the shift session reads it. The SPEF of the typical corner stays with the
# logs.
# $(call timing_view,MODE,CORNER,LIBS,SDC,LIBERTY,SPEF,SDC_RECORD,EXTRACT,FIGURES)
timing_view = env VIEW_LIBS="$(3)" VIEW_DB=$(HANDOFF_DB) VIEW_SDC=$(4) VIEW_SDC_RECORD=$(7) VIEW_MODE=$(1) \
    VIEW_CORNER=$(2) VIEW_RULES=$(RC_RULES) VIEW_TECH_LEF=$(TECH_LEF) VIEW_SPEF=$(6) VIEW_EXTRACT=$(8) VIEW_LIBERTY=$(5) VIEW_FIGURES=$(9) \
    $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/timing_view.tcl
# the constraints that a view was written from, as the session read them
no_driving_cell = if grep -l set_driving_cell $(1); then echo "a view was written with a driving cell"; exit 1; fi
handoff_spef = $(if $(filter $(1),$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR),$(HANDOFF_LOGS))/$(DESIGN)_$(1).spef
# $(call handoff_model,MODE,CORNER,EXTRACT)
handoff_model = $(call handoff_step,liberty_$(1)_$(2),$(call timing_view,$(1),$(2),$(HANDOFF_LIBS_$(2)),$(CURDIR)/constraints/abstract_$(1).sdc,$@,$(call \
	    handoff_spef,$(2)),$(HANDOFF_LOGS)/abstract_$(1)_$(2).sdc,$(3),$(HANDOFF_LOGS)/block_$(1)_$(2).txt),$@ $(call \
	    handoff_spef,$(2)) $(HANDOFF_LOGS)/block_$(1)_$(2).txt); \
	if grep -E '$(NAME_MISMATCH)' $(HANDOFF_LOGS)/liberty_$(1)_$(2).log; then echo "abstract_$(1).sdc names what the design lacks"; exit 1; fi; \
	$(call no_driving_cell,$(HANDOFF_LOGS)/abstract_$(1)_$(2).sdc)

$(HANDOFF_DIR)/$(DESIGN)_func_%.lib: $(HANDOFF_DB) flow/timing_view.tcl flow/parasitics.tcl constraints/abstract_func.sdc constraints/func.sdc \
    constraints/interfaces.sdc
	$(call handoff_model,func,$*,1)

$(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(HANDOFF_DIR)/$(DESIGN)_func_%.lib $(HANDOFF_DB) flow/timing_view.tcl \
    constraints/abstract_shift.sdc constraints/shift.sdc constraints/interfaces.sdc
	$(call handoff_model,shift,$*,0)

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/$(DESIGN)_func_%.lib
	test -s $@

# Standalone constraints of each mode and corner, with the mean clock arrival
# that sign-off's helper gives measured on the routed layout and written in as
# numbers. The integrator pairs each with the same corner's timing model and
# SPEF, and needs no helper.
# $(call standalone_sdc,MODE,CORNER)
standalone_sdc = $(call handoff_step,sdc_$(1)_$(2),env SDC_LIBS="$(HANDOFF_LIBS_$(2))" SDC_DB=$(HANDOFF_DB) \
    SDC_SOURCE=$(CURDIR)/constraints/$(1).sdc SDC_SPEF=$(call handoff_spef,$(2)) SDC_CORNER=$(2) SDC_FILE=$@ \
    SDC_FIGURES=$(HANDOFF_LOGS)/arrival_$(1)_$(2).txt \
    $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/standalone_sdc.tcl,$@ $(HANDOFF_LOGS)/arrival_$(1)_$(2).txt)

$(HANDOFF_DIR)/func_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_func_%.lib flow/standalone_sdc.tcl constraints/func.sdc constraints/interfaces.sdc
	$(call standalone_sdc,func,$*)

$(HANDOFF_DIR)/shift_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_func_%.lib flow/standalone_sdc.tcl constraints/shift.sdc constraints/interfaces.sdc
	$(call standalone_sdc,shift,$*)

# insertion delays and mean arrivals of every view, for the integration notes
$(HANDOFF_DIR)/clock_insertion.rst: $(HANDOFF_NAMES:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) $(HANDOFF_NAMES:%=$(HANDOFF_DIR)/%.sdc) \
    flow/insertion_table.tcl
	$(call handoff_step,insertion_table,env TABLE_MODES="$(HANDOFF_MODES)" TABLE_CORNERS="$(HANDOFF_CORNERS)" \
	    tclsh flow/insertion_table.tcl $@ $(HANDOFF_LOGS),$@)

# checks: the ports, outline, notch and antenna figures of the LEF, the ports
# of each Liberty and a timing run on it in a wrapper, against the block's own
# clock to output, and the netlist with each standalone SDC and its parasitics
HANDOFF_WRAPPER := $(HANDOFF_LOGS)/$(DESIGN)_wrapper.v
$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/$(DESIGN).v flow/handoff_wrapper.tcl
	$(call handoff_step,wrapper,env WRAPPER_DESIGN=$(DESIGN) WRAPPER_NETLIST=$< WRAPPER_FILE=$@ \
	    tclsh flow/handoff_wrapper.tcl,$@)

# $(call check_lef,LEF)
check_lef = env CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(1) CHECK_DESIGN=$(DESIGN) CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def \
    CHECK_WRAPPER=$(HANDOFF_WRAPPER) $(LEF_CHECK_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/check_abstract_lef.tcl
$(HANDOFF_LOGS)/lef.check: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_WRAPPER) $(FINAL_DIR)/$(DESIGN).def flow/check_abstract_lef.tcl
	$(call handoff_step,check_lef,$(call check_lef,$<),)
	sed -n 's/^\[INFO FLW-0875\] /PASS /p' $(HANDOFF_LOGS)/check_lef.log > $@
	test -s $@

# $(call check_liberty,VIEW,LIBERTY,FIGURES)
check_liberty = env CHECK_LIBERTY=$(2) CHECK_MODE=$(call view_mode,$(1)) CHECK_CORNER=$(call view_corner,$(1)) \
    CHECK_DESIGN=$(DESIGN) CHECK_WRAPPER=$(HANDOFF_WRAPPER) CHECK_FIGURES=$(3) CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
    CHECK_SDC=$(CURDIR)/constraints/abstract_$(call view_mode,$(1)).sdc $(STA_EXE) -no_init -no_splash -exit flow/check_timing_view.tcl
$(HANDOFF_LOGS)/liberty_%.check: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WRAPPER) flow/check_timing_view.tcl
	$(call handoff_step,check_liberty_$*,$(call check_liberty,$*,$<,$(HANDOFF_LOGS)/block_$*.txt),)
	grep '^PASS' $(HANDOFF_LOGS)/check_liberty_$*.log > $@

# $(call check_netlist,LIBS,SDC,SPEF)
check_netlist = env CHECK_LIBS="$(1)" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v CHECK_DESIGN=$(DESIGN) CHECK_SDC=$(2) \
    CHECK_SPEF=$(3) CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def CHECK_PHYSICAL_MASTERS="$(ANTENNA_CELLS)" \
    $(STA_EXE) -no_init -no_splash -exit flow/check_netlist_view.tcl
$(HANDOFF_LOGS)/netlist_%.check: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/%.sdc $(FINAL_DIR)/$(DESIGN).def flow/check_netlist_view.tcl
	$(call handoff_step,check_netlist_$*,$(call check_netlist,$(HANDOFF_LIBS_$(call view_corner,$*)),$(HANDOFF_DIR)/$*.sdc,$(call \
	    handoff_spef,$(call view_corner,$*))),)
	grep '^PASS' $(HANDOFF_LOGS)/check_netlist_$*.log > $@

# $(call corner_order,min|max,DIR,MODE): the earliest or the latest clock to
# output must fall from the slow view to the fast one, or a view took another
# corner's libraries
corner_order = awk -v side=$(1) '{ for (i = 1; i < NF; i++) if ($$i == "output") value[$$3] = side == "min" ? $$(i + 1) : $$(i + 3) } \
    END { if (!(value["$(word 1,$(HANDOFF_CORNERS))"] > value["$(word 2,$(HANDOFF_CORNERS))"] && \
                value["$(word 2,$(HANDOFF_CORNERS))"] > value["$(word 3,$(HANDOFF_CORNERS))"])) { \
            print "FAIL the $(1) clock to output of $(3) does not fall from the slow view to the fast one"; exit 1 } }' \
    $(HANDOFF_CORNERS:%=$(2)/liberty_$(3)_%.check)

# The checks above, each on a broken copy of its view, must fail.
HANDOFF_FAULTS := $(BUILD_DIR)/handoff_faults
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
FAST_VIEW := $(HANDOFF_DIR)/$(DESIGN)_func_fast_1p32V_m40C
FAST_SDC := $(HANDOFF_DIR)/func_fast_1p32V_m40C.sdc
FAST_SPEF := $(HANDOFF_DIR)/$(DESIGN)_fast_1p32V_m40C.spef
LEF_FAULTS := notch_obstruction notch_pin antenna_missing pin_renamed
handoff-faults: handoff
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/pin_missing.lef
	sed '/^    LAYER Metal3 ;$$/,+2d' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/layer_open.lef
	sed '/^    LAYER OVERLAP ;$$/{n;n;d}' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/outline_cut.lef
	sed 's/^  END$$/    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n  END/' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/chip_layer_blocked.lef
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/supply_layer.lef
	for fault in $(LEF_FAULTS); do \
	    tclsh tests/cases/abstract_lef_faults/break_lef.tcl $$fault $(HANDOFF_LEF) $(HANDOFF_FAULTS)/$$fault.lef || exit 1; \
	done
	for fault in pin_missing layer_open outline_cut chip_layer_blocked supply_layer $(LEF_FAULTS); do \
	    if $(call check_lef,$(HANDOFF_FAULTS)/$$fault.lef) > $(HANDOFF_FAULTS)/$$fault.log 2>&1; then \
	        echo "the $$fault LEF passed"; exit 1; fi; \
	    echo "the $$fault LEF fails as it should:"; grep -E 'FLW-087[34]|ERROR' $(HANDOFF_FAULTS)/$$fault.log | head -n 3; \
	done
	awk '/^    pin\("m_map_tlast"\)/ { skip = 1 } !skip { print } skip && /^    }$$/ { skip = 0 }' \
	    $(FAST_VIEW).lib > $(HANDOFF_FAULTS)/pin_missing.lib
	if $(call check_liberty,func_fast_1p32V_m40C,$(HANDOFF_FAULTS)/pin_missing.lib,$(HANDOFF_LOGS)/block_func_fast_1p32V_m40C.txt) \
	    > $(HANDOFF_FAULTS)/pin_missing_lib.log 2>&1; then echo "the Liberty without a pin passed"; exit 1; fi
	echo "the Liberty without a pin fails as it should:"; grep FAIL $(HANDOFF_FAULTS)/pin_missing_lib.log | head -n 3
	sed '/^      clock_insertion_delay_max : /s/: [0-9.]*;/: 0.5;/' $(FAST_VIEW).lib > $(HANDOFF_FAULTS)/insertion_wrong.lib
	if $(call check_liberty,func_fast_1p32V_m40C,$(HANDOFF_FAULTS)/insertion_wrong.lib,$(HANDOFF_LOGS)/block_func_fast_1p32V_m40C.txt) \
	    > $(HANDOFF_FAULTS)/insertion_wrong.log 2>&1; then echo "the Liberty with a wrong insertion delay passed"; exit 1; fi
	echo "the Liberty with a wrong insertion delay fails as it should:"; grep FAIL $(HANDOFF_FAULTS)/insertion_wrong.log | head -n 3
	$(call timing_view,func,fast_1p32V_m40C,$(SLOW_LIB_FILES),$(CURDIR)/constraints/abstract_func.sdc,$(HANDOFF_FAULTS)/slow_as_fast.lib,$(FAST_SPEF),$(HANDOFF_FAULTS)/slow_as_fast.sdc,0,$(HANDOFF_FAULTS)/slow_as_fast.txt) \
	    > $(HANDOFF_FAULTS)/slow_as_fast.log 2>&1
	mkdir -p $(HANDOFF_FAULTS)/corners
	cp $(HANDOFF_LOGS)/liberty_func_slow_1p08V_125C.check $(HANDOFF_LOGS)/liberty_func_typ_1p20V_25C.check $(HANDOFF_FAULTS)/corners
	$(call check_liberty,func_fast_1p32V_m40C,$(HANDOFF_FAULTS)/slow_as_fast.lib,$(HANDOFF_FAULTS)/slow_as_fast.txt) | grep '^PASS' \
	    > $(HANDOFF_FAULTS)/corners/liberty_func_fast_1p32V_m40C.check
	if $(call corner_order,max,$(HANDOFF_FAULTS)/corners,func); then echo "a fast view with the slow libraries passed"; exit 1; fi
	echo "the fast view with the slow libraries fails as it should"
	$(call timing_view,func,fast_1p32V_m40C,$(FAST_LIB_FILES),$(CURDIR)/constraints/func.sdc,$(HANDOFF_FAULTS)/driven.lib,$(FAST_SPEF),$(HANDOFF_FAULTS)/driven.sdc,0,$(HANDOFF_FAULTS)/driven.txt) \
	    > $(HANDOFF_FAULTS)/driven.log 2>&1
	if ( $(call no_driving_cell,$(HANDOFF_FAULTS)/driven.sdc) ); then echo "a view written with a driving cell passed"; exit 1; fi
	echo "the view written from func.sdc fails as it should"
	sed 's/get_ports test_mode/get_ports test_mod/' $(FAST_SDC) > $(HANDOFF_FAULTS)/unmatched.sdc
	if $(call check_netlist,$(FAST_LIB_FILES),$(HANDOFF_FAULTS)/unmatched.sdc,$(FAST_SPEF)) > $(HANDOFF_FAULTS)/sdc.log 2>&1; then \
	    echo "an SDC that names a missing port passed"; exit 1; fi
	echo "the SDC that names a missing port fails as it should:"; grep FAIL $(HANDOFF_FAULTS)/sdc.log
	if $(call check_netlist,$(FAST_LIB_FILES),$(CURDIR)/constraints/func.sdc,$(FAST_SPEF)) > $(HANDOFF_FAULTS)/helper.log 2>&1; then \
	    echo "an SDC that sources the sign-off helper passed"; exit 1; fi
	echo "the SDC that sources other files fails as it should:"; grep FAIL $(HANDOFF_FAULTS)/helper.log
	sed '0,/^\*1 _00001_$$/s//*1 missing_net/' $(FAST_SPEF) > $(HANDOFF_FAULTS)/renamed.spef
	if $(call check_netlist,$(FAST_LIB_FILES),$(FAST_SDC),$(HANDOFF_FAULTS)/renamed.spef) > $(HANDOFF_FAULTS)/spef.log 2>&1; then \
	    echo "a SPEF that names a missing net passed"; exit 1; fi
	echo "the SPEF that names a missing net fails as it should:"; grep FAIL $(HANDOFF_FAULTS)/spef.log
