# Four-state reset check of the final netlist and the RTL
XPROP_NETLIST ?= $(RESULTS)/6_final.v
XPROP_BUILD := build/checks-scan/xprop
XPROP_TIMEOUT := 600

XPROP_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XPROP_CELL_MODELS = $(XPROP_CELL_DIR)/sg13g2_stdcell.v
XPROP_MEMORY_MODELS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/verilog/$(m).v)
XPROP_LIBRARIES = $(XPROP_CELL_MODELS) $(XPROP_CELL_DIR)/sg13g2_udp.v $(XPROP_MEMORY_MODELS) \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XPROP_CASE ?= netlist
XPROP_PERIODS = $(shell python3 -c 'import json; clocks = json.load(open("design.json"))["clocks"]; \
                print(" ".join("+%s_period_ns=%s" % (clock["port"], clock["period_ns"]) for clock in clocks))')

# The run of one case: $(call xprop_run,CASE,SOURCES,DESCRIPTION)
define xprop_run
	@for file in $(2) $(XPROP_LIBRARIES); do \
	    test -f $$file || { echo "XPROP FAIL: missing $$file"; exit 1; }; done
	@mkdir -p $(XPROP_BUILD)
	@echo "XPROP $(1): $(3)"
	@timeout $(XPROP_TIMEOUT) $(call SIM_FOUR_STATE,xprop_tb,$(2) checks/xprop_tb.sv,$(XPROP_LIBRARIES),FUNCTIONAL,\
	    $(XPROP_PERIODS)) > $(XPROP_BUILD)/$(1).log 2>&1; \
	    status=$$?; grep -E '^XPROP|XPROP FAIL' $(XPROP_BUILD)/$(1).log; \
	    if [ $$status -eq 124 ]; then echo "XPROP FAIL: the $(1) run ran past $(XPROP_TIMEOUT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then grep -q 'XPROP FAIL' $(XPROP_BUILD)/$(1).log || tail -5 $(XPROP_BUILD)/$(1).log; \
	        echo "XPROP FAIL: the $(1) run ended with status $$status"; exit 1; fi; \
	    grep -q '^XPROP PASS' $(XPROP_BUILD)/$(1).log || { echo "XPROP FAIL: no verdict in $(XPROP_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: xprop-check xprop-check-netlist xprop-check-rtl xprop-check-bad
# Both cases run, whichever fails
xprop-check:
	@$(MAKE) --no-print-directory xprop-check-rtl; rtl=$$?; \
	    $(MAKE) --no-print-directory xprop-check-netlist; netlist=$$?; \
	    if [ $$rtl -ne 0 -o $$netlist -ne 0 ]; then \
	        echo "XPROP FAIL:$$([ $$rtl -ne 0 ] && echo ' RTL')$$([ $$netlist -ne 0 ] && echo ' netlist')"; exit 1; fi; \
	    echo "XPROP PASS: RTL and netlist"

xprop-check-netlist:
	$(call xprop_run,$(XPROP_CASE),$(XPROP_NETLIST),$(XPROP_NETLIST))

xprop-check-rtl:
	$(call xprop_run,rtl,$(RTL),the RTL of design.json)

# Failing case: the netlist with one error flag of core 2 left without its reset, so that sb_error
# stays unknown
xprop-check-bad:
	@mkdir -p $(XPROP_BUILD)
	python3 -B checks/scan_faults.py $(XPROP_NETLIST) $(XPROP_BUILD)/unreset.v \
	    --tie '^g_core\[2\]\.u_core\.u_core_regs\.error_flags\[0\]' RESET_B "1'b1" \
	    --models $(XPROP_CELL_MODELS) $(XPROP_MEMORY_MODELS)
	@$(MAKE) --no-print-directory xprop-check-netlist XPROP_NETLIST=$(XPROP_BUILD)/unreset.v XPROP_CASE=unreset \
	    > $(XPROP_BUILD)/unreset-check.log 2>&1; \
	    status=$$?; grep -E 'XPROP (sb_error|FAIL)' $(XPROP_BUILD)/unreset-check.log; \
	    test $$status -ne 0 && grep -q '^XPROP sb_error unknown at' $(XPROP_BUILD)/unreset-check.log
