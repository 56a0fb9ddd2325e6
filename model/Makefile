# Reference model, vectors and update models
PYTHON ?= python3
BUILD ?= $(abspath $(CURDIR)/../build/model)
VECTORS = ../tests/cases/model_vectors.hex

.PHONY: all test vectors check-vectors murphi

all: test check-vectors murphi

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider .

vectors:
	$(PYTHON) gen_vectors.py --output $(VECTORS)

# Two runs must give the same file, and that file must be the committed one.
check-vectors:
	mkdir -p $(BUILD)
	$(PYTHON) gen_vectors.py --output $(BUILD)/vectors_first.hex
	$(PYTHON) gen_vectors.py --output $(BUILD)/vectors_second.hex
	cmp $(BUILD)/vectors_first.hex $(BUILD)/vectors_second.hex
	cmp $(BUILD)/vectors_first.hex $(VECTORS)

murphi:
	MODEL_BUILD=$(BUILD) sh murphi/run.sh
