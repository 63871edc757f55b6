# No asynchronous set or clear on any register behind a memory input
MEMORY_CHECK := build/checks-memory
MEMORY_NETLIST ?= $(RESULTS)/6_final.v
MEMORY_OUT ?= $(MEMORY_CHECK)
MEMORY_TIMEOUT := 900

.PHONY: memory-inputs memory-inputs-bad

memory-inputs:
	@mkdir -p $(MEMORY_OUT)
	@rm -f $(MEMORY_OUT)/memory_inputs.txt
	@MEMORY_NETLIST=$(MEMORY_NETLIST) MEMORY_TOP=fluorite MEMORY_LEFS="$(LEFS)" \
	    MEMORY_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" MEMORY_TABLE=$(MEMORY_OUT)/memory_inputs.txt \
	    timeout $(MEMORY_TIMEOUT) $(OPENROAD) checks/memory_inputs.tcl > $(MEMORY_OUT)/memory_inputs.log 2>&1; \
	    status=$$?; \
	    grep -E '^(FAIL|Memory inputs|MEMORY)' $(MEMORY_OUT)/memory_inputs.log | head -60; \
	    if [ $$status -eq 124 ]; then echo "FAIL memory inputs: the trace ran past $(MEMORY_TIMEOUT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then grep -q '^MEMORY FAIL' $(MEMORY_OUT)/memory_inputs.log || tail -5 $(MEMORY_OUT)/memory_inputs.log; \
	        echo "FAIL memory inputs: the trace ended with status $$status"; exit 1; fi; \
	    grep -q '^MEMORY PASS' $(MEMORY_OUT)/memory_inputs.log || { echo "FAIL memory inputs: no verdict in $(MEMORY_OUT)/memory_inputs.log"; exit 1; }

# Failing case: a copy of the netlist whose register behind core 0's X memory port B enable takes the
# reset at its asynchronous clear, which the trace must report
memory-inputs-bad:
	@mkdir -p $(MEMORY_CHECK)/broken
	@CASE_NETLIST=$(MEMORY_NETLIST) CASE_TOP=fluorite CASE_LEFS="$(LEFS)" \
	    CASE_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" CASE_OUT=$(MEMORY_CHECK)/broken/netlist.v \
	    $(OPENROAD) tests/cases/memory_reset_async.tcl > $(MEMORY_CHECK)/broken/case.log 2>&1 || { tail -5 $(MEMORY_CHECK)/broken/case.log; exit 1; }
	@grep '^Case' $(MEMORY_CHECK)/broken/case.log
	@$(MAKE) --no-print-directory memory-inputs MEMORY_NETLIST=$(MEMORY_CHECK)/broken/netlist.v MEMORY_OUT=$(MEMORY_CHECK)/broken \
	    > $(MEMORY_CHECK)/broken/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|MEMORY)' $(MEMORY_CHECK)/broken/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL g_core\[0\].u_core.u_xmem.u_macro/B_MEN: 1 asynchronous' $(MEMORY_CHECK)/broken/check.log
