# ECO 2, the sticky saturation flag in the status word: the frozen sources with the ECO's RTL, model,
# test and vector patches applied, in a copy that the ECO's bench, model and synthesis read
ECO_PATCH_FOLDER := eco/sat_flag
ECO_SOURCES := build/eco/src
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_FOLDER)/*.patch))
# In a git checkout only the tracked files are copied, so that untracked files in a working tree don't
# reach the copy; outside one (an exported tree), every file but Python's caches
ECO_FROZEN_SOURCES := design.json \
    $(shell if git rev-parse --is-inside-work-tree > /dev/null 2>&1; then git ls-files rtl tb model tests; \
            else find rtl tb model tests -type f -not -path '*/__pycache__/*'; fi | sort)
ECO_MODEL_BUILD := build/eco/model
THREADS ?= 4

.PHONY: eco-sources eco-model-test eco-function
eco-sources: $(ECO_SOURCES)/design.json

# The copy is made again when the content of a frozen source or a patch changes, whatever the dates
$(ECO_SOURCES).hash: FORCE
	@STAMP_SETTINGS="$(ECO_PATCHES)" flow/stamp.sh $@ $(ECO_FROZEN_SOURCES) $(ECO_PATCHES)

# design.json with every path into the copied folders taken into the copy, and the testbench's
# vector folder as a define
define ECO_RELOCATE
import json
import sys

root, path = sys.argv[1:]
copied = ("rtl/", "tb/", "model/", "tests/")

def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and value.startswith(copied):
        return root + "/" + value
    return value

with open(path) as source:
    design = move(json.load(source))
design["bench"]["defines"] = {"FLUORITE_VECTORS": '"%s/tb/vectors"' % root}
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
endef
export ECO_RELOCATE

# A patch must apply exactly: a hunk that needs fuzz, lands at an offset or is rejected stops the copy.
# design.json names files from the project's root, where sign-off and the flow run, so the copy's
# design.json names the copy's files, and its testbench reads the copy's vectors. The specification
# and the flow's files stay those of the checkout.
$(ECO_SOURCES)/design.json: $(ECO_SOURCES).hash
	@test -n "$(ECO_PATCHES)" || { echo "FAIL no patch in $(ECO_PATCH_FOLDER)"; exit 1; }
	rm -rf $(ECO_SOURCES) $(ECO_SOURCES).tmp
	mkdir -p $(ECO_SOURCES).tmp
	@echo "copy $(words $(ECO_FROZEN_SOURCES)) frozen files into $(ECO_SOURCES)"
	@cp --parents $(ECO_FROZEN_SOURCES) $(ECO_SOURCES).tmp
	@for patch in $(abspath $(ECO_PATCHES)); do \
	    echo "patch $$patch"; \
	    patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SOURCES).tmp -i $$patch > $(ECO_SOURCES).log 2>&1; \
	    status=$$?; cat $(ECO_SOURCES).log; \
	    if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|reject' $(ECO_SOURCES).log; then \
	        echo "FAIL $$patch does not apply exactly"; exit 1; fi; \
	done
	python3 -c "$$ECO_RELOCATE" $(ECO_SOURCES) $(ECO_SOURCES).tmp/design.json
	mv $(ECO_SOURCES).tmp $(ECO_SOURCES)

# The patched model's self-test, and its vectors made again from the copy's cases, which must be
# exactly the patched vectors
eco-model-test: $(ECO_SOURCES)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SOURCES)/model test BUILD=$(abspath $(ECO_MODEL_BUILD))
	rm -rf $(ECO_MODEL_BUILD)/vectors $(ECO_MODEL_BUILD)/scratch
	python3 -B $(ECO_SOURCES)/model/make_vectors.py --model $(ECO_MODEL_BUILD)/fluorite_model \
	    --out $(ECO_MODEL_BUILD)/vectors --scratch $(ECO_MODEL_BUILD)/scratch
	diff -r $(ECO_MODEL_BUILD)/vectors $(ECO_SOURCES)/tb/vectors \
	    || { echo "FAIL the patched vectors differ from those that the patched model makes"; exit 1; }

# Sign-off's source checks on the patched RTL and testbench, with the mutants and coverage
eco-function: $(ECO_SOURCES)/design.json
	signoff run signoff/fluorite-eco2.toml --only lock,design,bench,mutants,coverage \
	    --out build/signoff/eco2-function -j $(THREADS)

FORCE:
