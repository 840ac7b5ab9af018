DESIGN := region_stabilizer
comma := ,

# Layouts: the release outline and the compact derivative, two layouts of one
# netlist, and the memory derivative, whose map banks each take two 512x64
# macros through a wrapper of its own, in the release outline. Each layout
# has its settings in flow/ (the derivatives in flow/compact/ and flow/m512/);
# the first two share one synthesis, the memory derivative has its own. Every
# layout result goes to build/LAYOUT.
LAYOUTS := $(DESIGN) $(DESIGN)_compact $(DESIGN)_m512
LAYOUT ?= $(DESIGN)
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT must be one of $(LAYOUTS))
endif
LAYOUT_SUFFIX := $(patsubst $(DESIGN)%,%,$(LAYOUT))
FLOW_CONFIG := flow/$(if $(LAYOUT_SUFFIX),$(patsubst _%,%,$(LAYOUT_SUFFIX))/)config.mk
FLOW_SETTINGS := $(sort flow/config.mk $(FLOW_CONFIG))
LANES ?= 4
# the memory derivative's RTL differs only in its SRAM wrapper
MEMORY := $(if $(filter $(DESIGN)_m512,$(LAYOUT)),m512)
SRAM_CELL := RM_IHPSG13_1P_$(if $(MEMORY),512x64,1024x64)_c2_bm_bist
RTL_LIST ?= rtl/region_stabilizer_ihp$(if $(MEMORY),_$(MEMORY)).f
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Speed grades: the core clock in MHz (constraints/grade.tcl). Synthesis and
# the layout close at the fastest grade, and sign-off runs the same layout at
# every grade, each but 103 as the configuration's variant LAYOUT-GRADE.
LAYOUT_GRADE := 120
SIGNOFF_GRADES := 120 103
export GRADE := $(LAYOUT_GRADE)
BUILD_DIR := $(CURDIR)/build/$(LAYOUT)
grade_period = $(shell echo 'set ::GRADE $(1); source constraints/grade.tcl; puts $$clk_grade_period' | tclsh)
signoff_vars = $(if $(filter-out 103,$(1)),-D grade=$(1) -D grade_tag=-$(1) -D period=$(call grade_period,$(1)))
signoff_out = $(BUILD_DIR)/signoff$(if $(filter-out 103,$(1)),-$(1))
VARIANT := $(if $(filter-out 4,$(LANES)),_lanes$(LANES))
SYNTH_DIR := $(CURDIR)/build/$(DESIGN)$(if $(MEMORY),_$(MEMORY))/synth$(VARIANT)
FLOW_WORK := $(BUILD_DIR)/flow$(VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base

include tools/tools.mk

# the flow's settings, also for the checks below
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
WORK_HOME := $(FLOW_WORK)
include $(FLOW_CONFIG)

.PHONY: all synth floorplan place cts grt route final signoff-run signoff-grade signoff-only signoff-extra-drc spare-list timing picture picture-final power-sources def ci-flow ci-checks ci-faults clean FORCE
all: place

# synthesis
RTL_FILES := $(shell sed -e 's/\#.*//' -e '/^+/d' $(RTL_LIST) 2>/dev/null)
SYNTH_SDC := constraints/flow.sdc
SDC_FILES := $(SYNTH_SDC) constraints/grade.tcl constraints/interfaces.sdc

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(RTL_LIST),$(SYNTH_SDC),$(SYNTH_DIR)/synth.log) \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/area.rpt

# layout with OpenROAD-flow-scripts
# The flow starts from the synthesized netlist. Its own synthesis outputs are
# written here and passed to make with -o, so a later call never redoes them,
# and any new netlist or constraint restarts the flow from its first stage.
FLOW := $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Only a change in content restarts the flow: a netlist synthesized again
# from unchanged RTL keeps every stage. Each layout reads constraints of its
# own, which add the reset's assertion to synthesis's.
FLOW_SDC := constraints/layout.sdc
FLOW_INPUTS := $(SYNTH_DIR)/synth.v $(FLOW_SDC) $(SYNTH_SDC) constraints/grade.tcl constraints/interfaces.sdc \
    $(FLOW_SETTINGS)
$(FLOW_RESULTS)/inputs.stamp: $(FLOW_INPUTS)
	mkdir -p $(BUILD_DIR)
	cat $(FLOW_INPUTS) | sha1sum > $(BUILD_DIR)/flow_inputs.sha1
	if ! cmp -s $(BUILD_DIR)/flow_inputs.sha1 $(FLOW_RESULTS)/inputs.sha1; then \
	    rm -rf $(FLOW_WORK) && mkdir -p $(FLOW_RESULTS) && \
	    cp -p $(SYNTH_DIR)/synth.v $(FLOW_RESULTS)/1_2_yosys.v && \
	    echo "source $(CURDIR)/$(FLOW_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc && \
	    cp $(BUILD_DIR)/flow_inputs.sha1 $(FLOW_RESULTS)/inputs.sha1; \
	fi
	touch $@

floorplan: $(FLOW_RESULTS)/inputs.stamp
	$(FLOW) floorplan

place: $(FLOW_RESULTS)/inputs.stamp
	$(FLOW) place

cts: $(FLOW_RESULTS)/inputs.stamp
	$(FLOW) cts

grt: $(FLOW_RESULTS)/inputs.stamp
	$(FLOW) grt

route: $(FLOW_RESULTS)/inputs.stamp
	$(FLOW) route

# final layout: the flow's report stage writes the DEF from the final database
# before extraction, and the GDS merges the cells' and the SRAMs' layouts in
FINAL_DIR := $(BUILD_DIR)/final
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
FINAL_RESULTS := $(ECO_RESULTS)
final: $(FLOW_RESULTS)/inputs.stamp
	$(FLOW) finish
	$(MAKE) --no-print-directory eco
	mkdir -p $(FINAL_DIR)
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/$(LAYOUT).def
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_DIR)/$(LAYOUT).gds
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_DIR)/$(LAYOUT).v

# ECO on the routed layout: repair on parasitics extracted at each corner,
# then the flow's report and GDS steps in a variant of their own, and the
# timing of both modes before and after. Only a change in the content of its
# inputs runs it again.
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/eco
ECO_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)/eco
ECO_FLOW := $(FLOW) FLOW_VARIANT=eco
ECO_INPUTS := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_SDC) $(SYNTH_SDC) constraints/grade.tcl constraints/interfaces.sdc \
    constraints/func.sdc constraints/shift.sdc $(FLOW_SETTINGS) flow/eco.tcl flow/parasitics.tcl flow/eco_report.tcl \
    flow/pre_grt.tcl flow/channels.tcl
ECO_MODES := func shift
eco_report = env ECO_MODE=$(1) ECO_REPORT_DB=$(2) ECO_REPORT_SDC=$(CURDIR)/constraints/$(1).sdc \
    ECO_REPORT_FILE=$(ECO_REPORTS)/$(3)_$(1).rpt $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
    RUN_LOG_NAME_STEM=6_eco_report_$(3)_$(1) > /dev/null || { tail -n 20 $(ECO_LOGS)/6_eco_report_$(3)_$(1).log; exit 1; }

.PHONY: eco
eco: $(ECO_RESULTS)/eco.stamp

$(ECO_RESULTS)/eco.stamp: $(ECO_INPUTS)
	cat $(ECO_INPUTS) | sha1sum > $(BUILD_DIR)/eco_inputs.sha1
	if cmp -s $(BUILD_DIR)/eco_inputs.sha1 $(ECO_RESULTS)/eco_inputs.sha1; then \
	    echo "eco: inputs unchanged, the ECO of $$(date -r $(ECO_RESULTS)/eco_inputs.sha1) stands"; \
	else \
	    rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS); \
	    env ECO_BASE=$(FLOW_RESULTS) $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	        || { tail -n 30 $(ECO_LOGS)/6_0_eco.log; exit 1; }; \
	    test -s $(ECO_RESULTS)/6_1_fill.odb && test -s $(ECO_RESULTS)/6_1_fill.sdc \
	        || { echo "eco: no 6_1_fill.odb and .sdc written"; exit 1; }; \
	    $(ECO_FLOW) do-6_report do-gds > $(ECO_LOGS)/6_eco_finish.log 2>&1 \
	        || { tail -n 30 $(ECO_LOGS)/6_eco_finish.log; exit 1; }; \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	    for mode in $(ECO_MODES); do \
	        $(call eco_report,$$mode,$(FLOW_RESULTS)/6_final.odb,before); \
	        $(call eco_report,$$mode,$(ECO_RESULTS)/6_final.odb,after); \
	    done; \
	    cp $(BUILD_DIR)/eco_inputs.sha1 $(ECO_RESULTS)/eco_inputs.sha1; \
	fi
	grep -hE 'FLW-101[0134]' $(ECO_LOGS)/6_0_eco.log
	for mode in $(ECO_MODES); do head -q -n 2 $(ECO_REPORTS)/before_$$mode.rpt $(ECO_REPORTS)/after_$$mode.rpt; done
	touch $@

# spare cells of the final layout, with the check that only those that a fix
# names are used
SPARE_LIST := $(BUILD_DIR)/handoff/$(LAYOUT)_spares.csv
.PHONY: spare-list
spare-list: $(SPARE_LIST)

SPARE_USED ?=
SPARE_LOG ?= $(BUILD_DIR)/spare_list.log
$(SPARE_LIST): $(FINAL_RESULTS)/6_final.odb flow/spare_list.tcl
	mkdir -p $(dir $@)
	env SPARE_DB=$< SPARE_LIST=$@ SPARE_USED="$(SPARE_USED)" $(OPENROAD_EXE) -no_init -exit flow/spare_list.tcl > $(SPARE_LOG) 2>&1 \
	    || { rm -f $@; tail -n 5 $(SPARE_LOG); exit 1; }
	grep '^spares:' $(SPARE_LOG)

# Supply sources for the IR drop analysis lie where the chip's TopMetal2 rails,
# one of each net every SOURCE_PITCH um, cross the block's TopMetal1 straps.
SOURCE_PITCH := 150
power-sources: $(FINAL_RESULTS)/6_final.odb flow/power_sources.tcl
	env SOURCES_DB=$< SOURCES_FILE=signoff/$(LAYOUT).sources.toml SOURCE_PITCH=$(SOURCE_PITCH) \
	    $(OPENROAD_EXE) -no_init -exit flow/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/power_sources.log; exit 1; }
	grep FLW-0997 $(FLOW_LOGS)/power_sources.log

# sign-off: each run empties its folder, so a partial run gets its own
SIGNOFF_CONFIG := signoff/$(LAYOUT).toml
SIGNOFF_CORES ?= 8
SIGNOFF_ONLY ?= slack,electrical
# A release run compares its figures with runs/signoff.csv instead of
# renewing it: make signoff SIGNOFF_RUN_FLAGS=--release
SIGNOFF_RUN_FLAGS ?= --record
signoff-run: final
	failed=""; \
	for grade in $(SIGNOFF_GRADES); do \
	    $(MAKE) --no-print-directory signoff-grade SIGNOFF_GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-run: failed at grade$$failed"; exit 1; fi

SIGNOFF_GRADE ?= $(LAYOUT_GRADE)
signoff-grade:
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,$(SIGNOFF_GRADE)) -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) \
	    --out $(call signoff_out,$(SIGNOFF_GRADE))

signoff-only: final
	signoff run $(SIGNOFF_CONFIG) $(call signoff_vars,$(SIGNOFF_GRADE)) -j $(SIGNOFF_CORES) --only $(SIGNOFF_ONLY) \
	    --out $(call signoff_out,$(SIGNOFF_GRADE))-$(subst $(comma),-,$(SIGNOFF_ONLY))

# the kit's extra DRC rules on the final layout, outside make signoff for
# their time
signoff-extra-drc:
	signoff run signoff/$(LAYOUT)_drc.toml -j $(SIGNOFF_CORES) --only drc --out $(BUILD_DIR)/signoff-extra-drc

# timing at the slow corner in the functional mode, after global and detailed placement
timing: place
	for stage in 3_3_place_gp 3_5_place_dp; do \
	    env TIMING_DB=$(FLOW_RESULTS)/$$stage.odb TIMING_SDC=$(CURDIR)/constraints/func.sdc \
	        TIMING_REPORT=$(FLOW_REPORTS)/$$stage.timing.rpt \
	        $(OPENROAD_EXE) -no_init -exit flow/timing.tcl > $(FLOW_LOGS)/$$stage.timing.log 2>&1 \
	        || { tail -n 20 $(FLOW_LOGS)/$$stage.timing.log; exit 1; }; \
	    head -n 3 $(FLOW_REPORTS)/$$stage.timing.rpt; \
	done

# placed design as DEF, for signoff run --early and for the picture; CI takes
# DEF_STAGE=3_3_place_gp, the last stage that it runs
DEF_STAGE ?= 3_place
def: $(BUILD_DIR)/$(LAYOUT).$(DEF_STAGE).def

$(BUILD_DIR)/$(LAYOUT).%.def: $(FLOW_RESULTS)/%.odb
	env DEF_DB=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/write_def.log; exit 1; }

# the flow's own make decides whether a stage is out of date
$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/inputs.stamp FORCE
	$(FLOW) $@

FORCE:

# netlist of a kept stage
$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb flow/write_verilog.tcl
	env VERILOG_DB=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -no_init -exit flow/write_verilog.tcl > $(FLOW_LOGS)/$*.write_verilog.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/$*.write_verilog.log; exit 1; }

# scan: a shift through every chain of the placed netlist, the floorplan and
# scan check, and that check and the shift on broken copies of their inputs
.PHONY: scan-shift check-floorplan check-scan-faults
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_WORK ?= $(BUILD_DIR)/scan_shift
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift/run.py --netlist $(SCAN_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt \
	    --work $(SCAN_WORK)

PLACED_DEF := $(BUILD_DIR)/$(LAYOUT).3_place.def
check-floorplan: $(PLACED_DEF)
	scripts/check_floorplan.sh $(PLACED_DEF) $(FLOW_RESULTS)/scan_chains.txt $(FLOW_CONFIG)

check-scan-faults: $(PLACED_DEF) $(FLOW_RESULTS)/3_place.v
	tests/cases/expect_failures.sh $(PLACED_DEF) $(FLOW_RESULTS)/scan_chains.txt \
	    $(FLOW_RESULTS)/3_place.v $(BUILD_DIR)/cases $(FLOW_CONFIG)

# layout picture
PICTURE_EXE ?= openroad
picture: $(BUILD_DIR)/$(LAYOUT).png
	mkdir -p runs
	cp $< runs/$(LAYOUT).placed.png

picture-final: $(BUILD_DIR)/$(LAYOUT).final.png
	mkdir -p runs
	cp $< runs/$(LAYOUT).png

$(BUILD_DIR)/$(LAYOUT).final.png: $(FINAL_DIR)/$(LAYOUT).def scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=4.0 \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    $(PICTURE_EXE) -no_init -exit scripts/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/picture_final.log; exit 1; }
	test -s $@

$(BUILD_DIR)/$(LAYOUT).png: $(BUILD_DIR)/$(LAYOUT).3_place.def scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=2.0 \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	    $(PICTURE_EXE) -no_init -exit scripts/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/picture.log; exit 1; }
	test -s $@

# CI: the flow through global placement, then its constraint and layout checks
CHECK_MODES := flow func shift
CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_SDC_DIR ?= $(CURDIR)/constraints
CHECK_LOGS ?= $(FLOW_LOGS)
NAME_MISMATCH := \[WARNING STA-[0-9]+\].*(not found|does nothing|left out)

ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory ci-checks

ci-checks:
	for mode in $(CHECK_MODES); do \
	    log=$(CHECK_LOGS)/ci_$$mode.log; \
	    env CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc \
	        $(OPENROAD_EXE) -no_init -exit flow/ci_constraints.tcl > $$log 2>&1 \
	        || { tail -n 20 $$log; exit 1; }; \
	    if grep -E '$(NAME_MISMATCH)' $$log; then echo "$$mode.sdc names what the design lacks"; exit 1; fi; \
	    grep 'FLW-0943' $$log; \
	done
	env CHECK_DB=$(CHECK_DB) \
	    $(OPENROAD_EXE) -no_init -exit flow/ci_layout.tcl > $(CHECK_LOGS)/ci_layout.log 2>&1 \
	    || { grep -E 'FLW-095|ERROR' $(CHECK_LOGS)/ci_layout.log | head -n 40; exit 1; }
	grep 'FLW-0953' $(CHECK_LOGS)/ci_layout.log

# The checks above, each on a broken copy of its input, must fail. The memory
# derivative also has a bank's upper macro moved off its lower macro's x.
FAULTS := $(BUILD_DIR)/faults
LAYOUT_FAULTS := $(strip macro_overlap macro_notch macro_orient supply_open $(if $(MEMORY),bank_offset))
ci-faults: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)/unmatched $(FAULTS)/unconstrained $(FAULTS)/logs
	cp constraints/*.sdc $(FAULTS)/unmatched
	sed -i 's/get_ports test_mode/get_ports test_mod/' $(FAULTS)/unmatched/func.sdc
	cp constraints/*.sdc $(FAULTS)/unconstrained
	sed -i '/readout_outputs$$/d' $(FAULTS)/unconstrained/interfaces.sdc
	for fault in unmatched unconstrained; do \
	    if $(MAKE) --no-print-directory ci-checks CHECK_SDC_DIR=$(FAULTS)/$$fault CHECK_LOGS=$(FAULTS)/logs \
	        > $(FAULTS)/logs/$$fault.log 2>&1; then echo "the $$fault constraints passed"; exit 1; fi; \
	    echo "the $$fault constraints fail as they should:"; grep -E 'FLW-094|$(NAME_MISMATCH)' $(FAULTS)/logs/$$fault.log | head -n 3; \
	done
	for fault in $(LAYOUT_FAULTS); do \
	    env FAULT=$$fault FAULT_DB=$< FAULT_DIR=$(FAULTS) \
	        $(OPENROAD_EXE) -no_init -exit flow/ci_faults.tcl > $(FAULTS)/logs/write_$$fault.log 2>&1 || exit 1; \
	    if $(MAKE) --no-print-directory ci-checks CHECK_MODES= CHECK_DB=$(FAULTS)/$$fault.odb CHECK_LOGS=$(FAULTS)/logs \
	        > $(FAULTS)/logs/$$fault.log 2>&1; then echo "the $$fault layout passed"; exit 1; fi; \
	    echo "the $$fault layout fails as it should:"; grep -E 'FLW-095' $(FAULTS)/logs/$$fault.log | head -n 3; \
	done

clean:
	rm -rf $(BUILD_DIR)

-include tools/sky130.mk

# the project's own checks, and continuous integration
include tools/checks.mk scripts/checks.mk tools/unit.mk scripts/unit.mk tools/access.mk scripts/access.mk scripts/power.mk
include ci.mk
include flow/handoff.mk
include tools/gls.mk
