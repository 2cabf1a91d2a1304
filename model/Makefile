# Reference model and protocol models of the arbiter

BUILD ?= ../build/model
PYTHON ?= python3
RUMUR ?= rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
TIME_LIMIT = 300

MODELS = ordering pipeline

.PHONY: all test depth-table check-ports head-of-line murphi $(MODELS)

all: test murphi

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider .

depth-table:
	$(PYTHON) mpa_model.py --depth-table

check-ports:
	$(PYTHON) check_ports.py

head-of-line:
	$(PYTHON) head_of_line.py

murphi: $(MODELS)

# A verifier that reports an error, runs out of time or leaves no verdict fails the target.
$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$@.log; \
	echo "$@: $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "$@: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$@.log || { sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$@.log | head -200; exit 1; }; \
	test $$status -eq 0

$(BUILD)/%: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread
