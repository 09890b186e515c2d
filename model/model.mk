# Murphi models of the spill protocol and the slice read-modify-write pipeline

MODEL_DIRECTORY := build/model
MODEL_NAMES := spill_protocol rmw_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIRECTORY)/%.verifier)

.PHONY: model model-tools
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIRECTORY)/$$name.verifier > $(MODEL_DIRECTORY)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_DIRECTORY)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIRECTORY)/$$name.log; then \
	    tail -60 $(MODEL_DIRECTORY)/$$name.log; \
	    echo "model $$name FAILED (exit $$status)"; \
	    exit 1; \
	  fi; \
	done

# Debian's rumur, installed on first use
model-tools:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_DIRECTORY)/%.c: model/%.m | model-tools
	mkdir -p $(MODEL_DIRECTORY)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# -mcx16 gives the verifier its 128-bit compare-and-swap.
$(MODEL_DIRECTORY)/%.verifier: $(MODEL_DIRECTORY)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
