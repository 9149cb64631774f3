# Sessions of the project's own sign-off checks (mk/checks.mk)

CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# $(call check_timing_session,SCRIPT,LOG): one flat timing session in laypnr, ended at the time-out
check_timing_session = timeout $(CHECK_TIMEOUT) $(PNR) -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1

# $(call check_netlist_sim,FILELIST,TOP,ARGS,LOG): a gate-level run in Poppy, four-state, without
# the cells' timing blocks, since the netlist carries no delays. Verilator built the tile's run in
# 8 minutes and then lost bits in two of its four chains, because its zero-delay evaluation of the
# kit's flop primitives races between flops at different depths of the clock tree.
check_netlist_sim = timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(1) --top $(2) -nospecify --seed 1 \
	--threads $(CHECK_THREADS) $(3) > $(4) 2>&1
