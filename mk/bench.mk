# Testbench runs in Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := mrn_tb
BENCH_RTL := rtl/mrn_pkg.sv $(filter-out rtl/mrn_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/fakeregfile_128x64.sv
BENCH_TB := tb/mrn_tb.sv
BENCH_PERIOD_NS := 0.943

# The kit's clock-gate model is read in place at run time.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One entry a run: plusargs joined by commas
BENCH_RUNS := \
  test=workload \
  test=random,seed=1 \
  test=random,seed=2 \
  test=broadcast,seed=3 \
  test=starve,seed=4 \
  test=drain,seed=5 \
  test=reset_traffic,seed=6 \
  test=reset_apb,seed=7 \
  test=errors,seed=8 \
  test=registers,seed=9 \
  test=latency,seed=10 \
  test=link_rules,seed=11 \
  test=backpressure,seed=12

BENCH_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP)

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB)
	@test -f $(BENCH_CELLS) || { echo "missing $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_DIR)/verilator
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/verilator/obj -o ../$(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Random start state for the reset runs
$(BENCH_DIR)/verilator-x/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB)
	@test -f $(BENCH_CELLS) || { echo "missing $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_DIR)/verilator-x
	verilator $(BENCH_FLAGS) --x-initial unique --x-assign unique --Mdir $(BENCH_DIR)/verilator-x/obj \
	  -o ../$(BENCH_TOP) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator-x/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator-x/build.log; exit 1; }

# Each run must end with BENCH PASS; the summary gives every run's time.
.PHONY: bench bench-random-start
bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/verilator/$${run//[=,]/_}.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $< $$args > $$log 2>&1; rc=$$?; \
	  secs=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$secs" | bc); \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-28s pass %6.2f s\n" $$run $$secs; \
	  else \
	    printf "%-28s FAIL %6.2f s (exit %s, %s)\n" $$run $$secs $$rc $$log; status=1; \
	  fi; \
	done; \
	printf "all runs %.2f s\n" $$total; \
	exit $$status

bench-random-start: $(BENCH_DIR)/verilator-x/$(BENCH_TOP)
	@status=0; \
	for seed in 11 12 13; do \
	  for run in test=reset_apb,seed=$$seed test=reset_traffic,seed=$$seed test=registers,seed=$$seed; do \
	    log=$(BENCH_DIR)/verilator-x/$${run//[=,]/_}.log; \
	    timeout 120 $< +$${run//,/ +} +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	      echo "$$run random start: pass"; \
	    else \
	      echo "$$run random start: FAIL ($$log)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
