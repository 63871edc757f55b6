# Clock tree of the routed layout at every corner: insertion delay, skew and the early memory clocks
CLOCKS := build/checks-clocks
CLOCKS_DEF ?= $(RESULTS)/6_final.def
CLOCKS_OUT ?= $(CLOCKS)
CLOCKS_TIMEOUT := 1200

# Spare cells that a change used, as the ECO stage lists them; empty for a release, which uses none
CLOCKS_SPARES_USED ?=

# Parasitics of each corner: the views' SPEF of that corner, as in sign-off, unless CLOCKS_SPEF gives one
# file (or none) for all. On release 1.1 the flow's own SPEF, with its vias at a tenth of the technology
# LEF's resistance, put the memory clock leads up to 20 ps off those of the views' slow SPEF.
CLOCKS_CORNERS := slow typ fast
CLOCKS_SPEF ?=
CLOCKS_SPEF_slow ?= $(or $(CLOCKS_SPEF),$(VIEWS)/fluorite_slow.spef)
CLOCKS_SPEF_typ ?= $(or $(CLOCKS_SPEF),$(VIEWS)/fluorite_typ.spef)
CLOCKS_SPEF_fast ?= $(or $(CLOCKS_SPEF),$(VIEWS)/fluorite_fast.spef)

.PHONY: clock-check clock-check-bad

# One corner in a session of its own with only that corner's libraries, since a session with several
# corners mixes their latencies: $(call clocks_corner,CORNER)
clocks_corner = echo "clocks: $(1) corner"; \
    CLOCK_CORNER=$(1) CLOCK_DEF=$(CLOCKS_DEF) CLOCK_SPEF=$(CLOCKS_SPEF_$(1)) CLOCK_LEFS="$(LEFS)" \
    CLOCK_EXTRACTION="$(call views_extraction,$(CLOCKS_SPEF_$(1)))" \
    CLOCK_LIBS="$(VIEWS_LIBS_$(1))" CLOCK_SDC=constraints/fluorite_func.sdc CLOCK_SPARES_USED=$(CLOCKS_SPARES_USED) \
    CLOCK_TABLE=$(CLOCKS_OUT)/clocks_$(1).txt CLOCK_ROWS=$(CLOCKS_OUT)/rows_$(1).txt \
    timeout $(CLOCKS_TIMEOUT) $(OPENROAD) checks/clock_tree.tcl > $(CLOCKS_OUT)/clocks_$(1).log 2>&1; \
    echo "$(1) $$?" >> $(CLOCKS_OUT)/status.txt;

# A corner passes only with its own verdict, its summary rows and a clean exit. One that timed out,
# crashed or stopped before its table fails the check like one that found a problem.
define clocks_verdicts
for corner in $(CLOCKS_CORNERS); do \
    code=$$(awk -v corner=$$corner '$$1 == corner { print $$2 }' $(CLOCKS_OUT)/status.txt); \
    table=$(CLOCKS_OUT)/clocks_$$corner.txt; \
    if [ "$$code" = 124 ]; then \
        echo "FAIL $$corner corner: the session ran past $(CLOCKS_TIMEOUT) s"; \
    elif ! grep -Eq "^$$corner corner (PASS|FAIL)" $$table 2>/dev/null; then \
        grep '^FAIL' $(CLOCKS_OUT)/clocks_$$corner.log; \
        echo "FAIL $$corner corner: the session ended with status $$code and no verdict"; \
    elif grep -q "^$$corner corner FAIL" $$table; then \
        echo "FAIL $$corner corner: $$(sed -n "s/^$$corner corner FAIL: //p" $$table)"; \
    elif [ "$$code" != 0 ] || [ ! -s $(CLOCKS_OUT)/rows_$$corner.txt ]; then \
        echo "FAIL $$corner corner: a verdict of PASS, but status $$code or no summary rows"; \
    fi; \
done
endef

# The layout is never made from here, since the flow builds it, and neither are the views' SPEFs (make
# views-parasitics): a run that overrides only some of the views' folders would make them from another
# layout. A missing file fails in the script.
clock-check:
	@mkdir -p $(CLOCKS_OUT)
	@rm -f $(CLOCKS_OUT)/clocks.txt $(CLOCKS_OUT)/status.txt \
	    $(foreach corner,$(CLOCKS_CORNERS),$(CLOCKS_OUT)/clocks_$(corner).txt $(CLOCKS_OUT)/rows_$(corner).txt)
	@$(foreach corner,$(CLOCKS_CORNERS),$(call clocks_corner,$(corner)))
	@( $(clocks_verdicts) ) > $(CLOCKS_OUT)/verdicts.txt
	@{ echo "Clock tree of $(notdir $(CLOCKS_DEF)), late rise arrival in ns with the late derate of the functional constraints"; \
	    echo; \
	    for corner in $(CLOCKS_CORNERS); do \
	        sed -n "s/^Parasitics: /Parasitics, $$corner corner: /p" $(CLOCKS_OUT)/clocks_$$corner.txt 2>/dev/null; \
	    done; \
	    echo; \
	    echo "Insertion delay from the clock port to the register clock pins with their skew, and to the memory clock pins"; \
	    printf '%-11s %-6s %9s %7s %7s %7s %7s %8s %7s %7s\n' clock corner registers min mean max skew memories min max; \
	    cat $(foreach corner,$(CLOCKS_CORNERS),$(CLOCKS_OUT)/rows_$(corner).txt) 2>/dev/null | sort -s -k1,1; \
	    for corner in $(CLOCKS_CORNERS); do \
	        echo; echo; cat $(CLOCKS_OUT)/clocks_$$corner.txt 2>/dev/null || echo "$$corner corner: no table"; \
	    done; \
	    echo; cat $(CLOCKS_OUT)/verdicts.txt; \
	    if [ -s $(CLOCKS_OUT)/verdicts.txt ]; then \
	        echo "CLOCKS FAIL: $$(grep -c '^FAIL [a-z]* corner: ' $(CLOCKS_OUT)/verdicts.txt) of $(words $(CLOCKS_CORNERS)) corners"; \
	    else \
	        echo "CLOCKS PASS: corners $(CLOCKS_CORNERS), memory clock leads judged at the slow corner"; \
	    fi; } > $(CLOCKS_OUT)/clocks.txt
	@cat $(CLOCKS_OUT)/clocks.txt
	@grep -q '^CLOCKS PASS' $(CLOCKS_OUT)/clocks.txt

# Failing cases. The placed layout, whose clocks are still ideal nets from the port to every register,
# must fail at every corner; no parasitics exist for it, so its wires count as zero. A corner whose
# parasitics are missing must fail although it writes no table, and so must the slow corner given a SPEF
# that is neither the flow's nor the views' (the views' slow SPEF's header alone, in a folder of its own)
# and given the views' fast SPEF. A design flop clocked from a spare group's tie cell must fail too.
clock-check-bad:
	@mkdir -p $(CLOCKS)/placed $(CLOCKS)/missing $(CLOCKS)/unnamed $(CLOCKS)/fast_as_slow $(CLOCKS)/unclocked
	@$(MAKE) --no-print-directory clock-check CLOCKS_DEF=$(RESULTS)/3_place.def CLOCKS_SPEF=none \
	    CLOCKS_OUT=$(CLOCKS)/placed > $(CLOCKS)/placed/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(CLOCKS)/placed/check.log; \
	    test $$status -ne 0 && \
	    test $$(grep -c '^FAIL core_clk: no buffer between the port and [0-9]* of [0-9]* register clock pins' \
	        $(CLOCKS)/placed/clocks.txt) -eq $(words $(CLOCKS_CORNERS))
	@$(MAKE) --no-print-directory clock-check CLOCKS_CORNERS=fast CLOCKS_SPEF_fast=$(CLOCKS)/missing/6_final.spef \
	    CLOCKS_OUT=$(CLOCKS)/missing > $(CLOCKS)/missing/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(CLOCKS)/missing/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL fast corner: the session ended with status 1 and no verdict' \
	        $(CLOCKS)/missing/clocks.txt
	@sed '/^\*NAME_MAP/q' $(VIEWS)/fluorite_slow.spef > $(CLOCKS)/unnamed/fluorite_slow.spef
	@$(MAKE) --no-print-directory clock-check CLOCKS_CORNERS=slow CLOCKS_SPEF_slow=$(CLOCKS)/unnamed/fluorite_slow.spef \
	    CLOCKS_OUT=$(CLOCKS)/unnamed > $(CLOCKS)/unnamed/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(CLOCKS)/unnamed/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL clocks: no extraction known for .*unnamed/fluorite_slow.spef' \
	        $(CLOCKS)/unnamed/clocks.txt
	@$(MAKE) --no-print-directory clock-check CLOCKS_CORNERS=slow CLOCKS_SPEF_slow=$(VIEWS)/fluorite_fast.spef \
	    CLOCKS_OUT=$(CLOCKS)/fast_as_slow > $(CLOCKS)/fast_as_slow/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(CLOCKS)/fast_as_slow/check.log; \
	    test $$status -ne 0 && grep -q "^FAIL clocks: the slow corner was given the fast corner's parasitics" \
	        $(CLOCKS)/fast_as_slow/clocks.txt
	CASE_DEF=$(CLOCKS_DEF) CASE_OUT=$(CLOCKS)/unclocked/flop_unclocked.def CASE_LEFS="$(LEFS)" \
	    $(OPENROAD) tests/cases/flop_unclocked.tcl > $(CLOCKS)/unclocked/case.log 2>&1
	@$(MAKE) --no-print-directory clock-check CLOCKS_CORNERS=slow CLOCKS_DEF=$(CLOCKS)/unclocked/flop_unclocked.def \
	    CLOCKS_OUT=$(CLOCKS)/unclocked > $(CLOCKS)/unclocked/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(CLOCKS)/unclocked/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL clocks: g_core.1..u_core.u_sequencer.word.3.*/CLK has no clock' \
	        $(CLOCKS)/unclocked/clocks_slow.log
