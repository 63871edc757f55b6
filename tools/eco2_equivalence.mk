# ECO 2's equivalence targets, as they run at commit f0ce1dd with the Makefile of that commit; no
# longer included, since the RTL holds the saturation flag
.PHONY: eco2-equivalence eco2-equivalence-bad

# ECO 2's final netlist against the patched RTL that make eco-sources writes, with the spare cells that
# the change used. The patched copy is never made from here.
EQ_ECO2_DESIGN := build/eco/src/design.json
EQ_ECO2 = EQ_NETLIST=$(ECO2_RESULTS)/6_final.v EQ_SPARES_USED=$(ECO2_RESULTS)/spares_used.tsv

eco2-equivalence:
	$(MAKE) --no-print-directory equivalence $(EQ_ECO2) EQ_DESIGN=$(EQ_ECO2_DESIGN)

# The same netlist against release 2.0's RTL, which has no saturation flag in status bit 25, so eqcheck
# must find a difference. ECO 1's like case took 2570 s, hence the longer budget.
eco2-equivalence-bad:
	$(MAKE) --no-print-directory equivalence $(EQ_ECO2) EQ_BUDGET=7200 EQ_FOLDER=$(dir $(BUILD))eqcheck/eco2_6_final-bad; \
	    status=$$?; \
	    test $$status -ne 0 && grep -qs 'Verdict: NOT-EQUIVALENT (exit 1)' $(dir $(BUILD))eqcheck/eco2_6_final-bad/eqcheck.out || \
	    { echo "eco2-equivalence-bad: no difference reported (exit $$status)"; exit 1; }
