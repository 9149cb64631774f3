# Testbench runs in Poppy, four-state and from random two-state starts

POPPY_DIR = $(BUILD)/bench/poppy
POPPY_RTL ?= rtl
POPPY_FILES = $(BENCH_CELLS) $(POPPY_RTL)/mrn_pkg.sv \
  $(filter-out %/mrn_pkg.sv,$(sort $(wildcard $(POPPY_RTL)/*.sv))) tb/fakeregfile_128x64.sv $(BENCH_TB)
POPPY_SIM = poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --threads 1

# A run passes when poppy exits 0 and the last bench line is BENCH PASS.
define poppy_run
  log=$(POPPY_DIR)/$$name.log; \
  timeout 900 $(POPPY_SIM) $$opts +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
  if [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "$$name: pass"; \
  else \
    echo "$$name: FAIL (exit $$rc, $$log)"; grep -m 5 ERROR $$log; status=1; \
  fi
endef

.PHONY: poppy-files sim-bench sim-random-start xcheck
poppy-files:
	@command -v poppy > /dev/null || { echo "poppy not found"; exit 1; }
	@test -f $(BENCH_CELLS) || { echo "missing $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	@printf "%s\n" $(POPPY_FILES) > $(POPPY_DIR)/files.f

sim-bench: poppy-files
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//[=,]/_}; opts="--seed 1"; \
	  $(poppy_run); \
	done; \
	exit $$status

# Registers of the node start from random values; each run begins with both resets at their minimum.
sim-random-start: poppy-files
	@status=0; \
	for start in 1 2 3; do \
	  for run in test=reset_apb,seed=7 test=reset_traffic,seed=6 test=registers,seed=9; do \
	    name=random$${start}_$${run//[=,]/_}; \
	    opts="--seed $$start --two-state=random:$$start --two-state-module mrn_node"; \
	    $(poppy_run); \
	  done; \
	done; \
	exit $$status

# Four-state run: the bench fails on an unknown credit, ack, valid, scan or APB output after reset.
xcheck: poppy-files
	@status=0; \
	run=test=registers,seed=9; name=xcheck; opts="--seed 1"; \
	$(poppy_run); \
	exit $$status
