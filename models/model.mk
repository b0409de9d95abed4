# Murphi models, run by hand before scheduler RTL changes (make model)

MODEL_SRC ?= models
MODEL_OUT ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_TARGETS := model-pairing model-sched_pipeline

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

# The message model ends in a "quiescent" rule, so a state with no enabled rule is a deadlock.
# The cycle model always has a next cycle and checks draining with its own invariant.
model-pairing: MODEL_DEADLOCK := stuck
model-pairing: MODEL_THREADS := 4
model-sched_pipeline: MODEL_DEADLOCK := off
model-sched_pipeline: MODEL_THREADS := 8

$(MODEL_TARGETS): model-%: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	rumur --deadlock-detection $(MODEL_DEADLOCK) --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || { grep -v 'states explored\|liveness constraints' $(MODEL_OUT)/$*.log | tail -n 60; echo "model $* FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { echo "model $* FAILED: no verdict"; exit 1; }
	grep 'cover\|states,' $(MODEL_OUT)/$*.log
	echo "model $* passed"
