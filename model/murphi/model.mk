# MURPHI MODELS
MODEL_DIR    := build/model
MODEL_SRC    := model/murphi/reasm_protocol.m
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# name, sed expression applied to the model
MODEL_RUNS := \
  clean:s/^// \
  core_reset:s/CORE_RESET:\ false/CORE_RESET:\ true/

MODEL_FAULTS := FIX_KILL FIX_UNSYNC_FREE FIX_RELEASED_STATE FIX_SYNC_AT_END

.PHONY: model model-faults

# A run passes only on the verifier's own "No error found" line, so a
# compile failure or a time-out fails it.
model:
	@command -v rumur >/dev/null || { echo "rumur missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; edit=$${run#*:}; \
	  sed "$$edit" $(MODEL_SRC) > $(MODEL_DIR)/$$name.m; \
	  rumur --threads $(MODEL_THREADS) $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name --color=never > $(MODEL_DIR)/$$name.log 2>&1 || true; \
	  if grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: pass, `grep 'rules fired' $(MODEL_DIR)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'`"; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# Each fix is switched off in turn and must give its counterexample.
model-faults:
	@mkdir -p $(MODEL_DIR)
	@set -e; for fix in $(MODEL_FAULTS); do \
	  name=without_$$fix; \
	  sed "s/$$fix: true/$$fix: false/" $(MODEL_SRC) > $(MODEL_DIR)/$$name.m; \
	  rumur --threads $(MODEL_THREADS) --counterexample-trace full $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name --color=never > $(MODEL_DIR)/$$name.log 2>&1 || true; \
	  if grep -q "error trace for" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: counterexample found, `grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'`"; \
	  else \
	    echo "model $$name: FAIL, no counterexample"; exit 1; \
	  fi; \
	done
