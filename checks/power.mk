# Idle and partial-load power against full load, on the routed layout with extracted parasitics
POWER := build/checks-power
POWER_RUNS := workload partial idle
POWER_OPENROAD := openroad -exit -no_init -threads 1

# RTL and testbench of the design that was laid out, from its description. Defines that the
# description gives the bench are written into a source read ahead of the bench's files.
POWER_DESIGN ?= design.json
POWER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))')
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')
POWER_BENCH_DEFINES := $(if $(shell python3 -c 'import json; \
    print(1 if json.load(open("$(POWER_DESIGN)"))["bench"].get("defines") else "")'),$(POWER)/bench_defines.sv)

# Libraries of each corner, cells first. The slow corner is the one the targets are set at, and the
# typical figures are kept beside it.
POWER_CORNERS := slow typ
POWER_CELL_LIB := $(subst slow_1p08V_125C,typ_1p20V_25C,$(CELL_SLOW_LIB))
POWER_LIBS_slow := $(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)
POWER_LIBS_typ := $(POWER_CELL_LIB) $(MEMORY_TYP_LIBS)

# Parasitics of each corner: the views' SPEF of that corner, as in sign-off, unless another is given. These
# are never made from here (make views-parasitics).
POWER_SPEF_slow ?= $(VIEWS)/fluorite_slow.spef
POWER_SPEF_typ ?= $(VIEWS)/fluorite_typ.spef

# The testbench runs twice on the netlist: once untraced to the end, which must pass and give the
# same window as the RTL, and once traced over that window. Tracing slows the simulator about
# three times, so the full-load window is traced in segments side by side.
POWER_SEGMENTS_workload := 1 2 3
POWER_SEGMENTS_partial := 1
POWER_SEGMENTS_idle := 1

# Cell models from Liberty, the clock gate's own model and the kit's memory models
POWER_MEMORY_MODELS := $(foreach memory,$(MEMORIES),$(SRAM_DIR)/verilog/$(memory).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: power-ratios power-ratios-bad

# Logs and activity files are kept for the reports and later runs
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER)/rtl/$(run).log $(POWER)/netlist/$(run).log \
    $(POWER)/$(run)/activity.saif $(foreach segment,$(POWER_SEGMENTS_$(run)),$(POWER)/netlist/$(run)-$(segment).saif))

# Power of each run at each corner, in RUN/CORNER
POWER_ANALYSES := $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(POWER)/$(run)/$(corner)/instances.tsv))
POWER_JUDGE = python3 checks/power_ratios.py $(foreach corner,$(POWER_CORNERS),--corner $(corner))

# Prefix of a layout's keys in signoff/pending, where a miss may stand as an open item with its figure
POWER_PENDING ?=

power-ratios:
	$(MAKE) --no-print-directory -j $(THREADS) $(POWER_ANALYSES)
	$(POWER_JUDGE) $(foreach run,$(POWER_RUNS),--run $(run) $(POWER)/$(run)) --table $(POWER)/ratios.txt \
	    $(if $(POWER_PENDING),--pending signoff/pending $(POWER_PENDING)) \
	    --breakdown $(POWER)/breakdown_CORNER_RUN.txt

# A copy of the final layout, taken again only when its content changes. A missing file stops here
# and is never made from this file, since the flow builds it.
POWER_RESULTS ?= $(RESULTS)

$(POWER)/layout/layout.hash: FORCE
	@flow/stamp.sh $@ $(POWER_RESULTS)/6_final.v $(POWER_RESULTS)/6_final.def

$(POWER)/layout/copied: $(POWER)/layout/layout.hash
	rm -f $(POWER)/layout/6_final.*
	cp $(POWER_RESULTS)/6_final.v $(POWER_RESULTS)/6_final.def $(POWER)/layout/
	touch $@

# Each corner's parasitics by name and content, so that its analyses run again when either changes.
# A missing file stops here.
$(POWER)/parasitics_%.hash: FORCE
	@flow/stamp.sh $@ $(POWER_SPEF_$*)

$(POWER)/cells.v: $(POWER_CELL_LIB) checks/power_cells.py
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; opt_clean -purge; write_verilog -noattr $(POWER)/cells_liberty.v" \
	    > $(POWER)/cells.log 2>&1 || { tail -20 $(POWER)/cells.log; exit 1; }
	python3 checks/power_cells.py $(POWER)/cells_liberty.v $@.tmp
	mv $@.tmp $@

$(POWER)/bench_defines.sv: $(POWER_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json, sys; [print("`define", *item) for item in json.load(open(sys.argv[1]))["bench"]["defines"].items()]' \
	    $< > $@.tmp
	mv $@.tmp $@

# Testbench on the RTL, for the windows
$(POWER)/rtl/obj/Vpower_window: $(POWER_RTL) $(POWER_BENCH_DEFINES) $(POWER_BENCH) checks/power_window.sv \
                                checks/power_clock_gate.sv
	mkdir -p $(@D)
	$(call SIM_BUILD,power_window,$(@D)) checks/power_clock_gate.sv $(POWER_MEMORY_MODELS) $(POWER_RTL) \
	    $(POWER_BENCH_DEFINES) $(POWER_BENCH) checks/power_window.sv > $(POWER)/rtl/build.log 2>&1 \
	    || { tail -20 $(POWER)/rtl/build.log; exit 1; }

$(POWER)/rtl/%.log: $(POWER)/rtl/obj/Vpower_window
	$< +test=$* > $@.tmp 2>&1
	mv $@.tmp $@

# Testbench on the final netlist
$(POWER)/netlist/obj/Vpower_window: $(POWER)/layout/copied $(POWER)/cells.v $(POWER_BENCH_DEFINES) $(POWER_BENCH) \
                                    checks/power_window.sv checks/power_clock_gate.sv
	mkdir -p $(@D)
	$(call SIM_BUILD_TRACED,power_window,$(@D)) $(POWER)/cells.v checks/power_clock_gate.sv \
	    $(POWER_MEMORY_MODELS) $(filter %/fluorite_pkg.sv,$(POWER_RTL)) $(POWER)/layout/6_final.v \
	    $(POWER_BENCH_DEFINES) $(POWER_BENCH) checks/power_window.sv \
	    > $(POWER)/netlist/build.log 2>&1 || { tail -20 $(POWER)/netlist/build.log; exit 1; }

$(POWER)/netlist/%.log: $(POWER)/netlist/obj/Vpower_window
	$< +test=$* > $@.tmp 2>&1
	mv $@.tmp $@

# One traced segment of a window, named RUN-SEGMENT
power_run = $(firstword $(subst -, ,$1))
$(POWER)/netlist/%.saif: $(POWER)/netlist/obj/Vpower_window $(foreach run,$(POWER_RUNS),$(POWER)/rtl/$(run).log) \
                         checks/power_activity.py
	$< $$(python3 checks/power_activity.py segment $(call power_run,$*) $(POWER)/rtl/$(call power_run,$*).log \
	    $(lastword $(subst -, ,$*)) $(words $(POWER_SEGMENTS_$(call power_run,$*)))) \
	    +power_activity=$@.tmp > $(POWER)/netlist/$*.log 2>&1
	mv $@.tmp $@

# Activity of each window, checked against both runs' windows
$(foreach run,$(POWER_RUNS),$(eval $(POWER)/$(run)/activity.saif: \
    $(foreach segment,$(POWER_SEGMENTS_$(run)),$(POWER)/netlist/$(run)-$(segment).saif)))

$(POWER)/%/activity.saif: $(POWER)/rtl/%.log $(POWER)/netlist/%.log checks/power_activity.py
	mkdir -p $(@D)
	python3 checks/power_activity.py merge $* $(POWER)/rtl/$*.log $(POWER)/netlist/$*.log power_window/bench/dut \
	    $@.tmp $(filter %.saif,$^) > $(@D)/window.txt
	mv $@.tmp $@

# Power of each window at each corner, from the same activity
$(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(eval $(POWER)/$(run)/$(corner)/instances.tsv: \
    $(POWER)/$(run)/activity.saif $(POWER)/parasitics_$(corner).hash)))

POWER_TIMEOUT := 1800
$(POWER_ANALYSES): $(POWER)/%/instances.tsv: $(POWER)/layout/copied checks/power_analysis.tcl
	mkdir -p $(@D)
	rm -f $@
	POWER_LEFS="$(LEFS)" POWER_LIBS="$(POWER_LIBS_$(*F))" POWER_DEF=$(POWER)/layout/6_final.def \
	POWER_SDC=constraints/fluorite_func.sdc POWER_SPEF=$(POWER_SPEF_$(*F)) POWER_SCOPE=dut \
	POWER_CORNER=$(*F) POWER_EXTRACTION="$(call views_extraction,$(POWER_SPEF_$(*F)))" \
	POWER_ACTIVITY=$(POWER)/$(*D)/activity.saif POWER_OUT=$(@D) \
	timeout $(POWER_TIMEOUT) $(POWER_OPENROAD) checks/power_analysis.tcl > $(@D)/analysis.log 2>&1 \
	    || { status=$$?; tail -20 $(@D)/analysis.log; rm -f $@; \
	         test $$status -ne 124 || echo "FAIL power analysis: $(*D) at the $(*F) corner ran past $(POWER_TIMEOUT) s"; \
	         exit 1; }

# Bad inputs, each of which must be refused with its own message: activity of the idle window offered
# as the partial-load window (with its own log, then with the partial run's log), a reference run
# that lost its window's end, the idle run with a tenth of its pins unannotated at the slow corner,
# the partial run's slow-corner power given as idle's (typical still passes), a slow-corner analysis
# that read one library of the typical corner, idle's slow-corner analysis recorded as made with the
# flow's own parasitics, and analyses given the typical corner's SPEF at the slow corner or a SPEF of no
# known extraction, which stop before reading the layout
power_refused = $(2) > $(POWER)/bad/$(1).log 2>&1; status=$$?; cat $(POWER)/bad/$(1).log; \
    test $$status -ne 0 && grep -q '$(strip $(3))' $(POWER)/bad/$(1).log

# $(call power_bad_idle,CASE): the idle run's window and both corners' results, copied into the case
power_bad_idle = mkdir -p $(foreach corner,$(POWER_CORNERS),$(POWER)/bad/$(1)/idle/$(corner)) && \
    cp $(POWER)/idle/window.txt $(POWER)/bad/$(1)/idle/ && \
    $(foreach corner,$(POWER_CORNERS),cp $(POWER)/idle/$(corner)/*.rpt $(POWER)/idle/$(corner)/*.tsv \
        $(POWER)/idle/$(corner)/*.txt $(POWER)/bad/$(1)/idle/$(corner)/ &&) true
power_bad_judge = $(POWER_JUDGE) --run workload $(POWER)/workload --run partial $(POWER)/partial \
    --run idle $(POWER)/bad/$(1)/idle --table $(POWER)/bad/$(1)/ratios.txt \
    --breakdown $(POWER)/bad/$(1)/breakdown_CORNER_RUN.txt

# $(call power_bad_analysis,CASE,SPEF): the slow corner's analysis of the idle run with another SPEF
power_bad_analysis = mkdir -p $(POWER)/bad/$(1) && POWER_LEFS="$(LEFS)" POWER_LIBS="$(POWER_LIBS_slow)" \
    POWER_DEF=$(POWER)/layout/6_final.def POWER_SDC=constraints/fluorite_func.sdc POWER_SPEF=$(2) POWER_SCOPE=dut \
    POWER_CORNER=slow POWER_EXTRACTION="$(call views_extraction,$(2))" POWER_ACTIVITY=$(POWER)/idle/activity.saif \
    POWER_OUT=$(POWER)/bad/$(1) $(POWER_OPENROAD) checks/power_analysis.tcl

power-ratios-bad:
	$(MAKE) --no-print-directory -j $(THREADS) $(POWER_ANALYSES)
	rm -rf $(POWER)/bad
	mkdir -p $(POWER)/bad
	$(call power_refused,wrong_window,python3 checks/power_activity.py merge partial $(POWER)/rtl/partial.log \
	    $(POWER)/netlist/partial.log power_window/bench/dut $(POWER)/bad/activity.saif $(POWER)/netlist/idle-1.saif,\
	    ^FAIL power activity: .*idle-1.log: tracing did not start at)
	cp $(POWER)/netlist/idle-1.saif $(POWER)/bad/partial-1.saif
	cp $(POWER)/netlist/partial-1.log $(POWER)/bad/partial-1.log
	$(call power_refused,wrong_activity,python3 checks/power_activity.py merge partial $(POWER)/rtl/partial.log \
	    $(POWER)/netlist/partial.log power_window/bench/dut $(POWER)/bad/activity.saif $(POWER)/bad/partial-1.saif,\
	    ^FAIL power activity: .*partial-1.saif: activity ends at .* the segment at)
	grep -v '^FIGURE idle_end_ns' $(POWER)/rtl/idle.log > $(POWER)/bad/idle_without_end.log
	$(call power_refused,missing_end,python3 checks/power_activity.py segment idle \
	    $(POWER)/bad/idle_without_end.log 1 1,^FAIL power activity: .*no FIGURE idle_end_ns line)

	$(call power_bad_idle,unannotated)
	awk '$$1 == "saif" { print "saif", int($$2 * 0.9); print "unannotated", $$2 - int($$2 * 0.9) }' \
	    $(POWER)/idle/slow/annotation.rpt > $(POWER)/bad/unannotated/idle/slow/annotation.rpt
	$(call power_refused,unannotated,$(call power_bad_judge,unannotated),\
	    ^FAIL power ratios: idle at the slow corner: activity on .* pins. under 95%)

	$(call power_bad_idle,slow_miss)
	cp $(POWER)/partial/slow/*.rpt $(POWER)/partial/slow/*.tsv $(POWER)/bad/slow_miss/idle/slow/
	$(call power_refused,slow_miss,$(call power_bad_judge,slow_miss),\
	    ^FAIL idle at the slow corner: [0-9.]* of full load. above 0.15$$)

	$(call power_bad_idle,mixed_libraries)
	awk 'NR == 2 { $$2 = 1.2; $$3 = 25 } { print }' $(POWER)/idle/slow/libraries.txt \
	    > $(POWER)/bad/mixed_libraries/idle/slow/libraries.txt
	$(call power_refused,mixed_libraries,$(call power_bad_judge,mixed_libraries),\
	    ^FAIL power ratios: idle at the slow corner: libraries of more than one corner)

	$(call power_bad_idle,flow_parasitics)
	printf '%s\tflow\n' $(RESULTS)/6_final.spef > $(POWER)/bad/flow_parasitics/idle/slow/extraction.txt
	$(call power_refused,flow_parasitics,$(call power_bad_judge,flow_parasitics),\
	    ^FAIL power ratios: the runs at the slow corner read different parasitics)

	$(call power_refused,typ_as_slow,$(call power_bad_analysis,typ_as_slow,$(VIEWS)/fluorite_typ.spef),\
	    ^FAIL parasitics: the slow corner was given the typ corner.s parasitics)
	mkdir -p $(POWER)/bad/unnamed
	sed '/^\*NAME_MAP/q' $(VIEWS)/fluorite_slow.spef > $(POWER)/bad/unnamed/fluorite_slow.spef
	$(call power_refused,unnamed,$(call power_bad_analysis,unnamed,$(POWER)/bad/unnamed/fluorite_slow.spef),\
	    ^FAIL parasitics: no extraction known for .*unnamed/fluorite_slow.spef)
