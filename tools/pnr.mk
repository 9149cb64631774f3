# Layout sessions run in laypnr, which takes OpenROAD's command line and Tcl.
# The stage scripts in flow/ use OpenROAD commands only; this file binds them to the tool.

PNR ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_session,SCRIPT,LOG): one session of a flow script, its log kept, the tail shown on failure.
# FLOW_HOLD_MET_OPTION is laypnr's option that leaves ends already meeting the
# hold margin alone, for levels whose settings set route(hold_met_untouched).
pnr_session = FLOW_ROUTED_REPAIR=$(abspath tools/hooks/routed_repair.tcl) FLOW_HOLD_MET_OPTION=-hold_missed_only $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# $(call pnr_log_check,LOG): a constraint that names no object fails the stage (the
# timer only warns, with STA-0360 to STA-0369)
pnr_log_check = ! grep -E '^\[WARNING STA-036[0-9]\]' $(1) \
	|| { echo "$(1): the constraints name objects that the design does not have"; exit 1; }
