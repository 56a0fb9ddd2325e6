# Reference model, vectors and update models
PYTHON ?= python3
BUILD ?= $(abspath $(CURDIR)/../build/model)
VECTORS = ../tests/cases/model_vectors.hex
VECTORS_FINAL = ../tests/cases/model_vectors_final.hex
VECTORS_ECO1 = ../tests/cases/model_vectors_eco1.hex

.PHONY: all test vectors check-vectors vectors-final check-vectors-final vectors-eco1 check-vectors-eco1 murphi

all: test check-vectors check-vectors-final check-vectors-eco1 murphi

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

# the member-select rehearsal
vectors-eco1:
	$(PYTHON) gen_vectors_final.py --mapping rehearsal --output $(VECTORS_ECO1)

check-vectors-eco1:
	mkdir -p $(BUILD)
	$(PYTHON) gen_vectors_final.py --mapping rehearsal --output $(BUILD)/vectors_eco1_first.hex
	$(PYTHON) gen_vectors_final.py --mapping rehearsal --output $(BUILD)/vectors_eco1_second.hex
	cmp $(BUILD)/vectors_eco1_first.hex $(BUILD)/vectors_eco1_second.hex
	cmp $(BUILD)/vectors_eco1_first.hex $(VECTORS_ECO1)

murphi:
	MODEL_BUILD=$(BUILD) sh murphi/run.sh
