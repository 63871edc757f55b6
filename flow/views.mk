# Hand-off views of the final layout
VIEWS := build/views
VIEWS_WORK := build/views-work
VIEWS_CORNERS := slow fast typ
VIEWS_MODES := func shift

# The list of spare cells that a change used, for the constraint check of its views; none for a release
VIEWS_SPARES_USED ?=
VIEWS_STA := sta -no_splash -no_init -exit -threads $(THREADS)

VIEWS_FILES := $(addprefix $(VIEWS)/fluorite.,gds v def lef) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fluorite_$(corner).spef $(VIEWS)/fluorite_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS)/fluorite_$(mode).sdc)

# Libraries of each corner, cells first
VIEWS_LIBS_slow := $(CELL_SLOW_LIB) $(MEMORY_SLOW_LIBS)
VIEWS_LIBS_fast := $(subst slow_1p08V_125C,fast_1p32V_m40C,$(CELL_SLOW_LIB)) $(MEMORY_FAST_LIBS)
VIEWS_LIBS_typ := $(subst slow_1p08V_125C,typ_1p20V_25C,$(CELL_SLOW_LIB)) $(MEMORY_TYP_LIBS)

# Sessions run one at a time, since each of them takes all of THREADS
.NOTPARALLEL: views views-bad views-models views-models-bad views-layout views-layout-bad views-parasitics
.PHONY: views views-bad views-models views-models-bad views-layout views-layout-bad views-parasitics

views: $(VIEWS_FILES) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/models/block_$(corner).txt)
	@$(call views_present,$(VIEWS_FILES))
	@for corner in $(VIEWS_CORNERS); do \
	    $(call views_check,$(VIEWS)/fluorite_$$corner.lib,$$corner,$(VIEWS_WORK)/check_$$corner) || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	    $(call views_constraints,$(VIEWS)/fluorite_$$mode.sdc,$(VIEWS_WORK)/constraints_$$mode) || exit 1; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	    sed -n "s/^ok   every loaded net/ok   $$corner corner, every loaded net/p" $(VIEWS_WORK)/models/block_$$corner.log; \
	done
	@$(call views_layout,$(VIEWS)/fluorite.gds,$(VIEWS)/fluorite.lef)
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
    CHECK_SDC=$(1) CHECK_SPARES_USED=$(VIEWS_SPARES_USED) $(OPENROAD) flow/check_constraints.tcl > $(2)_$(3).log 2>&1 || { tail -25 $(2)_$(3).log; false; } && \
    grep -q '^ok' $(2)_$(3).log && sed -n 's/^ok   /ok   $(3) corner, /p' $(2)_$(3).log && \
    if sed -n '/^BEGIN CONSTRAINTS/,/^END CONSTRAINTS/p' $(2)_$(3).log | grep -E 'WARNING|ERROR'; then \
        echo "FAIL $(1) gives warnings at the $(3) corner"; false; fi && \
    { grep -q '^END CONSTRAINTS' $(2)_$(3).log || { echo "FAIL $(1) was not read to its end"; false; }; }

# The GDS read back as the chip's merge reads it: one top cell named fluorite with the abstract's outline,
# every cell placed in it drawn, every pin of the abstract labelled, nothing on TopMetal2 (layer 134), and
# the metal and Activ fill at least half its layer's spacing inside the outline.
# $(call views_layout,GDS,LEF)
views_layout = python3 flow/check_gds.py $(1) $(2)

# The GDS read back alone, without the models
views-layout: $(VIEWS)/fluorite.gds $(VIEWS)/fluorite.lef
	@$(call views_layout,$(VIEWS)/fluorite.gds,$(VIEWS)/fluorite.lef)

# Failing case of the fill at the outline: a copy of the GDS with the Metal3 fill shape nearest the west
# edge moved onto it
views-layout-bad: $(VIEWS)/fluorite.gds $(VIEWS)/fluorite.lef tests/cases/fill_at_outline.py
	mkdir -p $(VIEWS_WORK)/bad
	python3 tests/cases/fill_at_outline.py $(VIEWS)/fluorite.gds $(VIEWS_WORK)/bad/fill_at_outline.gds
	@( $(call views_layout,$(VIEWS_WORK)/bad/fill_at_outline.gds,$(VIEWS)/fluorite.lef) ) \
	    > $(VIEWS_WORK)/bad/fill_at_outline.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/fill_at_outline.out; \
	    test $$status -ne 0 && grep -q '^FAIL .*fill_at_outline.gds: Metal3 fill 0.000 um from the outline, under half of M3.b (0.105 um)' \
	        $(VIEWS_WORK)/bad/fill_at_outline.out

# A copy of the final layout, taken again only when its content changes. The flow may be writing
# its results while they are copied, so the copy is refused when a file changed meanwhile, or when
# the GDS or the DEF and netlist are older than the database they come from. A missing file
# stops here and is never made from this file, since the flow builds it.
VIEWS_LAYOUT := $(addprefix $(RESULTS)/6_final.,odb def v gds)

$(VIEWS_WORK)/layout.hash: FORCE
	@flow/stamp.sh $@ $(VIEWS_LAYOUT)

$(VIEWS)/fluorite.gds $(VIEWS)/fluorite.v $(VIEWS)/fluorite.def $(VIEWS_WORK)/fluorite.odb &: $(VIEWS_WORK)/layout.hash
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

# Parasitics of each corner. Sign-off extracts the routed DEF once with the kit's rules and cut
# resistances, then times the slow corner with every capacitance 12% up and the fast corner with it
# 12% down, the resistance unchanged, through the capacitance unit of the SPEF. The views are made the
# same way, so that the chip times the block with the parasitics it was signed off with.
VIEWS_CAPACITANCE_slow := 1.12
VIEWS_CAPACITANCE_typ := 1
VIEWS_CAPACITANCE_fast := 0.88

$(VIEWS_WORK)/fluorite_nominal.spef: $(VIEWS)/fluorite.def flow/views_parasitics.tcl flow/kit.mk
	VIEWS_LEFS="$(LEFS)" VIEWS_DEF=$< VIEWS_RULES=$(KIT_DIR)/rcx_patterns.rules VIEWS_SPEF=$@.tmp \
	    $(OPENROAD) flow/views_parasitics.tcl > $(VIEWS_WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/parasitics.log; exit 1; }
	@grep '^cut ' $(VIEWS_WORK)/parasitics.log | tr '\n' ' ' | sed 's/ $$/\n/'
	@$(call views_present,$@.tmp)
	mv $@.tmp $@

$(VIEWS)/fluorite_%.spef: $(VIEWS_WORK)/fluorite_nominal.spef
	awk -v scale="$(VIEWS_CAPACITANCE_$*)" 'BEGIN { if (scale == "") exit 1 } \
	    !scaled && /^\*C_UNIT / { $$2 = $$2 * scale; scaled = 1 } { print } END { exit !scaled }' $< > $@.tmp \
	    || { echo "FAIL no capacitance unit scaled for the $* corner"; rm -f $@.tmp; exit 1; }
	@grep -m1 '^\*C_UNIT' $@.tmp | sed 's/^/$* /'
	mv $@.tmp $@

# The SPEF of each corner alone, for the clock tree and power checks, which take these by default
views-parasitics: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fluorite_$(corner).spef)

# What a SPEF file is, for the clock tree and power checks to name in their reports: "views CORNER SCALE"
# for the views' SPEF of a corner, "flow" for the final stage's own (its vias at a tenth of the
# technology LEF's resistance), "none", or nothing for any other file, which those checks refuse.
# $(call views_extraction,FILE)
views_extraction = $(strip $(if $(filter none,$(1)),none,$(if $(filter $(abspath $(RESULTS)/6_final.spef),$(abspath $(1))),flow,\
    $(foreach corner,$(VIEWS_CORNERS),$(if $(filter $(abspath $(VIEWS)/fluorite_$(corner).spef),$(abspath $(1))),\
    views $(corner) $(VIEWS_CAPACITANCE_$(corner)))))))

# Timing models, one corner a session, each from its own parasitics. The model is written from the
# functional constraints less their set_driving_cell line, because the driving cell would be counted into
# every arc of the model. $(call views_model,CORNER,SPEF,LIBERTY,LOG)
views_model = VIEWS_ODB=$(VIEWS_WORK)/fluorite.odb VIEWS_SPEF=$(2) VIEWS_SDC=$(VIEWS_WORK)/fluorite_model.sdc \
    VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_LIBRARY=fluorite_$(1) VIEWS_LIB=$(3) \
    $(PNR) flow/views_timing.tcl > $(4) 2>&1 || { tail -20 $(4); false; }

$(VIEWS_WORK)/fluorite_model.sdc: constraints/fluorite_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	@! grep -n 'set_driving_cell' $@.tmp || { echo "FAIL a driving cell is left in $@"; exit 1; }
	mv $@.tmp $@

$(VIEWS)/fluorite_%.lib: $(VIEWS_WORK)/fluorite.odb $(VIEWS)/fluorite_%.spef $(VIEWS_WORK)/fluorite_model.sdc \
                         flow/views_timing.tcl flow/kit.mk
	$(call views_model,$*,$(VIEWS)/fluorite_$*.spef,$@.tmp,$(VIEWS_WORK)/timing_$*.log)
	@grep -E '^worst slack' $(VIEWS_WORK)/timing_$*.log | sed 's/^/$* /'
	@$(call views_present,$@.tmp)
	mv $@.tmp $@

# Constraints of each mode, as timed on the final layout at the slow and fast corners with their own
# parasitics. With both corners loaded, the router's own session counted the port budgets from other
# registers than sign-off does and named the slow library in every set_driving_cell, so these are
# written from the DEF.
$(VIEWS)/fluorite_%.sdc: constraints/fluorite_%.sdc $(VIEWS)/fluorite.def $(VIEWS)/fluorite_slow.spef \
                         $(VIEWS)/fluorite_fast.spef flow/views_constraints.tcl flow/kit.mk
	VIEWS_LEFS="$(LEFS)" VIEWS_DEF=$(VIEWS)/fluorite.def VIEWS_SDC=$< \
	VIEWS_SLOW_SPEF=$(VIEWS)/fluorite_slow.spef VIEWS_FAST_SPEF=$(VIEWS)/fluorite_fast.spef \
	VIEWS_SLOW_LIBS="$(VIEWS_LIBS_slow)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_fast)" VIEWS_OUT=$@.tmp \
	    $(OPENROAD) flow/views_constraints.tcl > $(VIEWS_WORK)/constraints_write_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/constraints_write_$*.log; exit 1; }
	@$(call views_present,$@.tmp)
	mv $@.tmp $@

# The routed netlist read back with each corner's parasitics and timed with the functional constraints.
# Its port slacks, and the constraints moved onto the ports for the models' wrapper, serve views-models.
$(VIEWS_WORK)/models/block_%.txt $(VIEWS_WORK)/models/ports_%.sdc: $(VIEWS)/fluorite.v $(VIEWS)/fluorite_%.spef \
        constraints/fluorite_func.sdc flow/check_models_block.tcl flow/kit.mk
	mkdir -p $(@D)
	@$(call views_block,$*,$(VIEWS)/fluorite_$*.spef,$(@D)/block_$*)
	mv $(@D)/block_$*.txt.tmp $(@D)/block_$*.txt

# $(call views_block,CORNER,SPEF,STEM)
views_block = MODELS_NETLIST=$(VIEWS)/fluorite.v MODELS_LIBS="$(VIEWS_LIBS_$(1))" MODELS_SPEF=$(2) \
    MODELS_SDC=constraints/fluorite_func.sdc MODELS_SLACKS=$(3).txt.tmp MODELS_PORT_SDC=$(dir $(3))ports_$(1).sdc \
    $(VIEWS_STA) flow/check_models_block.tcl > $(3).log 2>&1; \
    status=$$?; grep -E '^(ok|FAIL) |^worst slack' $(3).log | sed -E 's/^(ok   |FAIL )/\1$(1) corner, /; s/^worst/$(1) worst/'; \
    if [ $$status -ne 0 ] || ! grep -q '^ok   .* port constraints' $(3).log; then \
        grep -q '^FAIL ' $(3).log || tail -5 $(3).log; echo "FAIL read-back of $(VIEWS)/fluorite.v with $(2) (exit $$status)"; false; fi

# Failing cases, each of which the checks above must refuse: a layout that changed during the copy, a
# GDS older than its DEF, an empty view, a fast model that carries the slow model's arcs, abstracts with
# their VDD pins moved down to Metal5, with Metal3 blocked over half the outline and with a blockage on
# TopMetal2, written constraints that still call the sign-off helper, a GDS of the wrong outline with a
# shape on TopMetal2, and a SPEF that lacks one loaded net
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
	awk '/^  OBS/ { blockage = 1 } /^    LAYER / { layer = $$2 } \
	    { if (blockage && layer == "Metal3" && $$1 == "RECT") $$5 = $$5 / 2; print }' \
	    $(VIEWS)/fluorite.lef > $(VIEWS_WORK)/bad/metal3_half_open.lef
	@( $(call views_check,$(VIEWS)/fluorite_slow.lib,slow,$(VIEWS_WORK)/bad/metal3_half_open,$(VIEWS_WORK)/bad/metal3_half_open.lef) ) \
	    > $(VIEWS_WORK)/bad/metal3_half_open.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/metal3_half_open.out; \
	    test $$status -ne 0 && grep -q "^FAIL the abstract's obstruction on Metal3 covers 50.0% of the outline" \
	        $(VIEWS_WORK)/bad/metal3_half_open.out
	awk '/^  OBS/ { blockage = 1 } { print } blockage && /^    LAYER TopMetal1/ { getline; print; print "    LAYER TopMetal2 ;"; print }' \
	    $(VIEWS)/fluorite.lef > $(VIEWS_WORK)/bad/top_metal2.lef
	@( $(call views_check,$(VIEWS)/fluorite_slow.lib,slow,$(VIEWS_WORK)/bad/top_metal2,$(VIEWS_WORK)/bad/top_metal2.lef) ) \
	    > $(VIEWS_WORK)/bad/top_metal2.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/top_metal2.out; \
	    test $$status -ne 0 && grep -q '^FAIL the abstract has shapes on TopMetal2, which belongs to the chip: 1$$' $(VIEWS_WORK)/bad/top_metal2.out
	cp constraints/fluorite_func.sdc $(VIEWS_WORK)/bad/helper.sdc
	@( $(call views_constraints,$(VIEWS_WORK)/bad/helper.sdc,$(VIEWS_WORK)/bad/helper) ) \
	    > $(VIEWS_WORK)/bad/helper.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/helper.out; \
	    test $$status -ne 0 && grep -q '^FAIL .*helper.sdc still needs the sign-off helper' $(VIEWS_WORK)/bad/helper.out
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell("fluorite"); \
	    top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000)); layout.write(sys.argv[1])' \
	    $(VIEWS_WORK)/bad/top_metal2.gds
	@( $(call views_layout,$(VIEWS_WORK)/bad/top_metal2.gds,$(VIEWS)/fluorite.lef) ) \
	    > $(VIEWS_WORK)/bad/top_metal2_gds.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/top_metal2_gds.out; \
	    test $$status -ne 0 && grep -q '^FAIL .*top_metal2.gds: shapes on TopMetal2, which belongs to the chip: 1$$' $(VIEWS_WORK)/bad/top_metal2_gds.out
	awk '/^\*D_NET / { dropped = !done && $$3 > 0; if (dropped) done = 1 } !dropped { print } /^\*END/ { dropped = 0 }' \
	    $(VIEWS)/fluorite_typ.spef > $(VIEWS_WORK)/bad/missing_net.spef
	@( $(call views_block,typ,$(VIEWS_WORK)/bad/missing_net.spef,$(VIEWS_WORK)/bad/missing_net) ) \
	    > $(VIEWS_WORK)/bad/missing_net.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/missing_net.out; \
	    test $$status -ne 0 && grep -q '^FAIL typ corner, 1 loaded nets have no parasitics' $(VIEWS_WORK)/bad/missing_net.out

# Each corner's model in a wrapper, timed with the block's constraints moved onto its ports, against
# the routed netlist's own port slacks. A Liberty model gives every pin one lumped capacitance, so the
# driving cell of a clock port sees all of the clock net's wire where the routed net shields part of it,
# and it interpolates between the few loads and slews of its tables. On the first layout with corner
# parasitics these came to 8 ps at the slow corner and 3 ps at the fast one, while a slow model written
# from nominal RC was off by 60 ps and more at most ports. The tolerance is in ps.
VIEWS_MODEL_CORNERS := slow fast
VIEWS_MODEL_TOLERANCE := 10

views-models: $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS)/fluorite_$(corner).lib $(VIEWS_WORK)/models/block_$(corner).txt)
	@failed=0; \
	$(foreach corner,$(VIEWS_MODEL_CORNERS),{ $(call views_models,$(VIEWS)/fluorite_$(corner).lib,$(corner),$(VIEWS_WORK)/models/model_$(corner)); } || failed=1;) \
	exit $$failed

# $(call views_models,LIBERTY,CORNER,STEM)
views_models = MODELS_CORNER=$(2) MODELS_LIBS="$(VIEWS_LIBS_$(2))" MODELS_LIB=$(1) \
    MODELS_SLACKS=$(VIEWS_WORK)/models/block_$(2).txt MODELS_PORT_SDC=$(VIEWS_WORK)/models/ports_$(2).sdc \
    MODELS_WRAPPER=$(3).v MODELS_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) $(VIEWS_STA) flow/check_models.tcl > $(3).log 2>&1; \
    status=$$?; sed -n '/^Port slacks/,/^$$/p; /^ok /p; /^FAIL /p' $(3).log; \
    if [ $$status -ne 0 ] || ! grep -q '^ok   $(2) model' $(3).log; then \
        grep -q '^FAIL ' $(3).log || tail -5 $(3).log; echo "FAIL comparison of $(1) with the routed netlist (exit $$status)"; false; fi

# Failing cases, which the comparison must refuse: a slow model written from the nominal parasitics, and
# the slow model with its sb_error pin taken out
views-models-bad: $(VIEWS_WORK)/fluorite.odb $(VIEWS)/fluorite_typ.spef $(VIEWS_WORK)/fluorite_model.sdc \
                  $(VIEWS)/fluorite_slow.lib $(VIEWS_WORK)/models/block_slow.txt flow/views_timing.tcl
	mkdir -p $(VIEWS_WORK)/bad
	$(call views_model,slow,$(VIEWS)/fluorite_typ.spef,$(VIEWS_WORK)/bad/slow_from_typ.lib,$(VIEWS_WORK)/bad/slow_from_typ_model.log)
	@( $(call views_models,$(VIEWS_WORK)/bad/slow_from_typ.lib,slow,$(VIEWS_WORK)/bad/slow_from_typ) ) \
	    > $(VIEWS_WORK)/bad/slow_from_typ.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/slow_from_typ.out; \
	    test $$status -ne 0 && grep -q '^FAIL slow model fluorite_slow differs from the routed netlist at' $(VIEWS_WORK)/bad/slow_from_typ.out
	awk '/^    pin\("sb_error"\) \{/ { skip = 1 } !skip { print } skip && /^    \}$$/ { skip = 0 }' \
	    $(VIEWS)/fluorite_slow.lib > $(VIEWS_WORK)/bad/no_sb_error.lib
	@( $(call views_models,$(VIEWS_WORK)/bad/no_sb_error.lib,slow,$(VIEWS_WORK)/bad/no_sb_error) ) \
	    > $(VIEWS_WORK)/bad/no_sb_error.out 2>&1; \
	    status=$$?; cat $(VIEWS_WORK)/bad/no_sb_error.out; \
	    test $$status -ne 0 && grep -q '^FAIL port sb_error of the block is missing from the model' $(VIEWS_WORK)/bad/no_sb_error.out
