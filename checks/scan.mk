# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_BUILD := build/checks-scan
SCAN_WORK ?= $(SCAN_BUILD)/shift
SCAN_SDC := constraints/fluorite_shift.sdc
SCAN_SEED ?= 1
SCAN_TIMEOUT := 900

# Spare cells that a change used, as the ECO stage lists them; empty for a release, which uses none
SCAN_SPARES_USED ?=

SCAN_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_CELL_MODELS = $(SCAN_CELL_DIR)/sg13g2_stdcell.v
SCAN_MEMORY_MODELS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/verilog/$(m).v)
SCAN_LIBRARIES = $(SCAN_CELL_MODELS) $(SCAN_CELL_DIR)/sg13g2_udp.v $(SCAN_MEMORY_MODELS) \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

comma := ,

.PHONY: scan-check scan-check-bad

# Chains traced in the netlist first, then shifted in four states with the lengths found
scan-check:
	@for file in $(SCAN_NETLIST) $(SCAN_LIBRARIES) $(SCAN_SDC) $(SCAN_SPARES_USED); do \
	    test -f $$file || { echo "SCAN FAIL: missing $$file"; exit 1; }; done
	@mkdir -p $(SCAN_WORK)
	@echo "SCAN netlist $(SCAN_NETLIST)"
	@python3 checks/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_CELL_MODELS) $(SCAN_MEMORY_MODELS) \
	    --sdc $(SCAN_SDC) --package $(SCAN_WORK)/scan_chains_pkg.sv --report $(SCAN_WORK)/chains.txt \
	    $(if $(SCAN_SPARES_USED),--spares-used $(SCAN_SPARES_USED))
	@timeout $(SCAN_TIMEOUT) $(call SIM_FOUR_STATE,scan_tb,$(SCAN_NETLIST) $(SCAN_WORK)/scan_chains_pkg.sv \
	    checks/scan_tb.sv,$(SCAN_LIBRARIES),FUNCTIONAL,+seed=$(SCAN_SEED)) > $(SCAN_WORK)/shift.log 2>&1; \
	    status=$$?; grep -E '^SCAN|SCAN FAIL' $(SCAN_WORK)/shift.log; \
	    if [ $$status -eq 124 ]; then echo "SCAN FAIL: the shift simulation ran past $(SCAN_TIMEOUT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then grep -q 'SCAN FAIL' $(SCAN_WORK)/shift.log || tail -5 $(SCAN_WORK)/shift.log; \
	        echo "SCAN FAIL: the shift simulation ended with status $$status"; exit 1; fi; \
	    grep -q '^SCAN PASS' $(SCAN_WORK)/shift.log || { echo "SCAN FAIL: no verdict in $(SCAN_WORK)/shift.log"; exit 1; }

# One failing case: $(call scan_bad_case,NAME,FAULT,EXPECTED). The check must fail on the copy with
# the fault, with a line that matches EXPECTED.
define scan_bad_case
	@mkdir -p $(SCAN_BUILD)/$(1)
	python3 -B checks/scan_faults.py $(SCAN_NETLIST) $(SCAN_BUILD)/$(1)/netlist.v $(2) \
	    --models $(SCAN_CELL_MODELS) $(SCAN_MEMORY_MODELS)
	@$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SCAN_BUILD)/$(1)/netlist.v \
	    SCAN_WORK=$(SCAN_BUILD)/$(1) > $(SCAN_BUILD)/$(1)/check.log 2>&1; \
	    status=$$?; grep -E 'SCAN FAIL|FAIL$$' $(SCAN_BUILD)/$(1)/check.log; \
	    test $$status -ne 0 && grep -Eq '$(3)' $(SCAN_BUILD)/$(1)/check.log
endef

# Failing cases: a chain broken, a stream_clk flop on a core_clk chain and a spare flop clocked by
# core_clk, which the trace must find, and a flop whose scan enable is tied low, which traces as a
# whole chain and must fail in the shift itself
scan-check-bad:
	$(call scan_bad_case,broken,--break-chain 5,^SCAN FAIL: chain 5 breaks after)
	$(call scan_bad_case,spare,--tie '^spare_1_07_.*_sdfrbp_1$$' CLK core_clk,^SCAN FAIL: spare flop spare_1_07_.* has CLK on a signal)
	$(call scan_bad_case,mixed,--move-clock 2 stream_clk,^SCAN FAIL: chain 2 mixes clocks: core_clk$(comma) stream_clk)
	$(call scan_bad_case,held,--hold-flop 9,^SCAN chain 9 on core_clk: .* FAIL$$)
