# Synthesis by gatesyn; placement and routing by OpenROAD-flow-scripts on laypnr
GATESYN := gatesyn
LAYPNR := laypnr
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null | tail -1)

# Synthesis script, which takes its inputs from SYNTH_* in the environment
SYNTH = $(GATESYN) tools/synth.tcl

# Flow stages, each run as the flow's do- target. The flow takes its thread count as NUM_CORES,
# which has nothing to do with the cluster's NUM_CORES.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(BUILD)) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
       OPENROAD_EXE=$(shell command -v $(LAYPNR))

# One script of OpenROAD commands
PNR = $(LAYPNR) -exit -no_init -threads $(THREADS)
