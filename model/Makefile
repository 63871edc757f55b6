# C model and vector generation
BUILD ?= ../build/model
CC ?= gcc
CFLAGS ?= -O2 -std=c99 -Wall -Wextra -Werror
CORES ?= 4

MODEL := $(BUILD)/fluorite_model
SOURCES := fluorite_model.c units.c unit_test.c

.PHONY: all test vectors clean

all: $(MODEL)

$(MODEL): $(SOURCES) units.h
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(SOURCES)

test: $(MODEL)
	$(MODEL) --self-test
	FLUORITE_MODEL=$(MODEL) python3 -B test_model.py

vectors: $(MODEL)
	python3 -B make_vectors.py --model $(MODEL) --cores $(CORES)

clean:
	rm -rf $(BUILD)
