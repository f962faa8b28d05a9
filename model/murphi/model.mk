# MURPHI MODELS
MODEL_DIR    := build/model
PROTOCOL_SRC := model/murphi/reasm_protocol.m
PIPELINE_SRC := model/murphi/reasm_pipeline.m
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# The protocol model at one stream, two fragments a chunk and a run of two
ONE_STREAM_SIZES := s/STREAMS:\ 2/STREAMS:\ 1/\;s/SLOTS:\ 4/SLOTS:\ 2/\;s/FRAGS:\ 1/FRAGS:\ 2/\;s/LOSS_LIMIT:\ 1/LOSS_LIMIT:\ 2/
ONE_STREAM := $(ONE_STREAM_SIZES)\;/^--\ COVERS\ AT\ TWO\ STREAMS/q

# name, model, sed expression applied to the model
MODEL_RUNS := \
  clean:$(PROTOCOL_SRC):s/^// \
  core_reset:$(PROTOCOL_SRC):s/CORE_RESET:\ false/CORE_RESET:\ true/ \
  one_stream:$(PROTOCOL_SRC):$(ONE_STREAM) \
  pipeline_clean:$(PIPELINE_SRC):s/^// \
  pipeline_core_reset:$(PIPELINE_SRC):s/CORE_RESET:\ false/CORE_RESET:\ true/

# model, fix or scope switch
MODEL_FAULTS := \
  $(PROTOCOL_SRC):FIX_KILL \
  $(PROTOCOL_SRC):FIX_UNSYNC_FREE \
  $(PROTOCOL_SRC):FIX_RELEASED_STATE \
  $(PROTOCOL_SRC):FIX_SYNC_AT_END \
  $(PROTOCOL_SRC):SCOPE_UNSYNC \
  $(PROTOCOL_SRC):SCOPE_KILL \
  $(PIPELINE_SRC):FIX_KILL_COUNT

.PHONY: model model-faults

# A run passes only on the verifier's own "No error found" line, so a
# compile failure or a time-out fails it.
model:
	@command -v rumur >/dev/null || { echo "rumur missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; src=$${rest%%:*}; edit=$${rest#*:}; \
	  sed "$$edit" $$src > $(MODEL_DIR)/$$name.m; \
	  if [ "$$edit" != "s/^//" ] && cmp -s $$src $(MODEL_DIR)/$$name.m; then \
	    echo "model $$name: FAIL, the edit changed nothing"; exit 1; \
	  fi; \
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
	@set -e; for fault in $(MODEL_FAULTS); do \
	  src=$${fault%%:*}; fix=$${fault#*:}; name=without_$$fix; \
	  grep -q "$$fix: true" $$src || { echo "model $$name: FAIL, $$fix not found in $$src"; exit 1; }; \
	  sed "s/$$fix: true/$$fix: false/" $$src > $(MODEL_DIR)/$$name.m; \
	  rumur --threads $(MODEL_THREADS) --counterexample-trace full $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name --color=never > $(MODEL_DIR)/$$name.log 2>&1 || true; \
	  if grep -q "error trace for" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: counterexample found, `grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'`"; \
	  else \
	    echo "model $$name: FAIL, no counterexample"; exit 1; \
	  fi; \
	done
