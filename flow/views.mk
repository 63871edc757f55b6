# Hand-off views of the final layout
VIEWS := build/views
VIEWS_WORK := build/views-work
VIEWS_CORNERS := slow fast typ
VIEWS_MODES := func shift

VIEWS_FILES := $(addprefix $(VIEWS)/fluorite.,gds v def spef lef) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fluorite_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS)/fluorite_$(mode).sdc)

# Libraries of each corner, cells first
VIEWS_LIBS_slow := $(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)
VIEWS_LIBS_fast := $(subst slow_1p08V_125C,fast_1p32V_m40C,$(CELL_SLOW_LIB)) $(MEMORY_FAST_LIBS)
VIEWS_LIBS_typ := $(subst slow_1p08V_125C,typ_1p20V_25C,$(CELL_SLOW_LIB)) $(MEMORY_TYP_LIBS)

# Sessions run one at a time, since each of them takes all of THREADS
.NOTPARALLEL: views views-bad
.PHONY: views views-bad

views: $(VIEWS_FILES)
	@$(call views_present,$(VIEWS_FILES))
	@for corner in $(VIEWS_CORNERS); do \
	    $(call views_check,$(VIEWS)/fluorite_$$corner.lib,$$corner,$(VIEWS_WORK)/check_$$corner) || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	    $(call views_constraints,$(VIEWS)/fluorite_$$mode.sdc,$(VIEWS_WORK)/constraints_$$mode) || exit 1; \
	done
	@echo "views: $(VIEWS_FILES)"

# Every file written and not empty: $(call views_present,FILES)
views_present = ( for file in $(1); do test -s $$file || { echo "FAIL $$file is missing or empty"; exit 1; }; done )

# The abstract and one timing model read back, and held against the slow model's figures:
# $(call views_check,LIBERTY,CORNER,STEM[,LEF])
views_check = VIEWS_TECH_LEF=$(TECH_LEF_FILE) VIEWS_LEF=$(or $(4),$(VIEWS)/fluorite.lef) VIEWS_LIB=$(1) VIEWS_CORNER=$(2) \
    VIEWS_WRAPPER=$(3).v VIEWS_FIGURES=$(3).txt \
    VIEWS_SLOWER=$$([ $(2) = slow ] || echo $(VIEWS_WORK)/check_slow.txt) \
    $(OPENROAD) flow/check_views.tcl > $(3).log 2>&1; \
    status=$$?; grep -E '^(ok|FAIL|VIEWS) ' $(3).log; \
    if [ $$status -ne 0 ]; then grep -q '^FAIL ' $(3).log || tail -5 $(3).log; echo "FAIL read-back of $(1) with $(or $(4),$(VIEWS)/fluorite.lef) (exit $$status)"; false; fi

# Written constraints read alone on the final DEF at the slow and the fast corner, with no warning and
# every endpoint constrained: $(call views_constraints,SDC,STEM)
views_constraints = if grep -nE '^[[:space:]]*source|at_mean_arrival' $(1); then \
        echo "FAIL $(1) still needs the sign-off helper"; false; \
    else \
        $(call views_constraints_read,$(1),$(2),slow) && $(call views_constraints_read,$(1),$(2),fast); \
    fi

views_constraints_read = CHECK_DEF=$(VIEWS)/fluorite.def CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(VIEWS_LIBS_$(3))" \
    CHECK_SDC=$(1) $(OPENROAD) flow/check_constraints.tcl > $(2)_$(3).log 2>&1 || { tail -25 $(2)_$(3).log; false; } && \
    grep -q '^ok' $(2)_$(3).log && sed -n 's/^ok   /ok   $(3) corner, /p' $(2)_$(3).log && \
    if sed -n '/^BEGIN CONSTRAINTS/,/^END CONSTRAINTS/p' $(2)_$(3).log | grep -E 'WARNING|ERROR'; then \
        echo "FAIL $(1) gives warnings at the $(3) corner"; false; fi && \
    { grep -q '^END CONSTRAINTS' $(2)_$(3).log || { echo "FAIL $(1) was not read to its end"; false; }; }

# A copy of the final layout, taken again only when its content changes. The flow may be writing
# its results while they are copied, so the copy is refused when a file changed meanwhile, or when
# the GDS or the DEF, netlist and SPEF are older than the database they come from. A missing file
# stops here and is never made from this file, since the flow builds it.
VIEWS_LAYOUT := $(addprefix $(RESULTS)/6_final.,odb def v spef gds)

$(VIEWS_WORK)/layout.hash: FORCE
	@flow/stamp.sh $@ $(VIEWS_LAYOUT)

$(VIEWS)/fluorite.gds $(VIEWS)/fluorite.v $(VIEWS)/fluorite.def $(VIEWS)/fluorite.spef $(VIEWS_WORK)/fluorite.odb &: \
        $(VIEWS_WORK)/layout.hash
	rm -rf $(VIEWS_WORK)/incoming
	mkdir -p $(VIEWS) $(VIEWS_WORK)/incoming
	stat -c '%n %s %Y' $(VIEWS_LAYOUT) > $(VIEWS_WORK)/layout.before
	cp $(VIEWS_LAYOUT) $(VIEWS_WORK)/incoming/
	stat -c '%n %s %Y' $(VIEWS_LAYOUT) > $(VIEWS_WORK)/layout.after
	@$(call views_layout_check,$(VIEWS_WORK)/layout.before,$(VIEWS_WORK)/layout.after) || { \
	    rm -f $(VIEWS_WORK)/layout.hash; exit 1; }
	mv $(VIEWS_WORK)/incoming/6_final.gds $(VIEWS)/fluorite.gds
	mv $(VIEWS_WORK)/incoming/6_final.v $(VIEWS)/fluorite.v
	mv $(VIEWS_WORK)/incoming/6_final.def $(VIEWS)/fluorite.def
	mv $(VIEWS_WORK)/incoming/6_final.spef $(VIEWS)/fluorite.spef
	mv $(VIEWS_WORK)/incoming/6_final.odb $(VIEWS_WORK)/fluorite.odb

# Listings of name, size and time of the final files, before and after the copy:
# $(call views_layout_check,BEFORE,AFTER)
views_layout_check = { cmp -s $(1) $(2) || { echo "FAIL the final layout changed while it was copied"; false; }; } && \
    awk '{ kind = $$1; sub(/.*\./, "", kind); time[kind] = $$3 } \
        END { for (kind in time) if (time[kind] < time["odb"]) { print "FAIL 6_final." kind " is older than 6_final.odb"; bad = 1 }; \
              if (time["gds"] < time["def"]) { print "FAIL 6_final.gds is older than 6_final.def"; bad = 1 }; \
              exit bad }' $(1)

# Abstract
$(VIEWS)/fluorite.lef: $(VIEWS_WORK)/fluorite.odb flow/views_abstract.tcl
	VIEWS_ODB=$< VIEWS_LEF=$@.tmp $(PNR) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@$(call views_present,$@.tmp)
	mv $@.tmp $@

# Timing models, one corner a session. The model is written from the functional constraints less their
# set_driving_cell line, because the driving cell would be counted into every arc of the model.
$(VIEWS_WORK)/fluorite_model.sdc: constraints/fluorite_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	@! grep -n 'set_driving_cell' $@.tmp || { echo "FAIL a driving cell is left in $@"; exit 1; }
	mv $@.tmp $@

$(VIEWS)/fluorite_%.lib: $(VIEWS_WORK)/fluorite.odb $(VIEWS)/fluorite.spef $(VIEWS_WORK)/fluorite_model.sdc \
                         flow/views_timing.tcl flow/kit.mk
	VIEWS_ODB=$(VIEWS_WORK)/fluorite.odb VIEWS_SPEF=$(VIEWS)/fluorite.spef VIEWS_SDC=$(VIEWS_WORK)/fluorite_model.sdc \
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_LIBRARY=fluorite_$* VIEWS_LIB=$@.tmp \
	    $(PNR) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/timing_$*.log | sed 's/^/$* /'
	@$(call views_present,$@.tmp)
	mv $@.tmp $@

# Constraints of each mode, as timed on the final layout at the slow and fast corners. With both corners
# loaded, the router's own session counted the port budgets from other registers than sign-off does and
# named the slow library in every set_driving_cell, so these are written from the DEF.
$(VIEWS)/fluorite_%.sdc: constraints/fluorite_%.sdc $(VIEWS)/fluorite.def $(VIEWS)/fluorite.spef \
                         flow/views_constraints.tcl flow/kit.mk
	VIEWS_LEFS="$(LEFS)" VIEWS_DEF=$(VIEWS)/fluorite.def VIEWS_SPEF=$(VIEWS)/fluorite.spef VIEWS_SDC=$< \
	VIEWS_SLOW_LIBS="$(VIEWS_LIBS_slow)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_fast)" VIEWS_OUT=$@.tmp \
	    $(OPENROAD) flow/views_constraints.tcl > $(VIEWS_WORK)/constraints_write_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/constraints_write_$*.log; exit 1; }
	@$(call views_present,$@.tmp)
	mv $@.tmp $@

# Failing cases, each of which the checks above must refuse: a layout that changed during the copy, a
# GDS older than its DEF, an empty view, a fast model that carries the slow model's arcs, an abstract
# with its VDD pins moved down to Metal5, and written constraints that still call the sign-off helper
views-bad: views
	mkdir -p $(VIEWS_WORK)/bad
	sed '$$s/ [0-9]*$$/ 0/' $(VIEWS_WORK)/layout.before > $(VIEWS_WORK)/bad/layout.changed
	@( $(call views_layout_check,$(VIEWS_WORK)/layout.before,$(VIEWS_WORK)/bad/layout.changed) ) \
	    > $(VIEWS_WORK)/bad/changed.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/changed.out; \
	    test $$status -ne 0 && grep -q '^FAIL the final layout changed while it was copied' $(VIEWS_WORK)/bad/changed.out
	awk '/6_final.gds/ { $$3 = 0 } { print }' $(VIEWS_WORK)/layout.before > $(VIEWS_WORK)/bad/layout.old_gds
	@( $(call views_layout_check,$(VIEWS_WORK)/bad/layout.old_gds,$(VIEWS_WORK)/bad/layout.old_gds) ) \
	    > $(VIEWS_WORK)/bad/old_gds.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/old_gds.out; \
	    test $$status -ne 0 && grep -q '^FAIL 6_final.gds is older than 6_final.def' $(VIEWS_WORK)/bad/old_gds.out
	: > $(VIEWS_WORK)/bad/empty.lib
	@$(call views_present,$(VIEWS_WORK)/bad/empty.lib) > $(VIEWS_WORK)/bad/empty.log 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/empty.log; \
	    test $$status -ne 0 && grep -q '^FAIL .*empty.lib is missing or empty' $(VIEWS_WORK)/bad/empty.log
	sed 's/^library (fluorite_slow)/library (fluorite_fast)/' $(VIEWS)/fluorite_slow.lib > $(VIEWS_WORK)/bad/slow_as_fast.lib
	@( $(call views_check,$(VIEWS_WORK)/bad/slow_as_fast.lib,fast,$(VIEWS_WORK)/bad/slow_as_fast) ) \
	    > $(VIEWS_WORK)/bad/slow_as_fast.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/slow_as_fast.out; \
	    test $$status -ne 0 && grep -q '^FAIL fast is not faster than slow' $(VIEWS_WORK)/bad/slow_as_fast.out
	awk '/^  PIN VDD/ { supply = 1 } /^  END VDD/ { supply = 0 } \
	    { if (supply) sub(/LAYER TopMetal1/, "LAYER Metal5"); print }' $(VIEWS)/fluorite.lef > $(VIEWS_WORK)/bad/supply_on_metal5.lef
	@( $(call views_check,$(VIEWS)/fluorite_slow.lib,slow,$(VIEWS_WORK)/bad/supply_on_metal5,$(VIEWS_WORK)/bad/supply_on_metal5.lef) ) \
	    > $(VIEWS_WORK)/bad/supply_on_metal5.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/supply_on_metal5.out; \
	    test $$status -ne 0 && grep -q '^FAIL supply pin VDD has shapes off TopMetal1' $(VIEWS_WORK)/bad/supply_on_metal5.out
	cp constraints/fluorite_func.sdc $(VIEWS_WORK)/bad/helper.sdc
	@( $(call views_constraints,$(VIEWS_WORK)/bad/helper.sdc,$(VIEWS_WORK)/bad/helper) ) \
	    > $(VIEWS_WORK)/bad/helper.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/helper.out; \
	    test $$status -ne 0 && grep -q '^FAIL .*helper.sdc still needs the sign-off helper' $(VIEWS_WORK)/bad/helper.out

