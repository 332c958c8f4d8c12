RING_MODEL_DIR := $(BUILD)/model/ring
RING_MODEL_FAULTS := READER_TRUSTS_SDRAM WRITER_IGNORES_HOLD COMMIT_ON_ISSUE
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

.PHONY: model-ring
model: model-ring

# the verifier exits 0 only after a complete search, and a run past five minutes counts as failed
model-ring: formal/ring.m
	mkdir -p $(RING_MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(RING_MODEL_DIR)/ring.c formal/ring.m
	gcc -O2 -mcx16 -o $(RING_MODEL_DIR)/ring $(RING_MODEL_DIR)/ring.c -lpthread
	timeout 300 $(RING_MODEL_DIR)/ring > $(RING_MODEL_DIR)/ring.log 2>&1 || \
	  { tail -40 $(RING_MODEL_DIR)/ring.log; echo "ring model failed"; exit 1; }
	grep -q "No error found" $(RING_MODEL_DIR)/ring.log
	grep -E "^[[:space:]]+[0-9]+ states, " $(RING_MODEL_DIR)/ring.log

# every planted fault must be caught
	for fault in $(RING_MODEL_FAULTS); do \
	  sed "s/^  $$fault: false;/  $$fault: true;/" formal/ring.m > $(RING_MODEL_DIR)/$$fault.m; \
	  grep -q "^  $$fault: true;" $(RING_MODEL_DIR)/$$fault.m || { echo "$$fault not planted"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $(RING_MODEL_DIR)/$$fault.c $(RING_MODEL_DIR)/$$fault.m || exit 1; \
	  gcc -O2 -mcx16 -o $(RING_MODEL_DIR)/$$fault $(RING_MODEL_DIR)/$$fault.c -lpthread || exit 1; \
	  if timeout 300 $(RING_MODEL_DIR)/$$fault > $(RING_MODEL_DIR)/$$fault.log 2>&1; then \
	    echo "$$fault not caught"; exit 1; fi; \
	  grep -q "error trace for" $(RING_MODEL_DIR)/$$fault.log || { echo "$$fault ended without a trace"; exit 1; }; \
	  echo "$$fault caught: $$(grep -A2 'error trace for' $(RING_MODEL_DIR)/$$fault.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
