# Layout sessions run in laypnr, which takes OpenROAD's command line and Tcl.
# The stage scripts in flow/ use OpenROAD commands only; this file binds them to the tool.

PNR ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_session,SCRIPT,LOG): one session of a flow script, its log kept, the tail shown on failure
pnr_session = $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }
