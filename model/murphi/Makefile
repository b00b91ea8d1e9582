# Murphi models of the trace protocol and the fetch pipeline (make model)

BUILD ?= ../../build/murphi
CFLAGS = -O2 -mcx16
THREADS = 2

MODELS = trace_protocol fetch_pipeline

.PHONY: all $(MODELS)

all: $(MODELS)

# The trace protocol has a finishing rule, so a state with no rule enabled is a deadlock.
# The fetch pipeline always has a clock rule, so its deadlock check is the liveness property.
trace_protocol: DEADLOCK = stuck
fetch_pipeline: DEADLOCK = off

$(MODELS): %: $(BUILD)/%
	cd $(BUILD) && ./$* > $*.log 2>&1; status=$$?; grep -v 'states explored\|constraints proved' $*.log | tail -12; exit $$status

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	rumur --deadlock-detection $(DEADLOCK) --threads $(THREADS) --output $(BUILD)/$*.c $<
	cc $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread
