# Synthesis by gatesyn; placement and routing by OpenROAD-flow-scripts on laypnr
GATESYN := gatesyn
LAYPNR := laypnr
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null | tail -1)

# Synthesis script, which takes its inputs from SYNTH_* in the environment
SYNTH = $(GATESYN) tools/synth.tcl

# Flow stages, each run as the flow's do- target. The flow takes its thread count as NUM_CORES,
# which has nothing to do with the cluster's NUM_CORES. Its steps run one at a time (-j 1): the flow
# gives its do- targets no order among themselves, and under CI's parallel make two of them ran at once.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(BUILD)) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
       OPENROAD_EXE=$(shell command -v $(LAYPNR))

# Overflow of the last global route, from its congestion report and the stage's log
ROUTE_OVERFLOW = tools/route_overflow.sh

# One script of OpenROAD commands
PNR = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Simulation: four-state event simulation, and a Verilator build for long gate-level runs
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Equivalence of a netlist with the RTL
EQCHECK = eqcheck

# A four-state run without timing checks, kit models read as libraries:
# $(call SIM_FOUR_STATE,TOP,SOURCES,LIBRARIES,DEFINES,PLUSARGS)
SIM_FOUR_STATE = $(SIM) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(1) \
                 $(addprefix +define+,$(4)) $(2) $(addprefix -v ,$(3)) $(5)

# A two-state build of a testbench with timing, the kit's functional models, and activity traced as
# SAIF where asked: $(call SIM_BUILD,TOP,FOLDER) SOURCES
SIM_BUILD = $(SIM_VERILATE) --binary --timing -j 1 -DFUNCTIONAL -Wno-fatal --top-module $(1) -Mdir $(2)
SIM_BUILD_TRACED = $(SIM_BUILD) --trace-saif --trace-underscore

include tools/equivalence.mk

# Synthesis of an ECO's layout patch, which takes its inputs from SYNTH_LIBS, SYNTH_LEFS and PATCH_*
SYNTH_PATCH_SCRIPT = tools/synth_patch.tcl
SYNTH_PATCH = $(GATESYN) $(SYNTH_PATCH_SCRIPT)
