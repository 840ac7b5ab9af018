# sky130 reference: synthesis at 80 MHz and the top-level testbench on its netlist
# The including Makefile keeps its own default goal, wherever the include stands.
SKY130_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

SKY130_DIR := $(CURDIR)/build/sky130
SKY130_LIST := rtl/region_stabilizer_sky130.f
SKY130_RTL := $(shell sed -e 's/\#.*//' $(SKY130_LIST) 2>/dev/null)
SKY130_SDC := constraints/sky130_reference.sdc
SKY130_NETLIST := $(SKY130_DIR)/synth.v
SKY130_PERIOD_NS := 12.5

SKY130_KIT := $(PDK_ROOT)/sky130A/libs.ref
SKY130_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_CELL_MODELS := $(SKY130_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                      $(SKY130_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: sky130-synth sky130-bench sky130-list-check

# the sky130 file list must be the IHP list with the sky130 wrappers
sky130-list-check:
	@sed 's#^rtl/ihp/#rtl/sky130/#' rtl/region_stabilizer_ihp.f | diff - $(SKY130_LIST) > /dev/null \
	    || { echo "$(SKY130_LIST) is out of step with rtl/region_stabilizer_ihp.f"; exit 1; }

# synthesis with gatesyn
# slow cells, typical SRAM (the only corner of the macro), and the platform's technology LEF for wires
sky130-synth: $(SKY130_NETLIST)

$(SKY130_NETLIST): $(SKY130_LIST) $(SKY130_RTL) $(SKY130_SDC) tools/synth_sky130.tcl tools/sky130.mk | sky130-list-check
	mkdir -p $(SKY130_DIR)
	rm -f $@
	SKY130_CELL_LIB=$(SKY130_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SKY130_SRAM_LIB=$(SKY130_KIT)/sky130_sram_macros/lib/$(SKY130_SRAM)_TT_1p8V_25C.lib \
	SKY130_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SKY130_DONT_USE='sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlrb*' \
	gatesyn tools/synth_sky130.tcl $(SKY130_DIR) $(SKY130_LIST) $(SKY130_SDC) > $(SKY130_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SKY130_DIR)/synth.log; exit 1; }
	cat $(SKY130_DIR)/area.rpt

# testbench on the netlist
# The bench's top, files and runs are read from design.json, so the reference
# runs exactly what the IHP sign-off runs.
SKY130_BENCH_DIR := $(SKY130_DIR)/bench
SKY130_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
SKY130_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
SKY130_IHP_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
SKY130_RUN_TIMEOUT := 900

# cell models for Verilator
# Verilator lets the kit's flip-flop primitives update within the clock edge, so
# two flops in series shift in one edge. The flops are therefore built from the
# slow Liberty as non-blocking processes. The clock gate cell, whose latch the
# Liberty gives only as a state table, keeps its kit model from the library files.
SKY130_LIB_MODELS := $(SKY130_DIR)/models/sky130_fd_sc_hd_liberty.v
SKY130_SRAM_MODEL := $(SKY130_DIR)/models/$(SKY130_SRAM).v

$(SKY130_LIB_MODELS): $(SKY130_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.tmp" > $@.log 2>&1 \
	    || { cat $@.log; exit 1; }
	mv $@.tmp $@

# the kit's SRAM model prints every access unless VERBOSE is 0
$(SKY130_SRAM_MODEL): $(SKY130_KIT)/sky130_sram_macros/verilog/$(SKY130_SRAM).v
	mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.tmp
	grep -q 'parameter VERBOSE = 0 ;' $@.tmp || { echo "VERBOSE not found in $<"; exit 1; }
	mv $@.tmp $@

SKY130_VERILATOR_BENCH := $(SKY130_BENCH_DIR)/verilator/bench

$(SKY130_VERILATOR_BENCH): $(SKY130_NETLIST) $(SKY130_BENCH_FILES) $(SKY130_LIB_MODELS) $(SKY130_SRAM_MODEL) design.json tools/sky130.mk
	test -n "$(SKY130_BENCH_TOP)" || { echo "no bench in design.json"; exit 1; }
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 -CFLAGS -O1 \
	    --top-module $(SKY130_BENCH_TOP) $(SKY130_BENCH_FILES) $(SKY130_NETLIST) $(SKY130_SRAM_MODEL) $(SKY130_LIB_MODELS) \
	    $(addprefix -v ,$(SKY130_CELL_MODELS)) --Mdir $(dir $@)obj -o $@ > $(dir $@)build.log 2>&1 \
	    || { grep -A4 '%Error' $(dir $@)build.log | head -40; exit 1; }

# Every run goes through Verilator and poppy on the netlist at 80 MHz. The IHP RTL's
# workload run in poppy, at the same clock, gives the update cycles that the netlist
# must match. The same run at the IHP clock is listed too: its first frame waits
# longer for the configuration from pclk, because pclk stays at 20 ns.
SKY130_IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SKY130_IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SKY130_POPPY_NETLIST := poppy sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    $(SKY130_BENCH_FILES) $(SKY130_NETLIST) $(SKY130_SRAM_MODEL) $(addprefix -v ,$(SKY130_CELL_MODELS)) \
    --top $(SKY130_BENCH_TOP)
SKY130_POPPY_IHP_RTL := poppy sim --threads 4 --timescale 1ns/1ps -f rtl/region_stabilizer_ihp.f \
    $(SKY130_BENCH_FILES) $(SKY130_IHP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SKY130_IHP_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    -v $(SKY130_IHP_CELLS)/sg13g2_stdcell.v -v $(SKY130_IHP_CELLS)/sg13g2_udp.v --top $(SKY130_BENCH_TOP)

# $(call sky130_run,LOG,COMMAND): a run passes when it exits 0, prints BENCH PASS
# and prints no failure or error; one line of the summary either way
sky130_run = start=$$(date +%s); timeout $(SKY130_RUN_TIMEOUT) $(2) < /dev/null > $(1) 2>&1; code=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    figure=$$(sed -n 's/^FIGURE update_cycles \([0-9]*\)$$/\1/p' $(1) | tail -n 1); \
    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|^ERROR' $(1); \
    then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
    printf '%-28s %-10s %-6s %8s %6s\n' "$$name" "$$simulator" $$verdict "$${figure:--}" $$seconds >> $(SKY130_BENCH_DIR)/summary.txt

sky130-bench: $(SKY130_VERILATOR_BENCH) $(SKY130_SRAM_MODEL)
	rm -rf $(SKY130_BENCH_DIR)/runs $(SKY130_BENCH_DIR)/summary.txt
	mkdir -p $(SKY130_BENCH_DIR)/runs
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SKY130_BENCH_DIR)/runs.txt
	test -s $(SKY130_BENCH_DIR)/runs.txt || { echo "no bench runs in design.json"; exit 1; }
	printf '%-28s %-10s %-6s %8s %6s\n' run simulator result cycles s > $(SKY130_BENCH_DIR)/summary.txt
	failed=0; compared=0; \
	name=ihp-rtl-reference; simulator=poppy; \
	$(call sky130_run,$(SKY130_BENCH_DIR)/runs/ihp_rtl.log,$(SKY130_POPPY_IHP_RTL) +test=workload +period_ns=$(SKY130_PERIOD_NS)); \
	reference=$$figure; \
	name=ihp-rtl-own-clock; \
	$(call sky130_run,$(SKY130_BENCH_DIR)/runs/ihp_rtl_own_clock.log,$(SKY130_POPPY_IHP_RTL) +test=workload +period_ns=$(SKY130_IHP_PERIOD_NS)); \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    simulator=verilator; \
	    $(call sky130_run,$(SKY130_BENCH_DIR)/runs/$$name.verilator.log,$(SKY130_VERILATOR_BENCH) +verilator+rand+reset+2 $$plusargs +period_ns=$(SKY130_PERIOD_NS)); \
	    verilator_figure=$$figure; \
	    simulator=poppy; \
	    $(call sky130_run,$(SKY130_BENCH_DIR)/runs/$$name.poppy.log,$(SKY130_POPPY_NETLIST) $$plusargs +period_ns=$(SKY130_PERIOD_NS)); \
	    for value in $$verilator_figure $$figure; do \
	        compared=$$((compared + 1)); \
	        if [ "$$value" != "$$reference" ]; then \
	            echo "$$name: update cycles $$value on the netlist against $$reference on the IHP RTL" >> $(SKY130_BENCH_DIR)/summary.txt; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done < $(SKY130_BENCH_DIR)/runs.txt; \
	cat $(SKY130_BENCH_DIR)/summary.txt; \
	[ -n "$$reference" ] || { echo "the IHP RTL run printed no update cycles"; exit 1; }; \
	[ $$compared -ge 2 ] || { echo "no netlist run printed update cycles in both simulators"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$$failed failures; logs in $(SKY130_BENCH_DIR)/runs"; exit 1; }

.DEFAULT_GOAL := $(SKY130_DEFAULT_GOAL)
