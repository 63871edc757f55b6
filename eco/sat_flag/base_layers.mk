# Base layers of a metal-only ECO's GDS against the release's. Sign-off's frozen check compares the DEF's
# cells, so this covers what only the GDS holds, such as the Activ fill in the top cell.
BASE_LAYERS_RELEASE ?= $(BUILD)/results/ihp-sg13g2/fluorite/base/6_final.gds
BASE_LAYERS_ECO ?= $(BUILD)/results/ihp-sg13g2/fluorite/eco2/6_final.gds
BASE_LAYERS_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_LAYERS_CASES := $(BUILD)/check
BASE_LAYERS_TIMEOUT := 900
BASE_LAYERS_CHECK = timeout $(BASE_LAYERS_TIMEOUT) python3 -B checks/base_layers.py \
    --properties $(BASE_LAYERS_PROPERTIES) --top fluorite

.PHONY: base-layers base-layers-bad

# The GDS files are no prerequisites, so that a frozen release is never built again here
base-layers:
	$(BASE_LAYERS_CHECK) $(BASE_LAYERS_RELEASE) $(BASE_LAYERS_ECO)

# One failing case: $(call base_layers_case,KIND,NAME,EXPECTED). The copy is the release with a KIND
# moved, and the check must end with status 1 and a line that matches EXPECTED.
define base_layers_case
	python3 -B tests/cases/base_layer_moved.py $(1) $(BASE_LAYERS_RELEASE) $(BASE_LAYERS_CASES)/$(2).gds
	$(BASE_LAYERS_CHECK) $(BASE_LAYERS_RELEASE) $(BASE_LAYERS_CASES)/$(2).gds > $(BASE_LAYERS_CASES)/$(2).log 2>&1; \
	    status=$$?; grep -E '^ +only|^(FAIL|PASS)' $(BASE_LAYERS_CASES)/$(2).log; \
	    test $$status -eq 1 && grep -Eq '$(3)' $(BASE_LAYERS_CASES)/$(2).log
endef

# Failing cases: an Activ fill square of the top cell moved by 0.1 um, and a logic cell moved by one site
base-layers-bad:
	mkdir -p $(BASE_LAYERS_CASES)
	$(call base_layers_case,fill,activ_fill_moved,^FAIL top cell fluorite. Activ.filler 1/22. shapes: 1 only in release. 1 only in ECO)
	$(call base_layers_case,cell,cell_moved,^FAIL placements of sg13g2_[a-z0-9_]+ in fluorite: 1 only in release. 1 only in ECO)
	rm -f $(BASE_LAYERS_CASES)/activ_fill_moved.gds $(BASE_LAYERS_CASES)/cell_moved.gds
