# C model and vector generation
BUILD ?= ../build/model
CC ?= gcc
CFLAGS ?= -O2 -std=c99 -Wall -Wextra -Werror
CORES ?= 4

MODEL := $(BUILD)/fluorite_model
SOURCES := fluorite_model.c units.c unit_test.c

.PHONY: all test vectors check-vectors clean

all: $(MODEL)

$(MODEL): $(SOURCES) units.h
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(SOURCES)

test: $(MODEL)
	$(MODEL) --self-test
	FLUORITE_MODEL=$(MODEL) python3 -B test_model.py

vectors: $(MODEL)
	python3 -B make_vectors.py --model $(MODEL) --cores $(CORES)

# Vectors made again from the cases must equal the checked-in ones, so a stale vector fails here
check-vectors: $(MODEL)
	rm -rf $(BUILD)/check
	python3 -B make_vectors.py --model $(MODEL) --cores $(CORES) --out $(BUILD)/check/vectors \
	    --scratch $(BUILD)/check/scratch
	diff -r $(BUILD)/check/vectors ../tb/vectors \
	    || { echo "FAIL tb/vectors differ from the vectors that the model makes from tests/cases"; exit 1; }

clean:
	rm -rf $(BUILD)
