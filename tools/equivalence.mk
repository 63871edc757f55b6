# Equivalence of a netlist with the RTL by eqcheck, against a reference written by gatesyn
EQCHECK ?= eqcheck
EQ_NETLIST ?= $(RESULTS)/6_final.v
EQ_BUDGET = 900

# The RTL and its clocks come from a design description: the checkout's, or the patched copy of an ECO's
# sources. A netlist outside the release's results gets a folder named after its own results folder too.
EQ_DESIGN ?= design.json
EQ_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQ_DESIGN))
EQ_FOLDER = $(dir $(BUILD))eqcheck/$(if $(filter $(abspath $(RESULTS)),$(abspath $(dir $(EQ_NETLIST)))),,$(notdir \
    $(abspath $(dir $(EQ_NETLIST))))_)$(basename $(notdir $(EQ_NETLIST)))

# Spare cells that a change used, as the ECO stage lists them; empty for a release, which uses none
EQ_SPARES_USED ?=

# Clocks and resets of the design, scan held off. The RTL ties scan_out to 0 while the layout drives it
# from the chains, so it is left out of both sides.
EQ_CLOCKS = $(shell python3 -c 'import json; \
    print(" ".join(clock["port"] for clock in json.load(open("$(EQ_DESIGN)"))["clocks"]))')
EQ_RESETS = $(shell python3 -c 'import json; design = json.load(open("$(EQ_DESIGN)")); \
    print(" ".join(reset["port"] + ("=0" if reset["active"] == "low" else "=1") \
        for reset in [design["reset"]] + design.get("more_resets", [])))')
EQ_CONSTANTS = scan_mode=0 scan_en=0
EQ_REMOVED_PORTS = scan_out

EQ_SETTINGS = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" EQ_TOP=fluorite EQ_RTL="$(EQ_RTL)" \
    EQ_PARAMETERS="$(if $(CORES),-G NUM_CORES=$(CORES))" EQ_LIBS="$(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)" \
    EQ_CLOCKS="$(EQ_CLOCKS)" EQ_RESETS="$(EQ_RESETS)" EQ_CONSTANTS="$(EQ_CONSTANTS)" \
    EQ_REMOVED_PORTS="$(EQ_REMOVED_PORTS)" EQ_THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) \
    EQ_SPARES_USED="$(EQ_SPARES_USED)"

.PHONY: equivalence equivalence-bad
equivalence:
	@test -f $(EQ_DESIGN) || { echo "FAIL missing file $(EQ_DESIGN)"; exit 1; }
	$(EQ_SETTINGS) tools/equivalence_job.sh $(EQ_FOLDER) $(EQ_NETLIST)

# The same check on a copy with one AND2 in front of a register turned into an OR2, which passes only
# when eqcheck finds the difference. A script that fails before eqcheck runs can exit 1 too, so the
# verdict is read as well.
equivalence-bad:
	$(EQ_SETTINGS) tools/equivalence_job.sh $(EQ_FOLDER)-bad $(EQ_NETLIST) mutate; status=$$?; \
	    test $$status -eq 1 && grep -qs 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_FOLDER)-bad/eqcheck.out || \
	    { echo "equivalence-bad: no difference reported (exit $$status)"; exit 1; }
