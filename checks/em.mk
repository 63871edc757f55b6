# Electromigration of the power grid at full load, from the currents of sign-off's static IR analysis
EM_IR ?= build/signoff/fluorite/ir
EM_CONFIG ?= signoff/fluorite.toml
EM_DEF ?=
EM_BUILD := build/checks-em
EM_TIMEOUT := 600
EM_JUDGE = timeout $(EM_TIMEOUT) python3 -B checks/em.py --tech-lef $(TECH_LEF_FILE) --macro-lef $(MEMORY_LEFS) \
    --config $(EM_CONFIG) $(if $(EM_DEF),--def $(EM_DEF))

.PHONY: em-check em-check-bad

em-check:
	@mkdir -p $(EM_BUILD)
	$(EM_JUDGE) --ir $(EM_IR) --report $(EM_BUILD)/em.rpt --elements $(EM_BUILD)/elements.csv

# One failing case: $(call em_bad_case,NAME,IR FOLDER,EXPECTED). The check must fail with a line that
# matches EXPECTED.
define em_bad_case
	@$(EM_JUDGE) --ir $(2) --report $(EM_BUILD)/$(1)/em.rpt > $(EM_BUILD)/$(1)/check.log 2>&1; \
	    status=$$?; grep -E '^EM (FAIL|PASS)' $(EM_BUILD)/$(1)/check.log; \
	    test $$status -eq 1 && grep -Eq '$(3)' $(EM_BUILD)/$(1)/check.log
endef

# Failing cases: the busiest Metal5 strap of VDD carrying 20 mA, and a folder without the current files
em-check-bad:
	@rm -rf $(EM_BUILD)/overload $(EM_BUILD)/missing
	@mkdir -p $(EM_BUILD)/overload $(EM_BUILD)/missing/ir
	python3 -B tests/cases/em_overload.py $(EM_IR) $(EM_BUILD)/overload/ir --net VDD --layer Metal5
	$(call em_bad_case,overload,$(EM_BUILD)/overload/ir,^EM FAIL: 1 element over its limit. worst Metal5 on VDD)
	$(call em_bad_case,missing,$(EM_BUILD)/missing/ir,^EM FAIL: cannot read .*/VDD.current.csv)
