# Register behind every port of the final netlist, by port group
PORTS := build/checks-ports
PORTS_NETLIST ?= $(RESULTS)/6_final.v
PORTS_OUT ?= $(PORTS)
PORTS_LEVELS := 10
PORTS_TIMEOUT := 600

.PHONY: port-registers port-registers-bad

port-registers:
	@mkdir -p $(PORTS_OUT)
	@rm -f $(PORTS_OUT)/ports.txt
	@PORTS_NETLIST=$(PORTS_NETLIST) PORTS_TOP=fluorite PORTS_LEFS="$(LEFS)" \
	    PORTS_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" PORTS_SDC=constraints/fluorite_func.sdc \
	    PORTS_LEVELS=$(PORTS_LEVELS) PORTS_TABLE=$(PORTS_OUT)/ports.txt \
	    timeout $(PORTS_TIMEOUT) $(OPENROAD) checks/port_registers.tcl > $(PORTS_OUT)/ports.log 2>&1; \
	    status=$$?; \
	    if [ -f $(PORTS_OUT)/ports.txt ]; then cat $(PORTS_OUT)/ports.txt; else grep '^FAIL' $(PORTS_OUT)/ports.log; fi; \
	    if [ $$status -eq 124 ]; then echo "FAIL ports: the trace ran past $(PORTS_TIMEOUT) s"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then grep -q '^PORTS FAIL' $(PORTS_OUT)/ports.log || tail -5 $(PORTS_OUT)/ports.log; \
	        echo "FAIL ports: the trace ended with status $$status"; exit 1; fi; \
	    grep -q '^PORTS PASS' $(PORTS_OUT)/ports.txt || { echo "FAIL ports: no verdict in $(PORTS_OUT)/ports.log"; exit 1; }

# Failing case: a copy of the netlist with the register behind m_axis_tvalid removed and s_axis_tlast
# left dangling, each of which the trace must report
port-registers-bad:
	@mkdir -p $(PORTS)/broken
	@CASE_NETLIST=$(PORTS_NETLIST) CASE_TOP=fluorite CASE_LEFS="$(LEFS)" \
	    CASE_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" CASE_OUT=$(PORTS)/broken/netlist.v \
	    $(OPENROAD) tests/cases/port_broken.tcl > $(PORTS)/broken/case.log 2>&1 || { tail -5 $(PORTS)/broken/case.log; exit 1; }
	@grep '^Case' $(PORTS)/broken/case.log
	@$(MAKE) --no-print-directory port-registers PORTS_NETLIST=$(PORTS)/broken/netlist.v PORTS_OUT=$(PORTS)/broken \
	    > $(PORTS)/broken/check.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|PORTS)' $(PORTS)/broken/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL m_axis_tvalid: cannot be traced' $(PORTS)/broken/check.log && \
	        grep -q '^FAIL s_axis_tlast: the port is connected to nothing' $(PORTS)/broken/check.log
