# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# the standard cells first, since the first Liberty file sets the units, and the SRAM last
export SYNTH_LIBS := $(SYNTH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(SYNTH_PLATFORM)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export SYNTH_TECH_LEF := $(SYNTH_PLATFORM)/lef/sg13g2_tech.lef
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_THREADS

# $(call synthesize,OUT_DIR,LANES,FILE_LIST,SDC,LOG)
synthesize = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(5) 2>&1

# place and route: the flow's OpenROAD steps run on laypnr, which reads the
# synthesized netlist in place of the flow's own synthesis
export OPENROAD_EXE := $(shell command -v laypnr)
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/synth.v

# simulation: the scan shift runs its testbench on the placed netlist
export SCAN_SIM := poppy sim --top scan_shift_tb --seed 1
