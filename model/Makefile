# Reference model, vectors and update models
PYTHON ?= python3
BUILD ?= $(abspath $(CURDIR)/../build/model)
VECTORS = ../tests/cases/model_vectors.hex
VECTORS_FINAL = ../tests/cases/model_vectors_final.hex

.PHONY: all test vectors check-vectors vectors-final check-vectors-final murphi

all: test check-vectors check-vectors-final murphi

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

vectors-final:
	$(PYTHON) gen_vectors_final.py --output $(VECTORS_FINAL)

check-vectors-final:
	mkdir -p $(BUILD)
	$(PYTHON) gen_vectors_final.py --output $(BUILD)/vectors_final_first.hex
	$(PYTHON) gen_vectors_final.py --output $(BUILD)/vectors_final_second.hex
	cmp $(BUILD)/vectors_final_first.hex $(BUILD)/vectors_final_second.hex
	cmp $(BUILD)/vectors_final_first.hex $(VECTORS_FINAL)

murphi:
	MODEL_BUILD=$(BUILD) sh murphi/run.sh
