# Reference model and protocol models of the arbiter

BUILD ?= ../build/model
PYTHON ?= python3
RUMUR ?= rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
TIME_LIMIT = 300

MODELS = ordering pipeline

# fault probes of each model, each set alone by the target faults
ordering_FAULTS = FAULT_HOLD_NOTHING FAULT_WRITE_WAITS FAULT_EXPIRED_READ_FIRST FAULT_RECHECK_YOUNGER \
	FAULT_SETTLE_WINS FAULT_PAUSE BEHIND_AT_GRANT
pipeline_FAULTS = FAULT_HOLD_NOTHING FAULT_WRITE_WAITS FAULT_EXPIRED_READ_FIRST FAULT_RECHECK_YOUNGER \
	FAULT_SETTLE_WINS BEHIND_AT_GRANT

.PHONY: all test depth-table check-ports head-of-line murphi faults $(MODELS)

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

# Each fault runs in a copy of its model with that one constant set to 1, and the line printed
# gives the verifier's verdict. A fault that reaches the time limit fails the target, as it leaves
# no verdict.
faults:
	@mkdir -p $(BUILD)/faults
	@status=0; \
	for model in $(MODELS); do \
	  faults="$(ordering_FAULTS)"; \
	  if [ $$model = pipeline ]; then faults="$(pipeline_FAULTS)"; fi; \
	  for fault in $$faults; do \
	    name=$(BUILD)/faults/$${model}_$$fault; \
	    sed "s/^\(  $$fault: \)0;/\11;/" $$model.m > $$name.m; \
	    grep -q "^  $$fault: 1;" $$name.m || { echo "$$model: no constant $$fault"; exit 1; }; \
	    $(RUMUR) --quiet --threads $(THREADS) --output $$name.c $$name.m || exit 1; \
	    $(CC) $(CFLAGS) -o $$name $$name.c -lpthread || exit 1; \
	    start=$$(date +%s); \
	    timeout $(TIME_LIMIT) $$name > $$name.log 2>&1; code=$$?; \
	    end=$$(date +%s); \
	    verdict=$$(grep -m1 -E "No error found|Assertion failed|Invariant .* failed|deadlock|liveness property" $$name.log | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /'); \
	    states=$$(grep -m1 -oE "[0-9]+ states, [0-9]+ rules fired" $$name.log | cut -d' ' -f1); \
	    if [ $$code -eq 124 ]; then verdict="time limit of $(TIME_LIMIT) s reached"; status=1; fi; \
	    echo "$$model $$fault: $$verdict ($$states states, $$((end - start)) s)"; \
	  done; \
	done; \
	exit $$status
