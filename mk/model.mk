# Protocol models (not run in CI)
MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CC := gcc -O2 -mcx16

# name:source:constant overrides
MODEL_RUNS := \
  tracker_legal:tracker_pipe:ERRORS=false \
  tracker_errors:tracker_pipe:ERRORS=true \
  tracker_old_rule:tracker_pipe:ERRORS=true,OLD_SET_RULE=true \
  allocator:allocator: \
  allocator_plan:allocator_plan: \
  protocol:protocol: \
  protocol_order:protocol:INPUTS=2,ORDER_MARKS=true

# runs that must fail, and the property they must break
MODEL_EXPECT_tracker_old_rule := unmatched ack not flagged
MODEL_EXPECT_allocator_plan := input waits too long

# one thread gives the shortest counterexample
MODEL_THREADS_tracker_old_rule := 1
MODEL_THREADS_allocator_plan := 1

define model_run
name=$(word 1,$(subst :, ,$(1))); src=$(word 2,$(subst :, ,$(1))); sets="$(subst $(comma), ,$(word 3,$(subst :, ,$(1))))"; \
expect="$(MODEL_EXPECT_$(word 1,$(subst :, ,$(1))))"; \
cp model/$$src.m $(MODEL_DIR)/$$name.m || exit 1; \
for kv in $$sets; do \
  grep -q "^  $${kv%%=*}: " $(MODEL_DIR)/$$name.m || { echo "model $$name: no constant $${kv%%=*}"; exit 1; }; \
  sed -i "s/^  $${kv%%=*}: .*;/  $${kv%%=*}: $${kv#*=};/" $(MODEL_DIR)/$$name.m; \
done; \
rumur --threads $(or $(MODEL_THREADS_$(word 1,$(subst :, ,$(1)))),4) --quiet $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c || exit 1; \
$(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
secs=$$(( $$(date +%s) - start )); \
states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log | tail -1); \
if [ $$rc -eq 124 ]; then echo "model $$name: TIME-OUT after $${secs} s"; fail=1; \
elif [ -n "$$expect" ]; then \
  if [ $$rc -ne 0 ] && grep -q "$$expect" $(MODEL_DIR)/$$name.log; then \
    echo "model $$name: fails as expected ($$expect, $$states, $${secs} s), counterexample:"; \
    awk '/error trace for/,/End of the error trace/' $(MODEL_DIR)/$$name.log | grep -o 'Rule .* fired' | sed 's/^/  /'; \
  else echo "model $$name: FAIL, expected \"$$expect\" ($${secs} s), see $(MODEL_DIR)/$$name.log"; fail=1; fi; \
elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
  echo "model $$name: FAIL ($$states, $${secs} s), see $(MODEL_DIR)/$$name.log"; fail=1; \
else echo "model $$name: pass ($$states, $${secs} s)"; fi;
endef

comma := ,

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@fail=0; \
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run))) \
	exit $$fail
