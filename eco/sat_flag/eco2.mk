# ECO 2's layout through the project's own checks, with the spare cells that the change used
ECO2_SPARES := $(ECO2_RESULTS)/spares_used.tsv
ECO2_CHECKS := build/checks-eco2
ECO2_BAD := $(ECO2_CHECKS)/bad
ECO2_VIEWS := build/views-eco2

# The views of ECO 2 in folders of their own, made by the views' rules from ECO 2's final files
ECO2_VIEWS_SETTINGS := VIEWS=$(ECO2_VIEWS) VIEWS_WORK=build/views-eco2-work \
    VIEWS_LAYOUT="$(addprefix $(ECO2_RESULTS)/6_final.,odb def v gds)" VIEWS_SPARES_USED=$(ECO2_SPARES)

# The checks call their scripts directly. The release's targets, with RESULTS moved to ECO 2's folder,
# would bring the release's build rules to that folder, and those must never run there.
ECO2_PLACEMENT = CHECK_FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def CHECK_PENDING=signoff/pending CHECK_CONFIG=flow/config.mk \
    CHECK_LEFS="$(LEFS)" $(OPENROAD) flow/check_placement.tcl
ECO2_CONSTRAINTS = CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_LEFS="$(LEFS)" \
    CHECK_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" $(OPENROAD) flow/check_constraints.tcl

.PHONY: eco2-checks eco2-views eco2-views-all eco2-check-final eco2-constraints eco2-check-route eco2-scan-check \
    eco2-clock-check eco2-spares-bad

# Every check runs, and the target fails if any did
ECO2_CHECK_STEPS := eco2-views eco2-check-final eco2-constraints eco2-check-route eco2-scan-check eco2-clock-check \
    eco2-spares-bad

eco2-checks:
	@status=0; \
	for check in $(ECO2_CHECK_STEPS); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

eco2-views:
	$(MAKE) --no-print-directory views-parasitics $(ECO2_VIEWS_SETTINGS)

# Every hand-off view of ECO 2, read back, as the release's views
eco2-views-all:
	$(MAKE) --no-print-directory views $(ECO2_VIEWS_SETTINGS)

# Placement and spare cells of the final layout. The ECO keeps release 2.0's floorplan.
eco2-check-final:
	CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_SPARES_USED=$(ECO2_SPARES) $(ECO2_PLACEMENT)

# Constraints of both modes on the final layout, since ECO 2 has no placed layout of its own
eco2-constraints:
	@mkdir -p $(ECO2_CHECKS)
	@for sdc in $(CONSTRAINT_SDCS); do \
	    log=$(ECO2_CHECKS)/constraints_$$(basename $$sdc .sdc).log; \
	    CHECK_SDC=$$sdc CHECK_SPARES_USED=$(ECO2_SPARES) $(ECO2_CONSTRAINTS) > $$log 2>&1 || { tail -25 $$log; exit 1; }; \
	    grep '^ok' $$log; \
	    if sed -n '/^BEGIN CONSTRAINTS/,/^END CONSTRAINTS/p' $$log | grep -E 'WARNING|ERROR'; then \
	        echo "FAIL $$sdc gives warnings"; exit 1; fi; \
	    grep -q '^END CONSTRAINTS' $$log || { echo "FAIL $$sdc was not read to its end"; exit 1; }; \
	done

# The ECO's detailed route writes no metrics, so its report's router line gives the marker count that
# the route check reads from them
eco2-check-route:
	@mkdir -p $(ECO2_CHECKS)
	@awk '/^router: [0-9]+ markers/ { count = $$2; found = 1 } \
	    END { if (!found) exit 1; printf "{\"detailedroute__route__drc_errors\": %d}\n", count }' \
	    $(ECO2_REPORTS)/5_4_eco_spares.rpt > $(ECO2_CHECKS)/route_metrics.json || { \
	    echo "FAIL no router line in $(ECO2_REPORTS)/5_4_eco_spares.rpt"; exit 1; }
	CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_LEFS="$(LEFS)" CHECK_DRC=$(ECO2_REPORTS)/5_4_eco_spares_drc.rpt \
	    CHECK_ROUTE_METRICS=$(ECO2_CHECKS)/route_metrics.json CHECK_SLACK=$(ECO2_LOGS)/6_report.json \
	    CHECK_PENDING=signoff/pending $(OPENROAD) flow/check_route.tcl

eco2-scan-check:
	@$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_WORK=$(ECO2_CHECKS)/scan \
	    SCAN_SPARES_USED=$(ECO2_SPARES)

# The clock tree of the views' DEF, which is the one that their parasitics were extracted from
eco2-clock-check:
	@$(MAKE) --no-print-directory clock-check $(ECO2_VIEWS_SETTINGS) CLOCKS_DEF=$(ECO2_VIEWS)/fluorite.def \
	    CLOCKS_OUT=$(ECO2_CHECKS)/clocks CLOCKS_SPARES_USED=$(ECO2_SPARES)

# A copy of the list with one edit: $(call eco2_list_case,NAME,EDIT)
eco2_list_case = python3 -B tests/cases/spares_list_edited.py $(ECO2_SPARES) $(ECO2_RESULTS)/6_final.v \
    $(ECO2_BAD)/$(1).tsv $(2)

# Failing cases of the list, each of which must fail its check with the line given: an a21o left out
# and an unused NAND2 added (placement), an unused spare flop added (constraints and scan), a used spare
# flop left out (clock tree at the slow corner, and equivalence, which stops before the proof).
eco2-spares-bad:
	@mkdir -p $(ECO2_BAD)
	$(call eco2_list_case,placement_dropped,--drop a21o)
	@CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_SPARES_USED=$(ECO2_BAD)/placement_dropped.tsv $(ECO2_PLACEMENT) \
	    > $(ECO2_BAD)/placement_dropped.log 2>&1; \
	    status=$$?; grep -E '^FAIL|CHECK' $(ECO2_BAD)/placement_dropped.log; \
	    test $$status -ne 0 && grep -q '^FAIL used spare cells listed (1 not): spare_' $(ECO2_BAD)/placement_dropped.log
	$(call eco2_list_case,placement_added,--add nand2)
	@CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_SPARES_USED=$(ECO2_BAD)/placement_added.tsv $(ECO2_PLACEMENT) \
	    > $(ECO2_BAD)/placement_added.log 2>&1; \
	    status=$$?; grep -E '^FAIL|CHECK' $(ECO2_BAD)/placement_added.log; \
	    test $$status -ne 0 && grep -q '^FAIL listed spare cells used (1 not): spare_' $(ECO2_BAD)/placement_added.log
	$(call eco2_list_case,constraints_added,--add sdfrbp)
	@CHECK_SDC=constraints/fluorite_func.sdc CHECK_SPARES_USED=$(ECO2_BAD)/constraints_added.tsv $(ECO2_CONSTRAINTS) \
	    > $(ECO2_BAD)/constraints_added.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|ok)|^spare_' $(ECO2_BAD)/constraints_added.log; \
	    test $$status -ne 0 && grep -q '^spare_.* is listed as used but has its clock on its tie cell' \
	        $(ECO2_BAD)/constraints_added.log
	$(call eco2_list_case,scan_added,--add sdfrbp)
	@$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_WORK=$(ECO2_BAD)/scan_added \
	    SCAN_SPARES_USED=$(ECO2_BAD)/scan_added.tsv > $(ECO2_BAD)/scan_added.log 2>&1; \
	    status=$$?; grep -E 'SCAN FAIL' $(ECO2_BAD)/scan_added.log; \
	    test $$status -ne 0 && grep -q '^SCAN FAIL: spare flop spare_.* is listed as used but has its clock tied off' \
	        $(ECO2_BAD)/scan_added.log
	$(call eco2_list_case,clocks_dropped,--drop sdfrbp)
	@$(MAKE) --no-print-directory clock-check $(ECO2_VIEWS_SETTINGS) CLOCKS_CORNERS=slow CLOCKS_DEF=$(ECO2_VIEWS)/fluorite.def \
	    CLOCKS_OUT=$(ECO2_BAD)/clocks_dropped CLOCKS_SPARES_USED=$(ECO2_BAD)/clocks_dropped.tsv \
	    > $(ECO2_BAD)/clocks_dropped.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCKS)' $(ECO2_BAD)/clocks_dropped.log; \
	    test $$status -ne 0 && grep -q '^FAIL clocks: spare_.* is clocked but not listed as used' \
	        $(ECO2_BAD)/clocks_dropped/clocks_slow.log
	$(call eco2_list_case,equivalence_dropped,--drop sdfrbp)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO2_RESULTS)/6_final.v EQ_FOLDER=$(ECO2_BAD)/equivalence_dropped \
	    EQ_SPARES_USED=$(ECO2_BAD)/equivalence_dropped.tsv > $(ECO2_BAD)/equivalence_dropped.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(ECO2_BAD)/equivalence_dropped.log; \
	    test $$status -ne 0 && grep -q '^FAIL spare_.* is used but not listed' $(ECO2_BAD)/equivalence_dropped.log
