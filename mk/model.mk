# Protocol models (not run in CI)
MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CC := gcc -O2 -mcx16

# name, source, constant overrides; the plan's allocator rule must show starvation
MODEL_RUNS := \
  tracker_legal:tracker_pipe:ERRORS=false \
  tracker_errors:tracker_pipe:ERRORS=true \
  link_alloc:link_alloc: \
  link_alloc_plan:link_alloc:PLAN_RULE=true,TRACK_ACKS=false,ORDER_MARKS=false

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@fail=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; src=$${rest%%:*}; sets=$${rest#*:}; \
	  cp model/$$src.m $(MODEL_DIR)/$$name.m || exit 1; \
	  for kv in $${sets//,/ }; do \
	    sed -i "s/^  $${kv%%=*}: .*;/  $${kv%%=*}: $${kv#*=};/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  rumur --threads 4 --quiet $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c || exit 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  secs=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$name = link_alloc_plan ]; then \
	    if grep -q 'input waits too long' $(MODEL_DIR)/$$name.log; then echo "model $$name: plan rule starves as expected ($${secs} s)"; \
	    else echo "model $$name: FAIL, the plan rule's starvation was not found ($${secs} s)"; fail=1; fi; \
	  elif [ $$rc -eq 124 ]; then echo "model $$name: TIME-OUT after $${secs} s"; fail=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: FAIL ($$states, $${secs} s), see $(MODEL_DIR)/$$name.log"; fail=1; \
	  else echo "model $$name: pass ($$states, $${secs} s)"; fi; \
	done; exit $$fail
