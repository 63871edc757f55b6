# Clock tree of the routed layout: insertion delay, skew and the early memory clocks
CLOCKS := build/checks-clocks
CLOCKS_DEF ?= $(RESULTS)/6_final.def
CLOCKS_SPEF ?= $(RESULTS)/6_final.spef
CLOCKS_OUT ?= $(CLOCKS)
CLOCKS_TIMEOUT := 1200

.PHONY: clock-check clock-check-bad

# The layout is never made from here, since the flow builds it; a missing file fails in the script
clock-check:
	@mkdir -p $(CLOCKS_OUT)
	@rm -f $(CLOCKS_OUT)/clocks.txt
	@CLOCK_DEF=$(CLOCKS_DEF) CLOCK_SPEF=$(CLOCKS_SPEF) CLOCK_LEFS="$(LEFS)" \
	    CLOCK_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" CLOCK_SDC=constraints/fluorite_func.sdc \
	    CLOCK_TABLE=$(CLOCKS_OUT)/clocks.txt timeout $(CLOCKS_TIMEOUT) $(OPENROAD) checks/clock_tree.tcl \
	    > $(CLOCKS_OUT)/clocks.log 2>&1; \
	    status=$$?; \
	    if [ -f $(CLOCKS_OUT)/clocks.txt ]; then cat $(CLOCKS_OUT)/clocks.txt; else grep '^FAIL' $(CLOCKS_OUT)/clocks.log; fi; \
	    if [ $$status -eq 124 ]; then echo "FAIL clocks: the check ran past $(CLOCKS_TIMEOUT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then grep -q '^CLOCKS FAIL' $(CLOCKS_OUT)/clocks.log || tail -5 $(CLOCKS_OUT)/clocks.log; \
	        echo "FAIL clocks: the check ended with status $$status"; exit 1; fi; \
	    grep -q '^CLOCKS PASS' $(CLOCKS_OUT)/clocks.txt || { echo "FAIL clocks: no verdict in $(CLOCKS_OUT)/clocks.log"; exit 1; }

# Failing case: the placed layout, whose clocks are still ideal nets from the port to every register.
# No parasitics exist for it, so its wires count as zero.
clock-check-bad:
	@mkdir -p $(CLOCKS)/placed
	@$(MAKE) --no-print-directory clock-check CLOCKS_DEF=$(RESULTS)/3_place.def CLOCKS_SPEF=none \
	    CLOCKS_OUT=$(CLOCKS)/placed > $(CLOCKS)/placed/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(CLOCKS)/placed/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL core_clk: no buffer between the port and [0-9]* of [0-9]* register clock pins' \
	        $(CLOCKS)/placed/check.log
