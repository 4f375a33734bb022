# PROTOCOL MODELS

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := line_ids line_table
MODEL_TIME_LIMIT := 300

.PHONY: model-tools $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc is not installed" >&2; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

# The verifier is rebuilt on every run, because the thread count is fixed
# when rumur generates it.
$(MODEL_NAMES:%=model-%): model-%: model/%.m model-tools | $(MODEL_DIR)
	rumur --threads $(NUM_CORES) --pack-state off --colour off --output $(MODEL_DIR)/$*.c $<
	gcc -std=gnu11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -A4 '^Status:' $(MODEL_DIR)/$*.log | grep -v '^$$' || true; \
	grep -A2 '^State Space Explored:' $(MODEL_DIR)/$*.log | grep 'states' || true; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log" >&2; exit 1; \
	fi; \
	echo "model $*: PASS"
